#!/usr/bin/env python3
"""Wiring that a metal-only change redrew, from the routed DEF before and after.

Usage: eco_wires.py BASE.def ECO.def [--report FILE]

The sign-off command's frozen check holds the ECO's cells, places, clock
tree cells and sinks, pins and supply layers to the routed base, but not the
wires of signal and clock nets: the router that draws the change may also
move a neighbour's wires. This check reads the NETS and SPECIALNETS sections
of both DEFs and compares each net's connections and each net's routing,
statement by statement (a wire segment, a via or a patch on one layer).

It lists the nets whose connections changed (the change itself), the nets
whose connections are unchanged and whose wires changed (neighbours that the
router moved), and the layers and vias of every segment that was removed or
added. It fails when:

- a net with USE CLOCK has other wires than in the base (the clock tree's
  wiring is part of the frozen clock tree);
- a special net (the supply grid and rails) differs in any way;
- a segment or via that was removed or added lies on a layer above M7;
- a line of either section cannot be read, or a section is missing.

Exit status 0 when none of these holds, 1 otherwise.
"""

import argparse
import collections
import re
import sys

SIGNAL_METALS = {f"M{n}" for n in range(1, 8)}
SIGNAL_CUTS = {f"V{n}" for n in range(1, 7)}


class DefError(Exception):
    pass


def read_sections(path):
    """Return the VIAS, NETS and SPECIALNETS statements of a DEF."""
    sections = {"VIAS": [], "NETS": [], "SPECIALNETS": []}
    seen = set()
    current = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if current is None:
                head = text.split()[:1]
                if head and head[0] in sections and text.endswith(";"):
                    current = head[0]
                    seen.add(current)
                continue
            if text == f"END {current}":
                if statement:
                    raise DefError(f"{path}:{number}: {current} ends inside a statement")
                current = None
                continue
            if not text:
                continue
            if not statement and not text.startswith("- "):
                raise DefError(f"{path}:{number}: unread line in {current}: {text[:60]}")
            statement.append(text)
            if text.endswith(";"):
                sections[current].append(" ".join(statement)[:-1].strip())
                statement = []
    if current is not None:
        raise DefError(f"{path}: section {current} has no end")
    for name in ("NETS", "SPECIALNETS"):
        if name not in seen:
            raise DefError(f"{path}: no {name} section")
    return sections


def via_cuts(statements):
    """Cut layer of each via that the DEF defines."""
    cuts = {}
    for statement in statements:
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers:
            cuts[name] = layers.group(2)
            continue
        rect_layers = set(re.findall(r"\+ RECT (\S+)", statement))
        cut = [layer for layer in rect_layers if re.fullmatch(r"V\d", layer)]
        if len(cut) != 1:
            raise DefError(f"via {name}: no single cut layer")
        cuts[name] = cut[0]
    return cuts


def via_cut(name, cuts):
    if name in cuts:
        return cuts[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match and int(match.group(2)) == int(match.group(1)) + 1:
        return f"V{match.group(1)}"
    raise DefError(f"via {name}: cut layer unknown")


def split_net(statement):
    """Name, sorted connections, USE and routing statements of a regular net."""
    parts = statement[2:].split(None, 1)
    name = parts[0]
    rest = parts[1] if len(parts) > 1 else ""
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", rest)
    head = rest[: routed.start()] if routed else rest
    wiring = rest[routed.end():] if routed else ""
    connections = tuple(sorted(re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)))
    use = re.search(r"\+ USE (\w+)", head)
    other = re.sub(r"\( \S+ \S+(?: \+ SYNTHESIZED)? \)", "", head)
    other = re.sub(r"\+ USE \w+", "", other).strip()
    if other and not re.fullmatch(r"(\+ (SOURCE|WEIGHT|NONDEFAULTRULE) \S+\s*)*", other):
        raise DefError(f"net {name}: unread attributes '{other[:60]}'")
    trailing = re.search(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+.*$", wiring)
    if trailing:
        raise DefError(f"net {name}: unread text after its wires '{trailing.group(0)[:60]}'")
    pieces = [piece.strip() for piece in wiring.split(" NEW ")] if wiring else []
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    kind = (use.group(1) if use else "", rule.group(1) if rule else "")
    return name, connections, kind, collections.Counter(pieces)


def piece_layers(piece, cuts):
    """Metal and cut layer that one routing statement draws."""
    tokens = piece.split()
    if not tokens or not re.fullmatch(r"M\d", tokens[0]):
        raise DefError(f"unread wire statement '{piece[:60]}'")
    layers = [tokens[0]]
    last = tokens[-1]
    if last != ")" and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", last) and tokens[-2] == ")":
        layers.append(via_cut(last, cuts))
    return layers


