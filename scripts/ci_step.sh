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
echo "$status $seconds $start" > "$folder/$step.status"
if [ "$status" -eq 0 ]; then
    echo "ci: $step passed in $seconds s"
else
    echo "ci: $step FAILED (exit $status) in $seconds s, $log ends with:"
    tail -n 40 "$log" | sed "s/^/  $step | /"
fi
exit "$status"
