#!/bin/bash
# ============================================================================
# run.sh : build and check the Murphi models
# ============================================================================
set -e
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"

for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

# Build one model, or a variant with one constant changed
build() {
  local name=$1 source=$2 constant=$3
  local text="$out/$name.m"
  cp "$source" "$text"
  if [ -n "$constant" ]; then
    sed -i "s/^\(  $constant *: *\)true;/\1false;/" "$text"
    grep -q "^  $constant *: *false;" "$text"
  fi
  rumur --threads 1 --deadlock-detection stuck --output "$out/$name.c" "$text"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Run a model that must pass
check() {
  local name=$1
  local start=$SECONDS
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || true
  if ! grep -q "No error found" "$out/$name.log"; then
    grep -A3 "error trace for\|violated" "$out/$name.log" | head -5 >&2 || true
    echo "model: $name FAILED (log in $out/$name.log)" >&2
    exit 1
  fi
  echo "model: $name passed, $(grep -o '[0-9]* states,' "$out/$name.log" | tail -1) $((SECONDS - start)) s"
}

# Run a known-bad variant that must fail with the given message
refute() {
  local name=$1 message=$2
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || true
  if ! grep -q "$message" "$out/$name.log"; then
    echo "model: $name did not show '$message' (log in $out/$name.log)" >&2
    exit 1
  fi
  echo "model: $name failed as expected: $message"
}

# ----------------------------------------------------------------------------
# Message protocol
# ----------------------------------------------------------------------------
build l2p_protocol "$root/model/l2p_protocol.m"
check l2p_protocol

build l2p_protocol_no_cancel "$root/model/l2p_protocol.m" CANCEL_OLDER
refute l2p_protocol_no_cancel "lookup returned a value older than an update taken before it"

build l2p_protocol_no_early_wb "$root/model/l2p_protocol.m" KEEP_EARLY_WB
refute l2p_protocol_no_early_wb "map written to a controller that does not hold the bucket"

# ----------------------------------------------------------------------------
# Slice pipeline
# ----------------------------------------------------------------------------
build l2p_pipeline "$root/model/l2p_pipeline.m"
check l2p_pipeline

build l2p_pipeline_no_row_forward "$root/model/l2p_pipeline.m" ROW_FORWARD
refute l2p_pipeline_no_row_forward "newest value never lost"
