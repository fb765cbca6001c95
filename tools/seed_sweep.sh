#!/usr/bin/env bash
# ============================================================================
# seed_sweep.sh : testbench runs over many seeds in poppy
# ============================================================================

# seed_sweep.sh --top TOP --files FILE_LIST --tests "A B .." --seeds 1-32
#               --jobs N --out DIR [--expected FILE] [--row-timeout S]
#               [--timeout S] [--plusargs "+A=1 .."]

set -u

usage() {
  echo "seed_sweep.sh: $1" >&2
  echo "usage: seed_sweep.sh --top TOP --files FILE_LIST --tests 'A B' --seeds 1-32 --jobs N --out DIR" \
       "[--expected FILE] [--row-timeout S] [--timeout S] [--plusargs '+A=1 ..']" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

top=
file_list=
tests=
seeds=
jobs=4
out=
expected=
row_timeout=120
sweep_timeout=1800
plusargs=

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage "$1 needs a value"
  case $1 in
    --top)         top=$2 ;;
    --files)       file_list=$2 ;;
    --tests)       tests=$2 ;;
    --seeds)       seeds=$2 ;;
    --jobs)        jobs=$2 ;;
    --out)         out=$2 ;;
    --expected)    expected=$2 ;;
    --row-timeout) row_timeout=$2 ;;
    --timeout)     sweep_timeout=$2 ;;
    --plusargs)    plusargs=$2 ;;
    *)             usage "unknown option $1" ;;
  esac
  shift 2
done

[ -n "$top" ] && [ -n "$out" ] || usage "--top and --out are needed"
[ -f "$file_list" ] || usage "no file list '$file_list'"
[ -z "$expected" ] || [ -f "$expected" ] || usage "no list of expected misses '$expected'"
for number in "$jobs" "$row_timeout" "$sweep_timeout"; do
  [[ $number =~ ^[1-9][0-9]*$ ]] || usage "'$number' is not a positive count"
done

