#!/usr/bin/env python3
# ==============================================================================
# eco_clock_wires.py : base wiring of clock nets that a change reshaped
# ==============================================================================

import argparse
import re
import sys

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"


def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?) ;\s*$", text[start:end], re.M | re.S):
        nets[match.group(1)] = match.group(0).strip()[:-1].strip()
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets


def connections(entry):
    return entry.split("+ ROUTED")[0].strip()


def paths(name, entry):
    """Each wire path of a net's regular wiring as (layer, x, y, kind, values)"""
    if "+ ROUTED" not in entry:
        return []
    wiring = entry.split("+ ROUTED", 1)[1]
    if re.search(r"\+ (SHAPE|SOURCE|FIXED|COVER|NOSHIELD)|TAPER|MASK|STYLE|VIRTUAL", wiring):
        sys.exit(f"{name}: wiring with a keyword that this script does not restore")
    found = []
    for statement in re.split(r"\bNEW\b", wiring):
        tokens = statement.strip()
        match = re.match(r"(\S+)\s+" + POINT + r"\s*(.*)$", tokens, re.S)
        if not match:
            sys.exit(f"{name}: unparsed wiring: {tokens}")
        layer, x, y, extension, rest = match.groups()
        if extension is not None:
            sys.exit(f"{name}: a point with an extension: {tokens}")
        rest = rest.strip()
        second = re.fullmatch(POINT, rest)
        rect = re.fullmatch(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", rest)
        if second:
            x2 = x if second.group(1) == "*" else second.group(1)
            y2 = y if second.group(2) == "*" else second.group(2)
            if second.group(3) is not None:
                sys.exit(f"{name}: a point with an extension: {tokens}")
            found.append((layer, x, y, "point", (x2, y2)))
        elif rect:
            found.append((layer, x, y, "rect", rect.groups()))
        elif re.fullmatch(r"\S+", rest):
            found.append((layer, x, y, "via", (rest,)))
        else:
            sys.exit(f"{name}: unparsed wiring: {tokens}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed DEF before the change")
    parser.add_argument("changed", help="routed DEF after the change")
    parser.add_argument("output", help="Tcl list of the clock nets to restore")
    args = parser.parse_args()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.base).read())
    if not units:
        sys.exit(f"{args.base}: no distance units")
    base = read_nets(args.base)
    changed = read_nets(args.changed)
    restored = []
    for name, entry in changed.items():
        if "+ USE CLOCK" not in entry or name not in base or entry == base[name]:
            continue
        if connections(entry) != connections(base[name]):
            sys.exit(f"clock net {name} has other connections than in the base")
        restored.append((name, paths(name, base[name])))

    with open(args.output, "w") as handle:
        handle.write(f"units {units.group(1)}\n")
        for name, wiring in restored:
            handle.write("{" + name + "} {\n")
            for layer, x, y, kind, values in wiring:
                handle.write(f"  {{{layer} {x} {y} {kind} {' '.join(values)}}}\n")
            handle.write("}\n")
    print(f"clock nets with other wires than in the base: {len(restored)}")
    for name, _ in restored:
        print(f"  {name}")


if __name__ == "__main__":
    main()
