"""And-inverter graph of two flat netlists cut at their registers, for a combinational check.

Registers, macros and ports pair by name and are the free inputs. Each register, macro or
output pin that both netlists have becomes one output of the miter, the XOR of its two
functions. A SAT sweep then leaves an output constant only where the two are proved equal.
"""
import ast
import os
import subprocess
import tempfile

from netlist import OUTPUT_PINS, STATE, sinks


class Graph:
    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.hash = {}

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = None
            self.ands.append(("input", name))
            self.inputs[name] = 2 * len(self.ands)
        return self.inputs[name]

    def conjunction(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        if a == b:
            return a
        if a ^ b == 1:
            return 0
        key = (min(a, b), max(a, b))
        if key not in self.hash:
            self.ands.append(("and", key))
            self.hash[key] = 2 * len(self.ands)
        return self.hash[key]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def formula(self, tree, values):
        if isinstance(tree, ast.Expression):
            return self.formula(tree.body, values)
        if isinstance(tree, ast.Name):
            return values[tree.id]
        if isinstance(tree, ast.Constant):
            return 1 if tree.value else 0
        if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
            return self.formula(tree.operand, values) ^ 1
        if isinstance(tree, ast.BinOp):
            left = self.formula(tree.left, values)
            right = self.formula(tree.right, values)
            if isinstance(tree.op, ast.BitAnd):
                return self.conjunction(left, right)
            if isinstance(tree.op, ast.BitOr):
                return self.disjunction(left, right)
            if isinstance(tree.op, ast.BitXor):
                return self.exclusive(left, right)
        raise ValueError(f"miter: cannot read {ast.dump(tree)}")

    def write(self, path, outputs):
        # binary AIGER: inputs first, then gates in order, each above its operands
        index = {}
        next_id = 1
        for kind in ("input", "and"):
            for position, (entry_kind, item) in enumerate(self.ands):
                if entry_kind == kind:
                    index[2 * (position + 1)] = 2 * next_id
                    next_id += 1
        count = len(self.inputs)

        def literal(value):
            if value in (0, 1):
                return value
            return index[value & ~1] | (value & 1)

        gates = [(index[2 * (position + 1)], literal(item[0]), literal(item[1]))
                 for position, (kind, item) in enumerate(self.ands) if kind == "and"]
        with open(path, "wb") as out:
            out.write(f"aig {next_id - 1} {count} 0 {len(outputs)} {len(gates)}\n".encode())
            for value in outputs:
                out.write(f"{literal(value)}\n".encode())
            for lhs, first, second in gates:
                first, second = max(first, second), min(first, second)
                for delta in (lhs - first, first - second):
                    while delta >= 0x80:
                        out.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    out.write(bytes([delta]))


class Builder:
    def __init__(self, graph, netlist, trees):
        self.graph = graph
        self.netlist = netlist
        self.trees = trees
        self.literal = {}

    def net(self, net):
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if current in ("1'b0", "1'h0"):
                self.literal[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.literal[current] = 1
            elif source is None:
                self.literal[current] = self.graph.input(f"undriven:{current}")
            elif source[0] == "port":
                self.literal[current] = self.graph.input(f"port:{current}")
            else:
                _, name, (pin, bit) = source
                cell_type, pins = self.netlist.cells[name]
                if STATE.match(cell_type):
                    self.literal[current] = self.graph.input(f"state:{name}:{pin}:{bit}")
                elif cell_type.startswith("TIEHI"):
                    self.literal[current] = 1
                elif cell_type.startswith("TIELO"):
                    self.literal[current] = 0
                else:
                    inputs = {p: self.netlist.net(bits[0]) for p, bits in pins.items()
                              if p not in OUTPUT_PINS and bits}
                    missing = [bit for bit in inputs.values() if bit not in self.literal]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {p: self.literal[bit] for p, bit in inputs.items()}
                    self.literal[current] = self.graph.formula(self.trees[(cell_type, pin)], values)
            stack.pop()
        return self.literal[net]


def bridge(one, two, bridges):
    # a net of FIRST that stands for a net of SECOND until the patch drives it
    for net, other in (bridges or {}).items():
        one.literal[net] = two.net(other)


def differing_sinks(first, second, trees, abc="yosys-abc", bridges=None):
    """Sinks of both netlists whose functions a SAT sweep does not prove equal."""
    graph = Graph()
    one = Builder(graph, first, trees)
    two = Builder(graph, second, trees)
    bridge(one, two, bridges)
    first_sinks = sinks(first)
    second_sinks = sinks(second)
    names = [key for key in first_sinks if key in second_sinks]
    outputs = [graph.exclusive(one.net(first_sinks[key]), two.net(second_sinks[key])) for key in names]
    trivial = [key for key, value in zip(names, outputs) if value == 1]
    with tempfile.TemporaryDirectory() as folder:
        miter_path = os.path.join(folder, "miter.aig")
        swept_path = os.path.join(folder, "swept.aig")
        graph.write(miter_path, outputs)
        result = subprocess.run([abc, "-c", f"read_aiger {miter_path}; &get -n; &fraig -x; &put; write_aiger -s {swept_path}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(swept_path):
            raise RuntimeError(f"miter: the SAT sweep did not run\n{result.stdout}\n{result.stderr}")
        data = open(swept_path, "rb").read()
    header = data.split(b"\n", 1)[0].split()
    count = int(header[4])
    lines = data.split(b"\n")[1:1 + count]
    if header[0] != b"aig" or len(lines) != len(names):
        raise RuntimeError("miter: the swept graph lost its outputs")
    differing = [key for key, line in zip(names, lines) if int(line) != 0]
    return differing, len(names), trivial


def sweep(graph, outputs, abc="yosys-abc"):
    """The output literals after a SAT sweep, in which proved-equal nodes share one literal."""
    with tempfile.TemporaryDirectory() as folder:
        graph_path = os.path.join(folder, "graph.aig")
        swept_path = os.path.join(folder, "swept.aig")
        graph.write(graph_path, outputs)
        result = subprocess.run([abc, "-c", f"read_aiger {graph_path}; &get -n; &fraig -x; &put; write_aiger -s {swept_path}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(swept_path):
            raise RuntimeError(f"miter: the SAT sweep did not run\n{result.stdout}\n{result.stderr}")
        data = open(swept_path, "rb").read()
    header = data.split(b"\n", 1)[0].split()
    count = int(header[4])
    lines = data.split(b"\n")[1:1 + count]
    if header[0] != b"aig" or len(lines) != len(outputs):
        raise RuntimeError("miter: the swept graph lost its outputs")
    return [int(line) for line in lines]


def equal_nets(first, second, trees, wanted, offered, bridges=None):
    """Nets among OFFERED of FIRST proved equal to each of the WANTED nets of SECOND, or a constant."""
    graph = Graph()
    one = Builder(graph, first, trees)
    two = Builder(graph, second, trees)
    bridge(one, two, bridges)
    first_nets = sorted(offered)
    outputs = [one.net(net) for net in first_nets] + [two.net(net) for net in wanted]
    swept = sweep(graph, outputs)
    by_literal = {}
    for net, literal in zip(first_nets, swept[:len(first_nets)]):
        by_literal.setdefault(literal, net)
    matches = {}
    for net, literal in zip(wanted, swept[len(first_nets):]):
        if literal in (0, 1):
            matches[net] = literal
        elif literal in by_literal:
            matches[net] = by_literal[literal]
        elif literal ^ 1 in by_literal:
            matches[net] = ("inverted", by_literal[literal ^ 1])
    return matches
