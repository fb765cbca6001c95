#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh : four-state check of control outputs after reset
# ============================================================================

set -e

cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# --short-reset releases both resets before any clock edge samples them, so
# no reset acts and the check must fail.
plusargs=()
case "${1:-}" in
  "")            ;;
  --short-reset) plusargs+=("+reset_ns=0.1") ;;
  *)             echo "usage: $0 [--short-reset]" >&2; exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# RESET_X_RTL names another RTL folder, such as a patched copy
log=$(mktemp)
list=$(mktemp)
trap 'rm -f "$log" "$list"' EXIT

rtl=${RESET_X_RTL:-rtl}
if [ ! -f "$rtl/l2p_top.sv" ]; then
  echo "check_reset_x: FAIL ($rtl holds no l2p_top.sv)"
  exit 1
fi
sed -e "s#^rtl/#$rtl/#" -e "s#^-y rtl\$#-y $rtl#" tests/reset_x_tb.f > "$list"
echo "check_reset_x: RTL from $rtl"

status=0
tools/simulate.sh reset_x_tb "$list" "$log" "${plusargs[@]}" || status=$?

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A pass needs a clean exit, the bench's pass line and no failure line.
if [ "$status" -eq 0 ] && grep -q '^RESET X PASS' "$log" && ! grep -q 'RESET X FAIL' "$log"; then
  grep '^RESET X PASS' "$log"
  echo "check_reset_x: PASS"
  exit 0
fi

grep 'RESET X' "$log" | head -24 || true
echo "check_reset_x: FAIL (simulator exit status $status)"
exit 1
