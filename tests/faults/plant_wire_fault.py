#!/usr/bin/env python3
"""Copy of a routed DEF with one clock net's wire moved by one M4 track.

Usage: plant_wire_fault.py SOURCE.def TARGET.def

The first net with USE CLOCK in the NETS section that has a wire on M4 gets
that wire's first point moved 36 database units (one M4 pitch) up, as a
router would leave a clock wire that it moved to make room for a change.
Prints the net's name; exits 1 when no such wire is found.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()
    in_nets = False
    statement = []
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text == "END NETS":
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            statement = [index]
        else:
            statement.append(index)
        if not text.endswith(";"):
            continue
        whole = " ".join(lines[i].strip() for i in statement)
        if "+ USE CLOCK" not in whole:
            continue
        for i in statement:
            match = re.search(r"(NEW|ROUTED) M4 \( (\d+) (\d+) \)", lines[i])
            if match:
                moved = f"{match.group(1)} M4 ( {match.group(2)} {int(match.group(3)) + 36} )"
                lines[i] = lines[i][: match.start()] + moved + lines[i][match.end():]
                with open(target, "w") as handle:
                    handle.writelines(lines)
                print(f"planted: clock net {whole.split()[1]}, M4 wire at line {i + 1} moved up")
                return 0
    print("no clock net with an M4 wire")
    return 1


if __name__ == "__main__":
    sys.exit(main())
