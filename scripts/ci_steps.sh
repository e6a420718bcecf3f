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

# A whole sign-off run holds several GB. Where SIGNOFF_SLOTS is set, the
# lanes of make signoff share that many slots for their whole runs, since
# seven at once ran the machine out of memory and the kernel ended one.
run_step() {
  if [ -z "${SIGNOFF_SLOTS:-}" ] || [[ $1 != *signoff-full ]]; then
    make --no-print-directory "$1"
    return
  fi
  while true; do
    for slot in $(seq 1 "$SIGNOFF_SLOTS"); do
      exec {lock}> "build/ci/signoff_slot.$slot"
      if flock -n "$lock"; then
        echo "$1: sign-off slot $slot of $SIGNOFF_SLOTS"
        make --no-print-directory "$1" {lock}>&-
        status=$?
        exec {lock}>&-
        return $status
      fi
      exec {lock}>&-
    done
    sleep 30
  done
}

for step in "$@"; do
  log="build/ci/${step}.log"
  start=$(date +%s)
  if run_step "$step" > "$log" 2>&1; then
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
