#!/usr/bin/env bash
# Protocol model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
build=${MODEL_BUILD_DIR:-$root/build/models}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$build" || exit 1

passed=0
failed=0

# Build and run one model. The third argument is "pass" or the error that a
# variant must end with, and the fourth a sed edit that makes the variant.
check() {
  local name=$1 source=$2 expect=$3 edit=${4:-}
  local model=$build/$name.m log=$build/$name.log

  echo "== $name"

  # Make the variant and see that the edit took
  if [ -n "$edit" ]; then
    sed "$edit" "$source" > "$model"
    if cmp -s "$source" "$model"; then
      echo "   FAIL: edit '$edit' changed nothing"
      failed=$((failed + 1))
      return
    fi
  else
    cp "$source" "$model"
  fi

  # Generate and compile the verifier
  if ! rumur --deadlock-detection stuck --threads "$threads" --quiet \
      "$model" --output "$build/$name.c"; then
    echo "   FAIL: rumur could not generate the verifier"
    failed=$((failed + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread; then
    echo "   FAIL: the verifier did not compile"
    failed=$((failed + 1))
    return
  fi

  # Run it
  local start status seconds states
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
  echo "   ${states:-no state count}, ${seconds} s"

  if [ "$status" -eq 124 ]; then
    echo "   FAIL: no result within $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "   pass"
      passed=$((passed + 1))
    else
      echo "   FAIL: $(grep -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
      echo "   trace in $log"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "   pass (counterexample found: $expect)"
      passed=$((passed + 1))
    else
      echo "   FAIL: expected the error '$expect'"
      failed=$((failed + 1))
    fi
  fi
}

command -v rumur > /dev/null || { echo "rumur not found"; echo "0 passed, 1 failed"; exit 1; }
echo "models from $models, build in $build, $threads threads"

# Models at their checked size
check handover "$models/handover.m" pass
check splat_pipeline "$models/splat_pipeline.m" pass

# Variants that break a rule, each of which must give its counterexample
check handover_shared_params "$models/handover.m" \
  "output beat lost, repeated or out of order" \
  's/PARAMS_PER_SET: true;/PARAMS_PER_SET: false;/'
check handover_links_survive_reset "$models/handover.m" \
  "distributor credits within the buffer depth" \
  's/RESET_LINKS: true;/RESET_LINKS: false;/'
check handover_no_discard "$models/handover.m" \
  "unexpected beat at the ingress" \
  's/discarding := source_beat != 0;/discarding := false;/'
check splat_compare_one_read "$models/splat_pipeline.m" \
  "stale word used as the base of an update" \
  's/FORWARD_AGES: 3;/FORWARD_AGES: 1;/'
check splat_no_write_stall "$models/splat_pipeline.m" \
  "bank read and written in one cycle" \
  's/WRITE_STALL: true;/WRITE_STALL: false;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
