#!/usr/bin/env python3
"""Write a run-time copy of a register file's Liberty view without its internal_power groups.

The kit's register file view is a placeholder whose clock pins alone carry 1.35 pJ an edge,
about 5 mW at mclk. The specification gives each register file 1.0 mW for power and IR drop,
which the sign-off configuration adds to the view, so the placeholder's own energy is taken out
here. Timing tables, pins and leakage stay as they are.

usage: macro_power_view.py KIT_VIEW OUTPUT
"""
import gzip
import re
import sys


def read_view(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def without_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\(\s*[^)]*\)\s*\{")
    kept = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            sys.exit(f"unbalanced braces in the {name} group at offset {match.start()}")
        kept.append(text[position:match.start()])
        position = index
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, output = sys.argv[1:]
    text, removed = without_groups(read_view(source), "internal_power")
    if removed == 0:
        sys.exit(f"{source}: no internal_power group found")
    if text.count("{") != text.count("}"):
        sys.exit(f"{source}: braces no longer balance")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"{output}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
