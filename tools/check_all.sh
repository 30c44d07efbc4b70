#!/usr/bin/env bash
# ============================================================================
# check_all.sh : run every CI stage side by side and summarize
# ============================================================================
# usage: check_all.sh STAGE...   (each stage is a make target)
set -uo pipefail

logs=build/check
mkdir -p "$logs"
jobs_max=${CHECK_JOBS:-6}

for stage in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do sleep 1; done
  echo "start  $stage"
  ( start=$(date +%s)
    make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - start ))" > "$logs/$stage.status" ) &
done
wait

passed=0; failed=0
for stage in "$@"; do
  if [ ! -f "$logs/$stage.status" ]; then
    status=1; seconds=0
  else
    read -r status seconds < "$logs/$stage.status"
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1)); printf 'pass   %-22s %5ss\n' "$stage" "$seconds"
  else
    failed=$((failed + 1)); printf 'FAIL   %-22s %5ss  (%s)\n' "$stage" "$seconds" "$logs/$stage.log"
    tail -n 25 "$logs/$stage.log" | sed 's/^/       | /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
