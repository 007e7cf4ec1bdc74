#!/usr/bin/env bash
# Runs each make target given, keeps going past a failure, and ends with one tally line.
# A target that cannot run (missing tool or file, crash, time-out) counts as failed.
set -u
passed=0
failed=0
failures=()
log_dir=${CHECK_LOG_DIR:-build/ci}
mkdir -p "$log_dir"

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "FAIL  $target ($(( $(date +%s) - start )) s), last lines of $log_dir/$target.log:"
    tail -25 "$log_dir/$target.log" | sed 's/^/      /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
