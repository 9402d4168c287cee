#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a new synthesized netlist of the same design.

Usage: netlist_patch.py [--rewire REWIRE.json] [--modules MODULES.v] [--neighbour_peers --chain_limit N]
                        [--prefix TEXT] ROUTED.v NEW.v PATCH.json LIBERTY...
       netlist_patch.py --check PATCHED.v NEW.v LIBERTY...

Registers, macros and ports pair by name. A SAT sweep of the two netlists, cut at their
registers, finds the pins whose functions changed. Their new cones are copied cell for cell
from NEW, down to nets that equal a net of the layout on weighted random patterns. The patch
is then applied to the routed netlist in memory and swept again against NEW, and any cone
that still differs is copied whole. --check sweeps a finished layout's netlist against NEW.

--rewire gives small cells that are placed between a register's output and its loads first, where
a change of the RTL gates a register that feeds long release logic. The release's logic then keeps
its cells, and the sweep copies only what still differs.

--modules names the netlist that synthesis wrote with the ECO's new modules kept whole. A rewire
cell may then read an output of such a module (module_output "INSTANCE/PORT"), which the sweep takes
from the new netlist and the patch builds like any other new cone, and a rewire may move only the
loads (loads: fan_out_of "INSTANCE/PORT") whose registers all lie in that output's fan-out in the
new netlist, looking through the release's buffers and inverters. --neighbour_peers gives each new
register a clock peer among the layout's registers of its own word or next to it in the logic, at
most two new registers to a clock net and no chain longer than --chain_limit. --prefix goes before
the names of new cells and nets, to keep them clear of the names that an earlier patch gave.
"""
import json
import os
import re
import sys
import time

from miter import differing_sinks, equal_nets
from netlist import (CLOCK_PINS, OUTPUT_PINS, SCAN_PINS, STATE, Netlist, rare, read_functions, sinks,
                     tcl_value)

def scan_register(cell_type):
    return re.match(r"^(DFF|SDF)", cell_type) is not None


def build_patch(routed, new, changed, matches, extra_nets=(), neighbour_peers=False, prefix="", chain_limit=0):
    """The cells, registers and reconnections that make ROUTED compute NEW at the changed pins.

    PREFIX goes before the names of new cells and nets, apart from those of an earlier patch."""
    added_cells = {}

    def source_of(net):
        net = new.net(net)
        if net in ("1'b0", "1'h0"):
            return {"const": 0}
        if net in ("1'b1", "1'h1"):
            return {"const": 1}
        kind, name, where = new.driver[net]
        if kind == "port":
            return {"routed": net}
        cell_type, pins = new.cells[name]
        if cell_type.startswith("TIE"):
            return {"const": 1 if cell_type.startswith("TIEHI") else 0}
        if STATE.match(cell_type):
            if name in routed.cells:
                return {"routed": routed.net(routed.cells[name][1][where[0]][where[1]])}
            return {"register": name, "pin": where[0]}
        if net in matches:
            match = matches[net]
            if match in (0, 1):
                return {"const": match}
            if isinstance(match, tuple):
                # the layout has the complement: one inverter serves
                name = f"{prefix}inverted_{net}"
                if f"{prefix}inverter_{net}" not in added_cells:
                    added_cells[f"{prefix}inverter_{net}"] = {"type": "INVx1_ASAP7_75t_R",
                                                              "pins": {"A": {"routed": match[1]}, "Y": {"new": name}}}
                return {"new": name}
            return {"routed": match}
        if prefix + name not in added_cells:
            added_cells[prefix + name] = None
            connections = {}
            for pin, bits in pins.items():
                connections[pin] = {"new": prefix + new.net(bits[0])} if pin in OUTPUT_PINS else source_of(bits[0])
            added_cells[prefix + name] = {"type": cell_type, "pins": connections}
        return {"new": prefix + net}

    by_clock = {}
    for name, (cell_type, pins) in new.cells.items():
        if scan_register(cell_type) and name in routed.cells and "CLK" in pins:
            if routed.cells[name][0].startswith("SDF"):
                by_clock.setdefault(new.net(pins["CLK"][0]), []).append(name)

    def clock_peer(name, pins):
        peers = by_clock.get(new.net(pins["CLK"][0]), [])
        if not peers:
            sys.exit(f"netlist_patch: no scan register of the layout shares the clock of {name}")
        module = name.rsplit(".", 1)[0] + "."
        return max(peers, key=lambda peer: (len(os.path.commonprefix([peer, module])), peer))

    # A new register takes the clock net of a register next to it in the logic, in its own module
    # where it can, and no clock net takes more than two new registers, so that no leaf of the tree
    # gains much load.
    peers_taken = {}
    new_loads = load_index(new) if neighbour_peers else None

    chains = scan_chains(routed) if neighbour_peers else {}
    chain_room = {chain: chain_limit - length for chain, length in chains.get("lengths", {}).items()}

    def neighbours(name):
        pins = new.cells[name][1]
        inputs = [bits[0] for pin, bits in pins.items() if pin not in OUTPUT_PINS and pin not in CLOCK_PINS]
        fan_in = {new.driver[net][1] for net in cone_nets(new, inputs)
                  if net in new.driver and new.driver[net][0] == "cell" and STATE.match(new.cells[new.driver[net][1]][0])}
        outputs = [bits[0] for pin, bits in pins.items() if pin in OUTPUT_PINS]
        return fan_out_registers(new, new_loads, outputs), fan_in

    module_neighbours = {}
    if neighbour_peers:
        for name, (cell_type, pins) in new.cells.items():
            if STATE.match(cell_type) and name not in routed.cells:
                fan_out, fan_in = neighbours(name)
                module_neighbours.setdefault(tuple(name.split(".")[:-1]), set()).update(fan_out | fan_in)

    def neighbour_peer(name, pins):
        peers = set(by_clock.get(new.net(pins["CLK"][0]), []))
        if not peers:
            sys.exit(f"netlist_patch: no scan register of the layout shares the clock of {name}")
        fan_out, fan_in = neighbours(name)
        module = name.split(".")[:-1]
        around = module_neighbours[tuple(module)]

        def rank(peer):
            shared = 0
            for mine, theirs in zip(module, peer.split(".")[:-1]):
                if mine != theirs:
                    break
                shared += 1
            own_word = peer.split(".")[-1].split("[")[0] == name.split(".")[-1].split("[")[0]
            distance = abs(bit_index(peer) - bit_index(name)) if own_word else 0
            return (-shared, not own_word, distance, peer not in fan_out, peer not in fan_in, peer not in around, peer)

        for peer in sorted(peers, key=rank):
            clock = routed.net(routed.cells[peer][1]["CLK"][0])
            chain = chains["member"].get(peer)
            if peers_taken.get(clock, 0) < 2 and chain is not None and chain_room[chain] > 0:
                peers_taken[clock] = peers_taken.get(clock, 0) + 1
                chain_room[chain] -= 1
                return peer
        raise ChainsFull(name)

    # Where the chains have too little room left for the new registers, the limit is raised a flop
    # at a time until every one has a place, which keeps the longest chain as short as it can be.
    while True:
        added_registers = []
        try:
            for name, (cell_type, pins) in sorted(new.cells.items()):
                if not STATE.match(cell_type) or name in routed.cells:
                    continue
                if not scan_register(cell_type):
                    sys.exit(f"netlist_patch: the new {cell_type} {name} is not a register")
                connections = {}
                for pin, bits in pins.items():
                    if pin in OUTPUT_PINS:
                        connections[pin] = {"new": prefix + new.net(bits[0])}
                    elif pin not in CLOCK_PINS:
                        connections[pin] = source_of(bits[0])
                peer = neighbour_peer(name, pins) if neighbour_peers else clock_peer(name, pins)
                added_registers.append({"name": name, "type": cell_type, "pins": connections, "clock_peer": peer})
            break
        except ChainsFull as full:
            if chain_limit > max(chains["lengths"].values()) + len(new.cells):
                sys.exit(f"netlist_patch: no register beside {full} has room on its clock net")
            peers_taken.clear()
            chain_limit += 1
            chain_room = {chain: chain_limit - length for chain, length in chains["lengths"].items()}
    if neighbour_peers:
        lengths = dict(chains["lengths"])
        for register in added_registers:
            lengths[chains["member"][register["clock_peer"]]] += 1
        print(f"netlist_patch: the new registers join chains of the layout, the longest now "
              f"{max(lengths.values())} flops against {max(chains['lengths'].values())} before")
    extra_sources = {net: source_of(net) for net in extra_nets}

    new_sinks = sinks(new)
    changed_pins = []
    for key in changed:
        name, pin, bit = key
        if name == "port":
            sys.exit(f"netlist_patch: output {pin} changed, which this patch does not handle")
        if pin in CLOCK_PINS or pin in ("SETN", "RESETN"):
            sys.exit(f"netlist_patch: the clock or reset of {name} changed, which this patch does not handle")
        width = len(new.cells[name][1][pin])
        changed_pins.append({"cell": name, "pin": pin, "bit": bit, "width": width,
                             "source": source_of(new_sinks[key])})

    removed_registers = sorted(name for name, (cell_type, _) in routed.cells.items()
                               if scan_register(cell_type) and name not in new.cells)
    if removed_registers:
        sys.exit(f"netlist_patch: registers {removed_registers[:4]} are gone, which this patch does not handle")
    patch = {
        "added_cells": [dict(name=name, **cell) for name, cell in sorted(added_cells.items())],
        "added_registers": added_registers,
        "changed_pins": changed_pins,
    }
    if extra_nets:
        return patch, extra_sources
    return patch


def apply_patch(routed, patch, functions):
    """The routed netlist with the patch applied, for a sweep before the layout is touched."""
    cells = {name: (cell_type, {pin: list(bits) for pin, bits in pins.items()})
             for name, (cell_type, pins) in routed.cells.items()}

    def net_of(source):
        kind = next(iter(source))
        if kind == "new" and source["new"].startswith("inverted_"):
            return "eco_" + source["new"]
        if kind == "routed":
            return source["routed"]
        if kind == "new":
            return "eco_" + source["new"]
        if kind == "register":
            return f"eco_{source['register']}_{source['pin']}"
        return "1'b1" if source["const"] else "1'b0"

    for cell in patch["added_cells"]:
        cells["eco_" + cell["name"]] = (cell["type"], {pin: [net_of(source)] for pin, source in cell["pins"].items()})
    for register in patch["added_registers"]:
        pins = {}
        for pin, source in register["pins"].items():
            pins[pin] = [f"eco_{register['name']}_{pin}"] if pin in OUTPUT_PINS else [net_of(source)]
        cells[register["name"]] = (register["type"], pins)
    for change in patch["changed_pins"]:
        bits = cells[change["cell"]][1][change["pin"]]
        bits[len(bits) - 1 - change["bit"]] = net_of(change["source"])
    return Netlist((routed.ports, cells, []), functions)


def read_module_ports(path):
    """Nets of the top module at each port of each instance of a kept module, as INSTANCE/PORT."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    top = text[text.rindex("\nmodule "):]
    ports = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for module, instance, connections in pattern.findall(top):
        if module not in modules:
            continue
        instance = instance.lstrip("\\")
        for port, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            bits = [bit.strip().lstrip("\\") for bit in value.strip().strip("{}").split(",") if bit.strip()]
            ports[f"{instance}/{port}"] = bits
            for position, bit in enumerate(bits):
                ports[f"{instance}/{port}[{len(bits) - 1 - position}]"] = [bit]
    return ports


