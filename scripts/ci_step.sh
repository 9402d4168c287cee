#!/usr/bin/env bash
folder=$1
step=$2
shift 2
mkdir -p "$folder"
log=$folder/$step.log
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# processor time of the step's commands, user and system, from the shell's own count
times > "$folder/$step.times"
cpu=$(awk 'NR == 2 { for (i = 1; i <= 2; i++) { sub(/s$/, "", $i); split($i, part, "m"); total += part[1] * 60 + part[2] } }
    END { printf "%d", total }' "$folder/$step.times")

echo "$status $seconds $start $cpu" > "$folder/$step.status"
if [ "$status" -eq 0 ]; then
    echo "ci: $step passed in $seconds s"
else
    echo "ci: $step FAILED (exit $status) in $seconds s, $log ends with:"
    tail -n 40 "$log" | sed "s/^/  $step | /"
fi
exit "$status"
