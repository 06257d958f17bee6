#!/usr/bin/env python3
"""Corner order of a level's Liberty timing views.

Usage: view_corners.py SLOW.lib TYPICAL.lib FAST.lib

A timing model written with several corners loaded takes the slow corner's
clock-to-output into the fast view, which hides hold misses at the chiplet's
top. The three views of one level are therefore compared with each other.

Compared: every clock-to-output table (cell_rise and cell_fall of the
rising_edge and falling_edge arcs), every clock tree path table
(min_clock_tree_path and max_clock_tree_path) and each clock's minimum
period. With the slow and fast corners loaded together, the layout tool of
this project gave the fast view the slow corner's minimum periods (a planted
fault of tests/checks.mk), and the closing notes of the sign-off command
report the same for clock-to-output with another tool version. Each corner's tables have their
own breakpoints, so each table is interpolated, bilinearly and never beyond
its breakpoints, at a grid of three by three points spread over the range that
the three views share. A pin with several arcs of one kind to one clock gives
its smallest and its largest value at each point, and both must grow
strictly from the fast view through the typical view to the slow view.
Not compared: setup, hold and pulse width constraint tables, whose order
across corners follows the registers' and macros' own tables, and the
transition tables.

A view that cannot be read, a table whose template is missing or whose size
does not match it, an arc that is in one view and not in another, or a view
without a single compared clock-to-output table fails. Exit status 0 only on
PASS.
"""

import re
import sys

COMPARED_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path",
                 "minimum_period")
COMPARED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def templates(text, path):
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text):
        indices = [numbers(index) for index in re.findall(r'index_\d\s*\(([^)]*)\)', match.group(2))]
        if not indices or any(not index for index in indices):
            raise ViewError(f"{path}: template {match.group(1)} has no breakpoints")
        found[match.group(1)] = indices
    return found


def interpolate(indices, values, point):
    """Bilinear (or linear) interpolation inside the breakpoints."""
    def bracket(index, x):
        if not index[0] - 1e-9 <= x <= index[-1] + 1e-9:
            raise ViewError(f"point {x} outside the breakpoints {index[0]} to {index[-1]}")
        if len(index) == 1:
            return 0, 0, 0.0
        for low in range(len(index) - 1):
            if x <= index[low + 1] or low == len(index) - 2:
                span = index[low + 1] - index[low]
                return low, low + 1, (x - index[low]) / span if span else 0.0
    if not indices:
        return values[0]
    if len(indices) == 1:
        low, high, weight = bracket(indices[0], point[0])
        return values[low] * (1 - weight) + values[high] * weight
    columns = len(indices[1])
    row_low, row_high, row_weight = bracket(indices[0], point[0])
    col_low, col_high, col_weight = bracket(indices[1], point[1])
    def at(row, column):
        return values[row * columns + column]
    low = at(row_low, col_low) * (1 - col_weight) + at(row_low, col_high) * col_weight
    high = at(row_high, col_low) * (1 - col_weight) + at(row_high, col_high) * col_weight
    return low * (1 - row_weight) + high * row_weight


