import json
import sys

# usage: miter_top.py PORTS.json TOP RESET=LEVEL CLOCK [NAME=VALUE...] > miter.sv
ports_file, top, reset, clock = sys.argv[1:5]
parameters = [item.split("=") for item in sys.argv[5:]]
override = ""
if parameters:
    override = " #(" + ", ".join(f".{name}({value})" for name, value in parameters) + ")"
reset_port, reset_level = reset.split("=")
ports = json.load(open(ports_file))["modules"][top]["ports"]
inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]


def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


print(f"module {top}_miter #(")
print("  parameter int RESET_CYCLES = 4")
print(") (")
print(",\n".join(f"  input logic {width(bits)}{name}" for name, bits in inputs))
print(");")
print()
print("  logic [7:0] cycle = 8'd0;")
print()
print(f"  always @(posedge {clock}) begin")
print("    if (cycle != 8'hff) cycle <= cycle + 8'd1;")
print("  end")
print()
print("  logic held;")
print("  assign held = (cycle < RESET_CYCLES);")
print(f"  always @* if (held) assume ({reset_port} == 1'b{reset_level});")
print()
for name, bits in outputs:
    print(f"  logic {width(bits)}gold_{name};")
    print(f"  logic {width(bits)}mutant_{name};")
print()
for copy, suffix in (("gold", ""), ("mutant", "_mutant")):
    connections = [f".{name}({name})" for name, _ in inputs] + [f".{name}({copy}_{name})" for name, _ in outputs]
    print(f"  {top}{suffix}{override} u_{copy} (")
    print(",\n".join(f"    {c}" for c in connections))
    print("  );")
    print()
print("  always @* begin")
print("    if (!held) begin")
for name, _ in outputs:
    print(f"      assert (gold_{name} == mutant_{name});")
print("    end")
print("  end")
print()
print("endmodule")
