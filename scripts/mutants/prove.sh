#!/usr/bin/env bash
# usage: prove.sh CHECK SOURCE_DIR OUT_DIR [ENGINE]
#   CHECK is request_epoch, refresh_pair or completion_epoch; ENGINE is kind (default) or pdr
set -euo pipefail
check=$1
source_dir=$(cd "$2" && pwd)
out_dir=$3
engine=${4:-kind}
here=$(cd "$(dirname "$0")" && pwd)
time_limit=${PROOF_SECONDS:-2400}
source "$here/core_files.sh"

rm -rf "$out_dir"
mkdir -p "$out_dir/src"
files=$(core_files "$source_dir")
cp $files "$here/$check.sv" "$out_dir/src/"
names=$(for file in $files "$here/$check.sv"; do printf 'src/%s ' "$(basename "$file")"; done)

if [ "$engine" = pdr ]; then
  options="mode prove"
  engines="abc pdr"
else
  options="mode prove
depth ${PROOF_DEPTH:-6}"
  engines="smtbmc yices"
fi

# registers without a reset start at zero, and every check waits for a reset edge
cat > "$out_dir/proof.sby" <<SBY
[options]
$options
multiclock on

[engines]
$engines

[script]
read_slang --allow-use-before-declare -D FORMAL $names --top dmc_channel_core -G QUEUE_DEPTH=25
prep -top dmc_channel_core
setundef -zero -init

[files]
src
SBY

cd "$out_dir"
status=0
timeout "$time_limit" sby -f proof.sby > proof.log 2>&1 || status=$?
grep -E "summary|DONE" proof.log | tail -n 6 || true
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" proof.log; then
  echo "$check: not proved (exit $status), see $out_dir/proof.log"
  exit 1
fi
echo "$check: proved"