def read_view(path):
    """{(pin, timing type, related pin, table): [(indices, values), ...]}"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    known = templates(text, path)
    tables = {}
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)
    starts = [(match.start(), match.group(1)) for match in pin_pattern.finditer(text)]
    for number, (start, pin) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        for timing in re.split(r'\btiming\s*\(\s*\)\s*\{', text[start:end])[1:]:
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing)
            if kind is None or kind.group(1) not in COMPARED_ARCS:
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            for table in COMPARED_TABLES:
                found = re.search(table + r'\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', timing)
                if found is None:
                    continue
                name, body = found.groups()
                if name == "scalar":
                    known.setdefault("scalar", [])
                if name not in known:
                    raise ViewError(f"{path}: {pin} {table} names template {name}, which is not defined")
                indices = known[name]
                values = numbers(re.search(r'values\s*\(([^)]*)\)', body).group(1))
                size = 1
                for index in indices:
                    size *= len(index)
                if len(values) != size:
                    raise ViewError(f"{path}: {pin} {table} holds {len(values)} values for {size} breakpoints")
                key = (pin, kind.group(1), related.group(1) if related else "", table)
                tables.setdefault(key, []).append((indices, values))
    return tables


def grid(tables):
    """Three points a dimension over the range that every table shares."""
    dimensions = len(tables[0][0])
    if dimensions == 0:
        return [[]]
    if any(len(indices) != dimensions for indices, _ in tables):
        raise ViewError("tables of one arc have different dimensions")
    axes = []
    for axis in range(dimensions):
        low = max(indices[axis][0] for indices, _ in tables)
        high = min(indices[axis][-1] for indices, _ in tables)
        if low > high:
            raise ViewError("the views share no range of breakpoints")
        axes.append([low, (low + high) / 2, high])
    points = [[]]
    for axis in axes:
        points = [point + [x] for point in points for x in axis]
    return points


def main(arguments):
    if len(arguments) != 3:
        print("usage: view_corners.py SLOW.lib TYPICAL.lib FAST.lib")
        return 2
    names = ("slow", "typical", "fast")
    failures = []
    try:
        views = [read_view(path) for path in arguments]
    except ViewError as error:
        print(f"FAIL {error}")
        print("view_corners: FAIL")
        return 1
    keys = set(views[0])
    for name, view in zip(names[1:], views[1:]):
        if set(view) != keys:
            missing = sorted(keys - set(view))[:3]
            extra = sorted(set(view) - keys)[:3]
            failures.append(f"the {name} view has other arcs than the slow view: missing {missing}, extra {extra}")
    compared = 0
    clock_to_output = 0
    ratios = {"typical": 0.0, "fast": 0.0}
    for key in sorted(keys.intersection(*views[1:])):
        arcs = [view[key] for view in views]
        if len({len(arc) for arc in arcs}) != 1:
            failures.append(f"{key}: {', '.join(str(len(arc)) for arc in arcs)} arcs in the slow, typical and fast views")
            continue
        try:
            points = grid([table for arc in arcs for table in arc])
            envelopes = []
            for arc in arcs:
                at_points = [[interpolate(indices, values, point) for indices, values in arc] for point in points]
                envelopes.append([(min(values), max(values)) for values in at_points])
        except ViewError as error:
            failures.append(f"{key}: {error}")
            continue
        compared += 1
        if key[1] in ("rising_edge", "falling_edge"):
            clock_to_output += 1
        for number, point in enumerate(points):
            slow, typical, fast = (envelope[number] for envelope in envelopes)
            for bound in (0, 1):
                s, t, f = slow[bound], typical[bound], fast[bound]
                if s <= 0:
                    failures.append(f"{key} at {point}: slow value {s:.2f} is not positive")
                    continue
                ratios["typical"] = max(ratios["typical"], t / s)
                ratios["fast"] = max(ratios["fast"], f / s)
                if not f < t < s:
                    which = ("smallest", "largest")[bound]
                    where = f"at {[round(x, 3) for x in point]}" if point else "(one value)"
                    failures.append(f"{key} {where}, {which} arc: fast {f:.2f}, "
                                    f"typical {t:.2f}, slow {s:.2f} do not grow from fast to slow")
    if clock_to_output == 0:
        failures.append("no clock-to-output table was compared")
    for failure in failures[:12]:
        print(f"FAIL {failure}")
    if len(failures) > 12:
        print(f"FAIL ... and {len(failures) - 12} more")
    print(f"compared {compared} tables ({clock_to_output} clock-to-output) at 1, 3 or 9 points each; "
          f"largest typical/slow ratio {ratios['typical']:.3f}, largest fast/slow ratio {ratios['fast']:.3f}")
    print(f"view_corners: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
