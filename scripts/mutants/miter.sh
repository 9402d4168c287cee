#!/usr/bin/env bash
# usage: miter.sh SOURCE_DIR MUTANT_DIR OUT_DIR DEPTH [TOP]
#   bounded check of TOP (dmc_channel_core or a module below it, with ports clk and rst) against a
#   mutated copy, every output compared in every cycle after a reset of four cycles, DEPTH in
#   solver steps (two for each clock cycle)
set -euo pipefail
source_dir=$(cd "$1" && pwd)
mutant_dir=$(cd "$2" && pwd)
out_dir=$3
depth=$4
top=${5:-dmc_channel_core}
parameters=""
if [ "$top" = dmc_channel_core ]; then
  parameters="QUEUE_DEPTH=25"
fi
here=$(cd "$(dirname "$0")" && pwd)
time_limit=${PROOF_SECONDS:-2400}
source "$here/core_files.sh"

rm -rf "$out_dir"
mkdir -p "$out_dir/src"
gold_names=""
mutant_names=""
for file in $(core_files "$source_dir"); do
  name=$(basename "$file")
  cp "$file" "$out_dir/src/$name"
  gold_names="$gold_names src/$name"
done

# the mutated copy's modules and package get their own names
for file in $(core_files "$mutant_dir"); do
  name=$(basename "$file")
  case "$name" in
    dmc_*)
      sed -E 's/\b(dmc_[a-z0-9_]+)\b/\1_mutant/g' "$file" > "$out_dir/src/mutant_$name"
      mutant_names="$mutant_names src/mutant_$name"
      ;;
  esac
done

cd "$out_dir"
yosys -q -p "read_slang --allow-use-before-declare $gold_names --top $top ${parameters:+-G $parameters}; select $top; write_json -selected ports.json"
python3 "$here/miter_top.py" ports.json $top rst=1 clk $parameters > src/miter.sv

cat > miter.sby <<SBY
[options]
mode bmc
multiclock on
depth $depth

[engines]
smtbmc yices

[script]
read_slang --allow-use-before-declare $gold_names $mutant_names src/miter.sv --top ${top}_miter
prep -top ${top}_miter
setundef -zero -init

[files]
src
SBY

status=0
timeout "$time_limit" sby -f miter.sby > miter.log 2>&1 || status=$?
grep -E "Assert failed|summary|DONE" miter.log | tail -n 6 || true
if grep -q "DONE (FAIL" miter.log; then
  echo "outputs differ within $depth steps, trace in $out_dir/miter/engine_0/trace.vcd"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" miter.log; then
  echo "no answer (exit $status), see $out_dir/miter.log"
  exit 2
fi
echo "no difference within $depth steps"
