#!/usr/bin/env bash
folder=$1
shift
begin=$(cat "$folder/start")
passed=0
failed=0
skipped=0
printf 'ci: %-18s %-8s %6s %8s %8s\n' step result start seconds cpu
for step in "$@"; do
    # a step without a status did not start, because a step that it needs had failed
    if [ ! -f "$folder/$step.status" ]; then
        printf 'ci: %-18s %-8s\n' "$step" skipped
        skipped=$((skipped + 1))
        continue
    fi
    read -r status seconds start cpu < "$folder/$step.status"
    if [ "$status" -eq 0 ]; then
        result=passed
        passed=$((passed + 1))
    else
        result=failed
        failed=$((failed + 1))
    fi
    printf 'ci: %-18s %-8s %6d %8d %8d\n' "$step" "$result" $((start - begin)) "$seconds" "$cpu"
done
echo "ci: wall time $(( $(date +%s) - begin )) s, load average $(cut -d ' ' -f 1-3 /proc/loadavg) at the end"
echo "$passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ] && [ "$skipped" -eq 0 ]