def buffer_like(cell_type):
    return re.match(r"^(BUF|HB|INV)", cell_type) is not None


def load_index(netlist):
    loads = {}
    for name, (cell_type, pins) in netlist.cells.items():
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for index, bit in enumerate(bits):
                    loads.setdefault(netlist.net(bit), []).append((name, pin, index))
    return loads


def fan_out_registers(netlist, loads, nets):
    """Registers whose data or enable pins the nets reach through logic, and outputs as ("port", net)."""
    outputs = {netlist.net(bit) for direction, bits in netlist.ports.values() if direction == "output" for bit in bits}
    found = set()
    seen = set()
    stack = [netlist.net(net) for net in nets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.add(("port", net))
        for name, pin, _ in loads.get(net, []):
            cell_type, pins = netlist.cells[name]
            if STATE.match(cell_type):
                if pin not in SCAN_PINS and pin not in CLOCK_PINS:
                    found.add(name)
                continue
            stack.extend(netlist.net(bit) for output, bits in pins.items() if output in OUTPUT_PINS for bit in bits)
    return found


def selected_loads(routed, loads, target, wanted, keep_pins):
    """Load pins of TARGET that lead only to WANTED registers, each with the inversion on its way.

    A buffer or inverter of the release whose loads are all taken is moved as a whole, so that its
    tree stays; otherwise its loads are judged one by one."""
    picked = []
    mixed = []

    def visit(net, inverted):
        taken = []
        complete = True
        for name, pin, index in loads.get(net, []):
            cell_type, pins = routed.cells[name]
            if pin in keep_pins:
                complete = False
                continue
            if not STATE.match(cell_type) and buffer_like(cell_type):
                output = routed.net(next(bits[0] for output, bits in pins.items() if output in OUTPUT_PINS))
                below, whole = visit(output, inverted ^ cell_type.startswith("INV"))
                if whole and below:
                    taken.append((name, pin, index, inverted))
                else:
                    taken.extend(below)
                    complete = False
                continue
            if STATE.match(cell_type):
                reached = {name} if pin not in SCAN_PINS and pin not in CLOCK_PINS else set()
            else:
                reached = fan_out_registers(routed, loads, [bits[0] for output, bits in pins.items()
                                                            if output in OUTPUT_PINS])
            if reached and reached <= wanted:
                taken.append((name, pin, index, inverted))
                continue
            complete = False
            if reached & wanted:
                mixed.append((name, pin, len(reached & wanted), len(reached - wanted)))
        return taken, complete

    found, _ = visit(target, False)
    return found, mixed


def apply_rewires(routed, rewires, functions, new=None, module_ports=None):
    """ROUTED with the cells of each rewire between a register output and its loads."""
    cells = {name: (cell_type, {pin: list(bits) for pin, bits in pins.items()})
             for name, (cell_type, pins) in routed.cells.items()}
    added = []
    changes = []
    bridges = {}
    routed_loads = None

    def module_net(name):
        if module_ports is None or name not in module_ports or len(module_ports[name]) != 1:
            sys.exit(f"netlist_patch: no one-bit module output {name} in the module netlist")
        net = new.net(module_ports[name][0])
        if net not in new.driver:
            sys.exit(f"netlist_patch: the module output {name} has no driver in the new netlist")
        return net

    def resolve(source):
        if "register" in source:
            name = source["register"]
            if name not in routed.cells:
                sys.exit(f"netlist_patch: rewire names {name}, which the layout does not have")
            return {"routed": routed.net(routed.cells[name][1][source["pin"]][0])}
        if "module_output" in source:
            placeholder = "eco_bridge_" + re.sub(r"\W", "_", source["module_output"])
            bridges[placeholder] = module_net(source["module_output"])
            return {"bridge": placeholder, "module_output": source["module_output"]}
        return source

    def label(source):
        if "bridge" in source:
            return source["bridge"]
        return source["routed"] if "routed" in source else "eco_" + source["new"]

    for rewire in rewires:
        target = resolve(rewire["net"])["routed"]
        own = {"eco_" + cell["name"] for cell in rewire["cells"]}
        outputs = {"eco_" + source["new"] for cell in rewire["cells"] for source in cell["pins"].values()
                   if "new" in source}
        if own & outputs or own & set(cells):
            sys.exit(f"netlist_patch: a rewire cell of {target} takes the name of a net or cell")
        for cell in rewire["cells"]:
            pins = {pin: resolve(source) for pin, source in cell["pins"].items()}
            added.append({"name": cell["name"], "type": cell["type"], "pins": pins})
            cells["eco_" + cell["name"]] = (cell["type"], {pin: [label(source)] for pin, source in pins.items()})
        if "loads" in rewire:
            if routed_loads is None:
                routed_loads = load_index(routed)
                new_loads = load_index(new)
            wanted = fan_out_registers(new, new_loads, [module_net(rewire["loads"]["fan_out_of"])])
            found, mixed = selected_loads(routed, routed_loads, target, wanted, rewire.get("keep_pins", []))
            if not found:
                sys.exit(f"netlist_patch: rewire of {target} finds no loads in the fan-out of "
                         f"{rewire['loads']['fan_out_of']}")
            inverter = None
            for name, pin, index, inverted in found:
                output = rewire["output"]
                if inverted:
                    if inverter is None:
                        inverter = {"name": f"{rewire['output']}_inverter", "type": "INVx2_ASAP7_75t_R",
                                    "pins": {"A": {"new": rewire["output"]}, "Y": {"new": f"{rewire['output']}_inverted"}}}
                        added.append(inverter)
                        cells["eco_" + inverter["name"]] = (inverter["type"], {"A": ["eco_" + rewire["output"]],
                                                                             "Y": ["eco_" + rewire["output"] + "_inverted"]})
                    output = f"{rewire['output']}_inverted"
                bits = cells[name][1][pin]
                bits[index] = "eco_" + output
                changes.append({"cell": name, "pin": pin, "bit": len(bits) - 1 - index, "width": len(bits),
                                "source": {"new": output}})
            for name, pin, inside, outside in mixed:
                print(f"netlist_patch: load {name}/{pin} of {target} reaches {inside} registers in the fan-out "
                      f"of {rewire['loads']['fan_out_of']} and {outside} outside it, and is left")
            print(f"netlist_patch: {len(found)} loads of {target} rewired to eco_{rewire['output']}"
                  f"{', ' + str(sum(1 for entry in found if entry[3])) + ' of them through an inverter' if inverter else ''}")
            continue
        loads = 0
        for name, (cell_type, pins) in cells.items():
            if name in own:
                continue
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS or pin in rewire.get("keep_pins", []):
                    continue
                for index, bit in enumerate(bits):
                    if routed.net(bit) == target:
                        bits[index] = "eco_" + rewire["output"]
                        changes.append({"cell": name, "pin": pin, "bit": len(bits) - 1 - index, "width": len(bits),
                                        "source": {"new": rewire["output"]}})
                        loads += 1
        if loads == 0:
            sys.exit(f"netlist_patch: rewire of {target} finds no loads")
        print(f"netlist_patch: {loads} loads of {target} rewired to eco_{rewire['output']}")
    rewired = Netlist((routed.ports, cells, []), functions)
    if module_ports is None:
        return rewired, added, changes
    return rewired, added, changes, bridges


def unloaded_cells(netlist, kept):
    """Cells of the layout that the patch leaves without loads, swept as the ECO stage sweeps them."""
    loads = {}
    readers = {}
    for name, (cell_type, pins) in netlist.cells.items():
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for bit in bits:
                    net = netlist.net(bit)
                    loads[net] = loads.get(net, 0) + 1
                    readers.setdefault(name, []).append(net)
    for direction, bits in netlist.ports.values():
        if direction == "output":
            for bit in bits:
                net = netlist.net(bit)
                loads[net] = loads.get(net, 0) + 1

    def outputs(name):
        return [netlist.net(bit) for pin, bits in netlist.cells[name][1].items() if pin in OUTPUT_PINS for bit in bits]

    removed = set()
    pending = list(netlist.cells)
    while pending:
        name = pending.pop()
        cell_type = netlist.cells[name][0]
        if name in removed or name in kept or STATE.match(cell_type):
            continue
        nets = outputs(name)
        if not nets or any(loads.get(net, 0) for net in nets):
            continue
        removed.add(name)
        for net in readers.get(name, []):
            loads[net] -= 1
            if loads[net] == 0 and net in netlist.driver and netlist.driver[net][0] == "cell":
                pending.append(netlist.driver[net][1])
    return removed


def cone_nets(netlist, nets):
    """Every net in the combinational fan-in of NETS, registers and ports excluded."""
    seen = set()
    stack = [netlist.net(net) for net in nets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] != "cell":
            continue
        cell_type, pins = netlist.cells[source[1]]
        if STATE.match(cell_type):
            continue
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                stack.extend(netlist.net(bit) for bit in bits)
    return seen


class ChainsFull(Exception):
    pass


def bit_index(name):
    found = re.findall(r"\[(\d+)\]", name)
    return int(found[-1]) if found else 0


def scan_chains(netlist):
    """The layout's scan chains, traced from each scan input through the SI pins: the chain of each
    register and the length of each chain."""
    loads = load_index(netlist)
    member = {}
    lengths = {}
    for port, (direction, bits) in sorted(netlist.ports.items()):
        if direction != "input" or not port.startswith("scan_in"):
            continue
        for bit in bits:
            chain = bit
            net = netlist.net(bit)
            count = 0
            while True:
                following = None
                nets = [net]
                while nets and following is None:
                    current = nets.pop()
                    for name, pin, _ in loads.get(current, []):
                        cell_type, pins = netlist.cells[name]
                        if pin == "SI":
                            following = name
                            break
                        if buffer_like(cell_type):
                            nets.extend(netlist.net(b) for output, values in pins.items() if output in OUTPUT_PINS
                                        for b in values)
                if following is None or following in member:
                    break
                member[following] = chain
                count += 1
                net = netlist.net(netlist.cells[following][1]["QN"][0])
            lengths[chain] = count
    return {"member": member, "lengths": lengths}


def check_names(layout, cells):
    """Stops where a new cell or net would take a name that the layout already has."""
    taken = set(layout.cells) | set(layout.driver) | {net for _, bits in layout.ports.values() for net in bits}
    names = ["eco_" + cell["name"] for cell in cells]
    names += ["eco_" + source["new"] for cell in cells for pin, source in cell["pins"].items()
              if pin in OUTPUT_PINS and "new" in source]
    clashes = sorted(name for name in names if name in taken)
    if clashes:
        sys.exit(f"netlist_patch: new cells or nets take names that the layout has, such as {clashes[:3]}")


def forward_nets(netlist, nets):
    """Every net that NETS reach through logic, registers excluded."""
    loads = load_index(netlist)
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, _ in loads.get(net, []):
            cell_type, pins = netlist.cells[name]
            if not STATE.match(cell_type):
                stack.extend(netlist.net(bit) for output, bits in pins.items() if output in OUTPUT_PINS for bit in bits)
    return seen


def note(text):
    print(f"netlist_patch: {time.strftime('%H:%M:%S')} {text}", file=sys.stderr, flush=True)


def align_names(routed, new, functions):
    """NEW with each register renamed to the layout's register of the same RTL name.

    Synthesis tags a register's name with its cell kind ($_SDFF_PP0_ or $_SDFFE_PP0P_ when it
    gains an enable), so a change of its logic can change its name."""
    def base(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    routed_names = {base(name): name for name, (cell_type, _) in routed.cells.items() if STATE.match(cell_type)}
    renamed = {}
    for name, (cell_type, _) in new.cells.items():
        if STATE.match(cell_type) and name not in routed.cells and base(name) in routed_names:
            renamed[name] = routed_names[base(name)]
    if not renamed:
        return new, {}
    cells = {renamed.get(name, name): cell for name, cell in new.cells.items()}
    return Netlist((new.ports, cells, list(new.alias.items())), functions), renamed


def main():
    functions = read_functions([path for path in sys.argv[1:] if ".lib" in path])
    arguments = [path for path in sys.argv[1:] if ".lib" not in path]
    if arguments[0] == "--check":
        patched = Netlist(arguments[1], functions)
        new, _ = align_names(patched, Netlist(arguments[2], functions), functions)
        differing, compared, _ = differing_sinks(patched, new, functions)
        patched_sinks = sinks(patched)
        missing = [key for key in sinks(new) if key not in patched_sinks]
        for key in differing + missing:
            print(f"differs: {' '.join(map(str, key))}")
        verdict = "PASS" if not differing and not missing else "FAIL"
        print(f"eco netlist check {verdict}: {compared} register, macro and output pins compared, "
              f"{len(differing)} differ, {len(missing)} missing")
        sys.exit(0 if verdict == "PASS" else 1)

    rewires = []
    module_ports = None
    neighbour_peers = False
    prefix = ""
    chain_limit = 0
    while arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--rewire":
            with open(arguments.pop(0)) as handle:
                rewires = json.load(handle)["rewires"]
        elif option == "--modules":
            module_ports = read_module_ports(arguments.pop(0))
        elif option == "--neighbour_peers":
            neighbour_peers = True
        elif option == "--prefix":
            prefix = arguments.pop(0)
        elif option == "--chain_limit":
            chain_limit = int(arguments.pop(0))
        else:
            sys.exit(f"netlist_patch: unknown option {option}")
    routed_path, new_path, patch_path = arguments
    routed = Netlist(routed_path, functions)
    layout = routed
    new, renamed = align_names(routed, Netlist(new_path, functions), functions)
    rewired_cells = []
    rewired_pins = []
    bridges = {}
    if rewires and module_ports is not None:
        routed, rewired_cells, rewired_pins, bridges = apply_rewires(routed, rewires, functions, new, module_ports)
    elif rewires:
        routed, rewired_cells, rewired_pins = apply_rewires(routed, rewires, functions)
    for old_name, name in sorted(renamed.items()):
        print(f"netlist_patch: {old_name} is the layout's {name}")
    changed, compared, _ = differing_sinks(routed, new, functions, bridges=bridges)
    print(f"netlist_patch: {len(changed)} of {compared} register, macro and output pins changed")

    note("sinks compared")
    # nets of the new cones that the layout already computes, proved by a SAT sweep of both
    new_sinks = sinks(new)
    wanted = [new_sinks[key] for key in changed] + sorted(set(bridges.values()))
    for name, (cell_type, pins) in new.cells.items():
        if STATE.match(cell_type) and name not in routed.cells:
            wanted += [bits[0] for pin, bits in pins.items() if pin not in OUTPUT_PINS and pin not in CLOCK_PINS]
    candidates = sorted(cone_nets(new, wanted))
    routed_sinks = sinks(routed)
    offered = cone_nets(routed, [routed_sinks[key] for key in changed])
    for name, (cell_type, pins) in routed.cells.items():
        if STATE.match(cell_type):
            offered |= {routed.net(bits[0]) for pin, bits in pins.items() if pin in OUTPUT_PINS}
    offered = {net for net in offered if net in routed.driver}
    if bridges:
        # nets behind a module output that the patch has yet to build cannot serve its cone
        offered -= forward_nets(routed, bridges)
    note(f"{len(candidates)} new and {len(offered)} layout nets to compare")
    matches = equal_nets(routed, new, functions, candidates, offered, bridges=bridges)
    note("nets compared")
    print(f"netlist_patch: {len(matches)} of {len(candidates)} nets of the new cones found in the layout")

    if bridges:
        patch, bridge_sources = build_patch(routed, new, changed, matches, sorted(set(bridges.values())),
                                            neighbour_peers, prefix, chain_limit)
        sources = {placeholder: bridge_sources[net] for placeholder, net in bridges.items()}
        bridged_pins = []
        for cell in rewired_cells:
            for pin, source in cell["pins"].items():
                if "bridge" in source:
                    cell["pins"][pin] = sources[source["bridge"]]
                    bridged_pins.append({"cell": "eco_" + cell["name"], "pin": pin, "bit": 0, "width": 1,
                                         "source": sources[source["bridge"]]})
        for placeholder, net in sorted(bridges.items()):
            print(f"netlist_patch: {placeholder} is built from {net} of the new netlist "
                  f"({next(iter(sources[placeholder]))} {next(iter(sources[placeholder].values()))})")
        note("patch built")
        check_names(layout, rewired_cells + patch["added_cells"])
        patched = apply_patch(routed, dict(patch, changed_pins=bridged_pins + patch["changed_pins"]), functions)
    else:
        patch = build_patch(routed, new, changed, matches, neighbour_peers=neighbour_peers, prefix=prefix,
                            chain_limit=chain_limit)
        note("patch built")
        check_names(layout, rewired_cells + patch["added_cells"])
        patched = apply_patch(routed, patch, functions)
    differing, _, _ = differing_sinks(patched, new, functions)
    patched_sinks = sinks(patched)
    missing = [key for key in new_sinks if key not in patched_sinks]
    print(f"netlist_patch: {len(patch['added_cells'])} cells and {len(patch['added_registers'])} registers added, "
          f"{len(patch['changed_pins'])} pins reconnected, {len(differing)} pins differ after patching, "
          f"{len(missing)} missing")
    if differing or missing:
        for key in (differing + missing)[:12]:
            print(f"netlist_patch: differs after patching: {' '.join(map(str, key))}")
        sys.exit("netlist_patch: the patched netlist does not compute the new one")
    patch["added_cells"] = rewired_cells + patch["added_cells"]
    patch["changed_pins"] = rewired_pins + patch["changed_pins"]
    if len({(change["cell"], change["pin"], change["bit"]) for change in patch["changed_pins"]}) \
            != len(patch["changed_pins"]):
        sys.exit("netlist_patch: a rewired pin is also changed by the patch")
    if rewires:
        print(f"netlist_patch: with the rewires, {len(patch['added_cells'])} cells and "
              f"{len(patch['added_registers'])} registers added, {len(patch['changed_pins'])} pins reconnected")
    kept = {"eco_" + cell["name"] for cell in patch["added_cells"]}
    kept |= {register["name"] for register in patch["added_registers"]}
    removed = unloaded_cells(patched, kept)
    touched = set()
    for name in kept | removed:
        for bits in patched.cells[name][1].values():
            touched |= {patched.net(bit) for bit in bits}
    for change in patch["changed_pins"]:
        bits = routed.cells[change["cell"]][1][change["pin"]]
        touched.add(routed.net(bits[len(bits) - 1 - change["bit"]]))
        bits = patched.cells[change["cell"]][1][change["pin"]]
        touched.add(patched.net(bits[len(bits) - 1 - change["bit"]]))
    touched -= {"1'b0", "1'b1", "1'h0", "1'h1"}
    print(f"netlist_patch: {len(removed)} cells of the layout left without loads, {len(touched)} nets touched")

    patch["changed_sinks"] = [list(key) for key in changed]
    with open(patch_path, "w") as out:
        json.dump(patch, out, indent=1)
    with open(os.path.splitext(patch_path)[0] + ".tcl", "w") as out:
        out.write(f"set patch {tcl_value({key: patch[key] for key in ('added_cells', 'added_registers', 'changed_pins')})}\n")


if __name__ == "__main__":
    main()