def nets(sections):
    table = {}
    for statement in sections["NETS"]:
        name, connections, use, pieces = split_net(statement)
        if name in table:
            raise DefError(f"net {name} twice")
        table[name] = (connections, use, pieces)
    special = {}
    for statement in sections["SPECIALNETS"]:
        special[statement.split()[1]] = statement
    return table, special


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        base_sections = read_sections(args.base)
        eco_sections = read_sections(args.eco)
        cuts = via_cuts(base_sections["VIAS"])
        cuts.update(via_cuts(eco_sections["VIAS"]))
        base, base_special = nets(base_sections)
        eco, eco_special = nets(eco_sections)
    except (DefError, OSError, IndexError) as error:
        print(f"FAIL cannot read: {error}")
        return 1

    failures = []
    changed_pins = []
    moved = []
    removed = collections.Counter()
    added = collections.Counter()
    try:
        for name in sorted(set(base) | set(eco)):
            if name not in base or name not in eco:
                changed_pins.append(name)
                old = base[name][2] if name in base else collections.Counter()
                new = eco[name][2] if name in eco else collections.Counter()
            else:
                if base[name][1] != eco[name][1]:
                    failures.append(f"net {name} has another use or wiring rule than in the base")
                if base[name][0] != eco[name][0]:
                    changed_pins.append(name)
                elif base[name][2] != eco[name][2]:
                    moved.append(name)
                    if base[name][1][0] == "CLOCK" or eco[name][1][0] == "CLOCK":
                        failures.append(f"clock net {name} has other wires than in the base")
                old, new = base[name][2], eco[name][2]
            for piece in old - new:
                for layer in piece_layers(piece, cuts):
                    removed[layer] += 1
            for piece in new - old:
                for layer in piece_layers(piece, cuts):
                    added[layer] += 1
            if name in base and name in eco and base[name][1][0] == "CLOCK" and name in changed_pins:
                failures.append(f"clock net {name} has other connections than in the base")
    except DefError as error:
        print(f"FAIL cannot read: {error}")
        return 1

    for name in sorted(set(base_special) | set(eco_special)):
        if base_special.get(name) != eco_special.get(name):
            failures.append(f"special net {name} differs from the base")
    for layer in sorted(set(removed) | set(added)):
        if layer not in SIGNAL_METALS | SIGNAL_CUTS:
            failures.append(f"layer {layer}: {removed[layer]} statements removed, "
                            f"{added[layer]} added, above the signal layers")
    only_one = [name for name in changed_pins if (name in base) != (name in eco)]

    lines = [
        f"nets: {len(base)} in the base, {len(eco)} after the change",
        f"nets with changed connections: {len(changed_pins)} ({len(only_one)} in one DEF only)",
        f"nets with the same connections and other wires: {len(moved)}",
        f"special nets: {len(base_special)}, changed: "
        f"{sum(base_special.get(n) != eco_special.get(n) for n in set(base_special) | set(eco_special))}",
        "wire and via statements removed and added, by layer:",
    ]
    order = sorted(set(removed) | set(added), key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    for layer in order:
        lines.append(f"  {layer:4} {removed[layer]:6} {added[layer]:6}")
    lines.append("nets with the same connections and other wires:")
    lines.extend(f"  {name} ({base[name][1][0] or 'SIGNAL'})" for name in moved)
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            handle.write("nets with changed connections:\n")
            handle.write("".join(f"  {name}\n" for name in changed_pins))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS wires outside the change's nets and the clock tree's wires are as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
