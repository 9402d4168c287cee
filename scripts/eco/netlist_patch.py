#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a new synthesized netlist of the same design.

Usage: netlist_patch.py [--rewire REWIRE.json] ROUTED.v NEW.v PATCH.json LIBERTY...
       netlist_patch.py --check PATCHED.v NEW.v LIBERTY...

Registers, macros and ports pair by name. A SAT sweep of the two netlists, cut at their
registers, finds the pins whose functions changed. Their new cones are copied cell for cell
from NEW, down to nets that equal a net of the layout on weighted random patterns. The patch
is then applied to the routed netlist in memory and swept again against NEW, and any cone
that still differs is copied whole. --check sweeps a finished layout's netlist against NEW.

--rewire gives small cells that are placed between a register's output and its loads first, where
a change of the RTL gates a register that feeds long release logic. The release's logic then keeps
its cells, and the sweep copies only what still differs.
"""
import json
import os
import re
import sys
import time

from miter import differing_sinks, equal_nets
from netlist import (CLOCK_PINS, OUTPUT_PINS, STATE, Netlist, rare, read_functions, sinks,
                     tcl_value)

def scan_register(cell_type):
    return re.match(r"^(DFF|SDF)", cell_type) is not None


def build_patch(routed, new, changed, matches):
    """The cells, registers and reconnections that make ROUTED compute NEW at the changed pins."""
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
                name = f"inverted_{net}"
                if f"inverter_{net}" not in added_cells:
                    added_cells[f"inverter_{net}"] = {"type": "INVx1_ASAP7_75t_R",
                                                      "pins": {"A": {"routed": match[1]}, "Y": {"new": name}}}
                return {"new": name}
            return {"routed": match}
        if name not in added_cells:
            added_cells[name] = None
            connections = {}
            for pin, bits in pins.items():
                connections[pin] = {"new": new.net(bits[0])} if pin in OUTPUT_PINS else source_of(bits[0])
            added_cells[name] = {"type": cell_type, "pins": connections}
        return {"new": net}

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

    added_registers = []
    for name, (cell_type, pins) in sorted(new.cells.items()):
        if not STATE.match(cell_type) or name in routed.cells:
            continue
        if not scan_register(cell_type):
            sys.exit(f"netlist_patch: the new {cell_type} {name} is not a register")
        connections = {}
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                connections[pin] = {"new": new.net(bits[0])}
            elif pin not in CLOCK_PINS:
                connections[pin] = source_of(bits[0])
        added_registers.append({"name": name, "type": cell_type, "pins": connections,
                                "clock_peer": clock_peer(name, pins)})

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
    return {
        "added_cells": [dict(name=name, **cell) for name, cell in sorted(added_cells.items())],
        "added_registers": added_registers,
        "changed_pins": changed_pins,
    }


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


def apply_rewires(routed, rewires, functions):
    """ROUTED with the cells of each rewire between a register output and its loads."""
    cells = {name: (cell_type, {pin: list(bits) for pin, bits in pins.items()})
             for name, (cell_type, pins) in routed.cells.items()}
    added = []
    changes = []

    def resolve(source):
        if "register" in source:
            name = source["register"]
            if name not in routed.cells:
                sys.exit(f"netlist_patch: rewire names {name}, which the layout does not have")
            return {"routed": routed.net(routed.cells[name][1][source["pin"]][0])}
        return source

    def label(source):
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
    return Netlist((routed.ports, cells, []), functions), added, changes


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
    if arguments[0] == "--rewire":
        with open(arguments[1]) as handle:
            rewires = json.load(handle)["rewires"]
        arguments = arguments[2:]
    routed_path, new_path, patch_path = arguments
    routed = Netlist(routed_path, functions)
    rewired_cells = []
    rewired_pins = []
    if rewires:
        routed, rewired_cells, rewired_pins = apply_rewires(routed, rewires, functions)
    new, renamed = align_names(routed, Netlist(new_path, functions), functions)
    for old_name, name in sorted(renamed.items()):
        print(f"netlist_patch: {old_name} is the layout's {name}")
    changed, compared, _ = differing_sinks(routed, new, functions)
    print(f"netlist_patch: {len(changed)} of {compared} register, macro and output pins changed")

    note("sinks compared")
    # nets of the new cones that the layout already computes, proved by a SAT sweep of both
    new_sinks = sinks(new)
    wanted = [new_sinks[key] for key in changed]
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
    note(f"{len(candidates)} new and {len(offered)} layout nets to compare")
    matches = equal_nets(routed, new, functions, candidates, offered)
    note("nets compared")
    print(f"netlist_patch: {len(matches)} of {len(candidates)} nets of the new cones found in the layout")

    patch = build_patch(routed, new, changed, matches)
    note("patch built")
    patched = apply_patch(routed, patch, functions)
    differing, _, _ = differing_sinks(patched, new, functions)
    patched_sinks = sinks(patched)
    missing = [key for key in new_sinks if key not in patched_sinks]
    print(f"netlist_patch: {len(patch['added_cells'])} cells and {len(patch['added_registers'])} registers added, "
          f"{len(patch['changed_pins'])} pins reconnected, {len(differing)} pins differ after patching, "
          f"{len(missing)} missing")
    if differing or missing:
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