# Seeds as N, A-B or a comma list of both
seed_list=()
for item in ${seeds//,/ }; do
  if [[ $item =~ ^([0-9]+)-([0-9]+)$ ]]; then
    for ((seed = BASH_REMATCH[1]; seed <= BASH_REMATCH[2]; seed++)); do
      seed_list+=("$seed")
    done
  elif [[ $item =~ ^[0-9]+$ ]]; then
    seed_list+=("$item")
  else
    usage "'$item' is not a seed or a range of seeds"
  fi
done

test_list=($tests)
[ ${#test_list[@]} -gt 0 ] || usage "no tests"
[ ${#seed_list[@]} -gt 0 ] || usage "no seeds"
for test in "${test_list[@]}"; do
  [[ $test =~ ^[a-z0-9_]+$ ]] || usage "'$test' is not a test name"
done
for plusarg in $plusargs; do
  [[ $plusarg =~ ^\+[a-z0-9_]+=[0-9.]+$ ]] || usage "'$plusarg' is not a plusarg of the form +name=number"
done

# ----------------------------------------------------------------------------
# Expected misses
# ----------------------------------------------------------------------------

# One miss a line, TEST,SEED, with anything after a further comma or a #
# ignored
declare -A listed=()
if [ -n "$expected" ]; then
  while IFS= read -r line || [ -n "$line" ]; do
    line=${line%%#*}
    line=${line//[[:space:]]/}
    [ -n "$line" ] || continue
    IFS=, read -r test seed _ <<< "$line"
    [[ $test =~ ^[a-z0-9_]+$ && $seed =~ ^[0-9]+$ ]] || usage "bad line '$line' in $expected"
    listed["$test,$seed"]=1
  done < "$expected"
fi

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

rm -rf "$out/batch" "$out/logs" "$out/rows.txt" "$out/seeds.csv" "$out/summary.txt" "$out/batch.log"
mkdir -p "$out/logs"

row_test=()
row_seed=()
declare -A in_sweep=()
for test in "${test_list[@]}"; do
  for seed in "${seed_list[@]}"; do
    row_test+=("$test")
    row_seed+=("$seed")
    in_sweep["$test,$seed"]=1
    echo "+test=$test +seed=$seed${plusargs:+ $plusargs}"
  done
done > "$out/rows.txt"
rows=${#row_test[@]}

# ----------------------------------------------------------------------------
# Batch run
# ----------------------------------------------------------------------------

# One compile serves every row, and each row simulates on one thread: six
# rows of one thread took half the time of three rows of two. The kit's
# models carry zero delays, so timing checks stay off as in simulate.sh.
# The outer limit stops the whole batch with every row that it started.
echo "seeds: $rows runs of ${#test_list[@]} tests at seeds $seeds${plusargs:+ with $plusargs} on $jobs jobs, logs in $out/logs"
start=$(date +%s)
timeout --kill-after=30 "$sweep_timeout" \
  poppy batch --plain --lanes "$out/rows.txt" --out "$out/batch" -j "$jobs" \
    --timeout "$row_timeout" --compile-timeout 600 \
    -f "$file_list" --top "$top" -nospecify --threads 1 --build-threads 1 \
  > "$out/batch.log" 2>&1
batch_status=$?
seconds=$(( $(date +%s) - start ))

declare -A record=()
if [ -f "$out/batch/records.txt" ]; then
  while read -r index rest; do
    record[$index]=$rest
  done < "$out/batch/records.txt"
fi

# ----------------------------------------------------------------------------
# Outcome of each run
# ----------------------------------------------------------------------------

plural() {
  if [ "$1" = 1 ]; then echo "$2"; else echo "$3"; fi
}

csv_field() {
  local text=${1//\"/\"\"}
  printf '"%s"' "$text"
}

declare -A pass_count=() fail_count=() error_count=() failing_seeds=()
problems=()
listed_misses=0
unlisted=0
passed=0

echo "test,seed,outcome,first_fail,cycles,listed,log" > "$out/seeds.csv"
for ((index = 0; index < rows; index++)); do
  test=${row_test[$index]}
  seed=${row_seed[$index]}
  key="$test,$seed"
  stdout="$out/batch/rows/$index/stdout"
  stderr="$out/batch/rows/$index/stderr"
  log="$out/logs/$test.$seed.log"
  cat "$stdout" "$stderr" > "$log" 2> /dev/null

  rest=${record[$index]:-}
  first_fail=$(grep -m1 '^BENCH FAIL' "$stdout" 2> /dev/null)
  bench_pass=$(grep -c '^BENCH PASS$' "$stdout" 2> /dev/null)
  first_error=$(grep -h -m1 -E '(^|: )(ERROR|FATAL|Error|error)(:| )' "$stdout" "$stderr" 2> /dev/null | head -1)
  cycles=$(sed -n -E "s/^run $test: .* ([0-9]+) cycles\$/\1/p; s/^BENCH FAIL watchdog: .* at cycle ([0-9]+)\$/\1/p" \
             "$stdout" 2> /dev/null | head -1)

  # A run passes only on exit 0 with the bench's own pass line. No record,
  # the row limit, a crash or an empty log are errors, never passes.
  if [ -z "$rest" ]; then
    outcome=ERROR; detail="no record, the batch ended with exit $batch_status after $seconds s"
  elif [[ $rest == *timeout* ]]; then
    outcome=ERROR; detail="stopped at the row limit of $row_timeout s"
  elif [ -n "$first_fail" ]; then
    outcome=FAIL; detail=$first_fail
  elif [[ $rest =~ EXIT\ status=([0-9]+) ]]; then
    status=${BASH_REMATCH[1]}
    if [ "$status" = 0 ] && [ "${bench_pass:-0}" -ge 1 ]; then
      outcome=PASS; detail=
    elif [ "${bench_pass:-0}" -ge 1 ]; then
      outcome=FAIL; detail="exit $status after BENCH PASS: $first_error"
    elif [ ! -s "$stdout" ]; then
      outcome=ERROR; detail="exit $status with no output${first_error:+: $first_error}"
    else
      outcome=ERROR; detail="exit $status without a verdict${first_error:+: $first_error}"
    fi
  else
    outcome=ERROR; detail="record '$rest'"
  fi

  mark=
  case $outcome in
    PASS)
      pass_count[$test]=$(( ${pass_count[$test]:-0} + 1 ))
      passed=$((passed + 1))
      if [ -n "${listed[$key]:-}" ]; then
        mark=listed
        unlisted=$((unlisted + 1))
        problems+=("MISS  $test seed $seed is listed as an expected miss and passed")
      fi
      ;;
    FAIL)
      fail_count[$test]=$(( ${fail_count[$test]:-0} + 1 ))
      failing_seeds[$test]="${failing_seeds[$test]:-}${failing_seeds[$test]:+ }$seed"
      if [ -n "${listed[$key]:-}" ]; then
        mark=listed
        listed_misses=$((listed_misses + 1))
        problems+=("LISTED  $test seed $seed: $detail")
      else
        unlisted=$((unlisted + 1))
        problems+=("FAIL  $test seed $seed: $detail")
      fi
      ;;
    ERROR)
      error_count[$test]=$(( ${error_count[$test]:-0} + 1 ))
      failing_seeds[$test]="${failing_seeds[$test]:-}${failing_seeds[$test]:+ }$seed"
      unlisted=$((unlisted + 1))
      if [ -n "${listed[$key]:-}" ]; then
        mark=listed
        problems+=("ERROR  $test seed $seed, listed as a miss but ended without the bench's verdict: $detail")
      else
        problems+=("ERROR  $test seed $seed: $detail")
      fi
      ;;
  esac

  printf '%s,%s,%s,%s,%s,%s,%s\n' "$test" "$seed" "$outcome" "$(csv_field "$detail")" "$cycles" "$mark" "$log" \
    >> "$out/seeds.csv"
done

# A listed miss outside the sweep is a stale list.
for key in "${!listed[@]}"; do
  if [ -z "${in_sweep[$key]:-}" ]; then
    unlisted=$((unlisted + 1))
    problems+=("MISS  listed miss ${key/,/ seed } is not part of this sweep")
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

{
  echo "seeds: $rows runs of ${#test_list[@]} tests at seeds $seeds${plusargs:+ with $plusargs}, $jobs jobs, $seconds s, batch exit $batch_status"
  echo "file list $file_list, expected misses ${expected:-none}"
  echo
  printf '%-14s %5s %5s %5s %6s  %s\n' test runs pass fail error "seeds that did not pass"
  for test in "${test_list[@]}"; do
    printf '%-14s %5s %5s %5s %6s  %s\n' "$test" "${#seed_list[@]}" "${pass_count[$test]:-0}" \
      "${fail_count[$test]:-0}" "${error_count[$test]:-0}" "${failing_seeds[$test]:-}"
  done
  echo
  for line in "${problems[@]}"; do
    echo "$line"
  done
  [ ${#problems[@]} -eq 0 ] || echo
  tally="$passed of $rows runs passed, $listed_misses listed $(plural "$listed_misses" miss misses)"
  if [ "$unlisted" -eq 0 ]; then
    echo "seeds: PASS, $tally"
  else
    echo "seeds: FAIL, $tally, $unlisted $(plural "$unlisted" outcome outcomes) not as expected"
  fi
} > "$out/summary.txt"
cat "$out/summary.txt"

[ "$unlisted" -eq 0 ]
