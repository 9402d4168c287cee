import ast
import gzip
import hashlib
import json
import os
import re
import sys

GROUP = 512
WEIGHTS = (0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.25, 0.75)
PATTERNS = GROUP * len(WEIGHTS)
MASK = (1 << PATTERNS) - 1
RARE = 24
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rdata_out"}
CLOCK_PINS = {"CLK", "rclk", "wclk"}
STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
SCAN_PINS = {"SE", "SI"}


def rare(value):
    # a value that almost never or almost always holds says too little to match two nets by
    ones = bin(value).count("1")
    return ones < RARE or PATTERNS - ones < RARE


def random_word(*key):
    # groups of patterns with ones more or less likely, so that wide decodes and long carries
    # are met as well as in plain random values
    digest = hashlib.shake_256("/".join(map(str, key)).encode()).digest(PATTERNS * 2)
    word = 0
    for index in range(PATTERNS):
        draw = int.from_bytes(digest[2 * index:2 * index + 2], "little") / 65536.0
        if draw < WEIGHTS[index // GROUP]:
            word |= 1 << index
    return word


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)\n  \}", text, re.S):
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = ast.parse(expression, mode="eval")
    return functions


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header_end = text.index(");")
    body = text[header_end + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[name] = (direction, [f"{name}[{i}]" for i in range(high, low - 1, -1)])
            else:
                ports[name] = (direction, [name])
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell_type, name, connections in pattern.findall(body):
        if cell_type in ("input", "output", "wire", "module", "assign", "endmodule"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
            elif value == "":
                bits = []
            else:
                bits = [value]
            pins[pin] = [bit[1:].strip() if bit.startswith("\\") else bit for bit in bits]
        cells[name] = (cell_type, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return ports, cells, assigns


class Netlist:
    def __init__(self, parts, functions):
        self.ports, self.cells, assigns = parse(parts) if isinstance(parts, str) else parts
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        self.alias = {left.lstrip("\\"): right.lstrip("\\") for left, right in assigns}
        for direction, bits in self.ports.values():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit, None)
        for name, (cell_type, pins) in self.cells.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, (pin, index))
        self.value = {}

    def net(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def evaluate(self, net):
        net = self.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if current in ("1'b0", "1'h0"):
                self.value[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.value[current] = MASK
            elif source is None:
                self.value[current] = random_word("undriven", current)
            elif source[0] == "port":
                self.value[current] = random_word("port", current)
            else:
                _, name, (pin, index) = source
                cell_type, pins = self.cells[name]
                if STATE.match(cell_type):
                    self.value[current] = random_word("state", name, pin, index)
                elif cell_type.startswith("TIEHI"):
                    self.value[current] = MASK
                elif cell_type.startswith("TIELO"):
                    self.value[current] = 0
                else:
                    inputs = {p: self.net(bits[0]) for p, bits in pins.items() if p not in OUTPUT_PINS and bits}
                    missing = [bit for bit in inputs.values() if bit not in self.value]
                    if missing:
                        stack.extend(missing)
                        continue
                    if (cell_type, pin) not in self.compiled:
                        if (cell_type, pin) not in self.functions:
                            sys.exit(f"netlist_patch: no function for {cell_type}/{pin}")
                        self.compiled[(cell_type, pin)] = compile(self.functions[(cell_type, pin)], cell_type, "eval")
                    values = {p: self.value[bit] for p, bit in inputs.items()}
                    self.value[current] = eval(self.compiled[(cell_type, pin)], {}, values) & MASK
            stack.pop()
        return self.value[net]


def tcl_value(value):
    # the patch as a Tcl dict for the layout's script, which has no JSON reader
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(char in text for char in "{}\\\""):
        sys.exit(f"netlist_patch: {text} cannot be written as a Tcl word")
    return "{" + text + "}"




def sinks(netlist):
    """Register, macro and output pins, by name, with the nets that they read."""
    found = {}
    for name, (cell_type, pins) in netlist.cells.items():
        if not STATE.match(cell_type):
            continue
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            for bit, net in enumerate(bits):
                found[(name, pin, len(bits) - 1 - bit)] = netlist.net(net)
    for port, (direction, bits) in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_"):
            for net in bits:
                found[("port", net, 0)] = netlist.net(net)
    return found
