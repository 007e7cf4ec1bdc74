#!/usr/bin/env bash
# Runs make targets and ends with one tally line. Groups separated by "--" run side by side; the
# targets of one group run in order. A target that fails does not stop the others, and a target
# that cannot run (missing tool or file, crash, time-out) counts as failed.
set -u
log_dir=${CHECK_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

run_group() {
  for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
      echo "PASS  $target ($(( $(date +%s) - start )) s)" > "$log_dir/$target.result"
    else
      {
        echo "FAIL  $target ($(( $(date +%s) - start )) s), last lines of $log_dir/$target.log:"
        tail -25 "$log_dir/$target.log" | sed 's/^/      /'
      } > "$log_dir/$target.result"
    fi
  done
}

# GROUPS
targets=()
group=()
pids=()
for word in "$@" --; do
  if [ "$word" = "--" ]; then
    if [ ${#group[@]} -gt 0 ]; then
      run_group "${group[@]}" &
      pids+=($!)
      targets+=("${group[@]}")
    fi
    group=()
  else
    group+=("$word")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# TALLY
passed=0
failed=0
for target in "${targets[@]}"; do
  if [ -f "$log_dir/$target.result" ]; then
    cat "$log_dir/$target.result"
    if grep -q '^PASS' "$log_dir/$target.result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  else
    echo "FAIL  $target (no result)"
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
