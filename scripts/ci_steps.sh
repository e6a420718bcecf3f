#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Run the landing checks and count their results
# ============================================================================
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

for step in "$@"; do
  log="build/ci/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures="$failures $step"
  fi
  printf '%-20s %s  %4d s\n' "$step" "$status" $(( $(date +%s) - start ))
  if [ "$status" = FAIL ]; then
    tail -40 "$log" | sed 's/^/    /'
  fi
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
