#!/usr/bin/env bash
# usage: relational.sh RELATION SOURCE_DIR MUTANT_DIR OUT_DIR [DEPTH]
#   k-induction on the channel core against a mutated copy, both flattened, with every register
#   brought out as a port. Every port and register must agree in every cycle, except the registers
#   that scripts/mutants/RELATION.sv takes as gold_NAME and mutant_NAME (dots in NAME become two
#   underscores): RELATION.sv states when those agree, and may state invariants of the gold copy.
#   Both copies start from the same zero state with the clock low, so no reset is assumed.
set -euo pipefail
relation=$1
source_dir=$(cd "$2" && pwd)
mutant_dir=$(cd "$3" && pwd)
out_dir=$4
depth=${5:-4}
here=$(cd "$(dirname "$0")" && pwd)
time_limit=${PROOF_SECONDS:-2400}
source "$here/core_files.sh"

rm -rf "$out_dir"
mkdir -p "$out_dir/src"
cd "$out_dir"

# each copy flattened, its memories as registers, every register and latch output a port. The gated
# clocks are ports too: a clock gate's latch holds state that its output alone does not show while
# the clock is high. Undriven bits (register bits that synthesis found unread, array reads past the
# last entry) are tied to 0 in both copies
for copy in gold mutant; do
  if [ "$copy" = gold ]; then
    files=$(core_files "$source_dir")
  else
    files=$(core_files "$mutant_dir")
  fi
  yosys -q -l "$copy.log" -p "read_slang --allow-use-before-declare $(echo $files) --top dmc_channel_core -G QUEUE_DEPTH=25
    prep -top dmc_channel_core
    flatten
    memory_map
    opt_clean
    select -set registers t:\$dff t:\$dlatch %u %co:+[Q] w:* %i w:*gated_clk %u
    tee -q -o $copy.check.txt check
    expose @registers
    setundef -undriven -zero
    rename dmc_channel_core ${copy}_core
    write_rtlil src/$copy.il
    write_json -compat-int $copy.json"
done

cp "$here/$relation.sv" src/
yosys -q -p "read_verilog -sv -formal src/$relation.sv; proc; write_json relation.json"

python3 - "$relation" > src/relational_miter.sv <<'PYTHON'
import json
import sys

relation = sys.argv[1]
gold = json.load(open("gold.json"))["modules"]["gold_core"]["ports"]
mutant = json.load(open("mutant.json"))["modules"]["mutant_core"]["ports"]
checked = json.load(open("relation.json"))["modules"][relation]["ports"]


def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def mangle(name):
    return name.replace(".", "__")


def escaped(name):
    return f"\\{name} " if not name.isidentifier() else name


gold_shape = {name: (port["direction"], len(port["bits"])) for name, port in gold.items()}
mutant_shape = {name: (port["direction"], len(port["bits"])) for name, port in mutant.items()}
if gold_shape != mutant_shape:
    missing = sorted(set(gold_shape) ^ set(mutant_shape))
    sys.exit(f"the copies differ in their ports or registers: {missing[:20]}")

inputs = [(name, bits) for name, (direction, bits) in gold_shape.items() if direction == "input"]
outputs = [(name, bits) for name, (direction, bits) in gold_shape.items() if direction == "output"]
by_mangled = {mangle(name): (name, bits) for name, bits in outputs}
loose = set()
for port in checked:
    side, _, name = port.partition("_")
    if side not in ("gold", "mutant") or name not in by_mangled:
        sys.exit(f"{relation}.sv: port {port} names no register or port of the core")
    if side == "mutant":
        loose.add(by_mangled[name][0])

print("module relational_miter (")
print(",\n".join(f"  input logic {width(bits)}{name}" for name, bits in inputs))
print(");")
for index, (name, bits) in enumerate(outputs):
    print(f"  logic {width(bits)}gold_{index};")
    print(f"  logic {width(bits)}mutant_{index};")
for copy in ("gold", "mutant"):
    connections = [f".{name}({name})" for name, _ in inputs]
    connections += [f".{escaped(name)}({copy}_{index})" for index, (name, _) in enumerate(outputs)]
    print(f"  {copy}_core u_{copy} (")
    print(",\n".join(f"    {c}" for c in connections))
    print("  );")
index_of = {name: index for index, (name, _) in enumerate(outputs)}
print(f"  {relation} u_relation (")
print(",\n".join(f"    .{port}({port.partition('_')[0]}_{index_of[by_mangled[port.partition('_')[2]][0]]})"
                 for port in checked))
print("  );")
# the clock starts low, so that no latch or edge detector shows its unset first state
if any(name == "clk" for name, _ in inputs):
    print("  initial assume (!clk);")
print("  always @* begin")
for index, (name, _) in enumerate(outputs):
    if name not in loose:
        print(f"    assert (gold_{index} == mutant_{index}); // {name}")
print("  end")
print("endmodule")
PYTHON

cat > relational.sby <<SBY
[options]
mode prove
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil src/gold.il
read_rtlil src/mutant.il
read_verilog -sv -formal src/$relation.sv
read_verilog -sv -formal src/relational_miter.sv
prep -top relational_miter
setundef -zero -init

[files]
src
SBY

status=0
timeout "$time_limit" sby -f relational.sby > relational.log 2>&1 || status=$?
grep -E "summary|DONE" relational.log | tail -n 6 || true
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" relational.log; then
  echo "$relation: not proved (exit $status), see $out_dir/relational.log"
  exit 1
fi
echo "$relation: proved"
