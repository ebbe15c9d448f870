#!/usr/bin/env bash
# runs each make target named on the command line, goes on after a failure,
# and ends with a one-line count; TARGET@GRADE runs it at that speed grade
set -uo pipefail

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

for target in "$@"; do
  start=$(date +%s)
  goal=${target%@*}
  grade=()
  if [ "$goal" != "$target" ]; then
    grade=("GRADE=${target#*@}")
  fi
  if make --no-print-directory "${grade[@]}" "$goal" >"$log_dir/$target.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$target")
  fi
  printf '%-4s %-28s %4d s\n' "$result" "$target" "$(( $(date +%s) - start ))"
  if [ "$result" = FAIL ]; then
    tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
