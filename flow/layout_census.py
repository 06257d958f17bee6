#!/usr/bin/env python3
# ==============================================================================
# layout_census.py : cells by layout stage and kind, hold buffers, power split
# ==============================================================================

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

STAGES = ["2_floorplan", "4_scan_swap", "5_global_place", "6_scan_stitch", "7_place", "8_cts", "9_global_route",
          "10_detail_route"]

KINDS = [
    ("spares and ties", r"^spare_"),
    ("scan", r"^(scan_en_buffer|scan_out_buffer|scan_out_gate)"),
    ("port buffers", r"^port_buffer_"),
    ("clock tree", r"^(clkbuf|clkload|clk_core_trunk|clk_cfg_delay|.*_clock$)"),
    ("hold buffers", r"^hold\d"),
    ("setup, slew and fanout repair", r"^(rebuffer|split|remap|load_slew|wire|gate_clone|buffer)\d"),
]

HOLD_CLASSES = ["link_input", "other_port", "macro_input", "scan_shift", "functional"]

MARGINS = {"8_cts": "cts_hold_margin", "9_global_route": "grt_hold_margin",
           "10_detail_route": "drt_hold_margin"}


def read_cells(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        name, master = line.split()
        cells[name] = master
    return cells


def kind_of(name, master):
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    if master.startswith("TIE"):
        return "tie cells"
    return "other"


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def is_macro(master):
    return master.startswith("fake")


def is_register(master):
    return master.startswith(("SDFH", "DFF", "DHL", "DLL"))


def area_of(master, areas):
    return areas.get(master, 0.0)


def liberty_figures(lib_dir, corner):
    """Area and mean state leakage (W) of every kit cell at one corner"""
    areas = {}
    leakage = {}
    for path in sorted(Path(lib_dir).glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*")):
        if "SRAM" in path.name or "FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text).group(1)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[unit]
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", block)
            if area:
                areas[name] = float(area.group(1))
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([0-9.eE+-]+)", block)]
            if values:
                leakage[name] = scale * sum(values) / len(values)
    return areas, leakage


def census(folder, areas):
    stages = [stage for stage in STAGES if (folder / f"{stage}.cells").exists()]
    missing = [stage for stage in STAGES if stage not in stages]
    if missing:
        sys.exit(f"{folder}: no cell list of {', '.join(missing)}")
    cells = {stage: read_cells(folder / f"{stage}.cells") for stage in stages}
    added = {}
    resized = {}
    removed = {}
    for before, after in zip(stages, stages[1:]):
        old = cells[before]
        new = cells[after]
        counts = {}
        for name, master in new.items():
            if name not in old:
                kind = kind_of(name, master)
                counts.setdefault(kind, [0, 0.0])
                counts[kind][0] += 1
                counts[kind][1] += area_of(master, areas)
        added[after] = counts
        resized[after] = sum(1 for name, master in new.items()
                             if name in old and old[name] != master and not is_register(master))
        removed[after] = sum(1 for name in old if name not in new)
    return cells, added, resized, removed


def hold_table(folder, cells):
    final = STAGES[-1]
    first_stage = {}
    for stage in STAGES:
        for name in cells[stage]:
            if name.startswith("hold") and name not in first_stage:
                first_stage[name] = stage
    table = {}
    for line in (folder / f"{final}.hold").read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            sys.exit(f"{folder}/{final}.hold: unparsed line: {line}")
        name, master, hold_class = fields[:3]
        if hold_class not in HOLD_CLASSES:
            sys.exit(f"{folder}/{final}.hold: unknown class {hold_class}")
        table.setdefault(hold_class, {}).setdefault(first_stage[name], 0)
        table[hold_class][first_stage[name]] += 1
    return table


def power_split(folder, leakage_ss):
    import json
    figures = json.loads((folder / "report.json").read_text())["figures"]
    path = folder / "power" / "instances.tsv"
    split = {}
    leak_tt = {}
    leak_ss = {}
    missing = set()
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            master = row["cell"]
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            total = float(row["total_w"])
            if is_macro(master):
                group = "macros (Liberty)"
            elif is_register(master):
                group = "registers"
            elif master.startswith("ICG") or re.match(KINDS[3][1], name):
                group = "clock tree and clock gates"
            else:
                group = "combinational logic and buffers"
            split[group] = split.get(group, 0.0) + total
            vt = flavour(master)
            leak_tt[vt] = leak_tt.get(vt, 0.0) + float(row["leakage_w"])
            if vt != "macro":
                if master not in leakage_ss:
                    missing.add(master)
                leak_ss[vt] = leak_ss.get(vt, 0.0) + leakage_ss.get(master, 0.0)
    if missing:
        sys.exit(f"no SS leakage for {', '.join(sorted(missing))}")
    return figures, split, leak_tt, leak_ss


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="cell lists and hold classes of one level")
    parser.add_argument("--power", type=Path, help="a sign-off run's folder, with its power check")
    parser.add_argument("--max-hold", type=int, help="most hold buffers that the routed layout may hold")
    parser.add_argument("--lib-dir", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    areas, _ = liberty_figures(args.lib_dir, "TT")
    _, leakage_ss = liberty_figures(args.lib_dir, "SS")
    cells, added, resized, removed = census(args.folder, areas)

    synthesized = sum(1 for master in cells[STAGES[0]].values() if not is_macro(master))
    final = cells[STAGES[-1]]
    final_cells = sum(1 for master in final.values() if not is_macro(master))
    final_area = sum(area_of(master, areas) for master in final.values() if not is_macro(master))
    print(f"synthesized cells      {synthesized}")
    print(f"cells after routing    {final_cells}")
    print(f"added by layout stages {final_cells - synthesized}")
    print(f"cell area um2          {final_area:.1f}")
    print()

    kinds = [kind for kind, _ in KINDS] + ["tie cells", "other"]
    stages = STAGES[1:]
    synthesis = cells[STAGES[0]]
    routed = {}
    for name, master in final.items():
        if name not in synthesis:
            kind = kind_of(name, master)
            routed.setdefault(kind, [0, 0.0])
            routed[kind][0] += 1
            routed[kind][1] += area_of(master, areas)
    lost = sum(1 for name in synthesis if name not in final)
    print(f"{'kind, added by stage':32s}" + "".join(f"{stage:>17s}" for stage in stages)
          + f"{'routed':>9s}{'um2':>9s}")
    for kind in kinds:
        counts = [added[stage].get(kind, [0, 0.0]) for stage in stages]
        count, area = routed.get(kind, [0, 0.0])
        if sum(number for number, _ in counts) or count:
            print(f"{kind:32s}" + "".join(f"{number:>17d}" for number, _ in counts) + f"{count:>9d}{area:>9.1f}")
    print(f"{'synthesized cells removed':32s}" + "".join(f"{'':>17s}" for stage in stages) + f"{-lost:>9d}")
    print(f"{'resized (not scan swap)':32s}" + "".join(f"{resized[stage]:>17d}" for stage in stages))
    print(f"{'removed':32s}" + "".join(f"{removed[stage]:>17d}" for stage in stages))
    print()

    table = hold_table(args.folder, cells)
    hold_stages = list(MARGINS)
    print(f"{'hold class':16s}" + "".join(f"{stage:>17s}" for stage in hold_stages) + f"{'total':>9s}")
    totals = [0] * len(hold_stages)
    for hold_class in HOLD_CLASSES:
        counts = [table.get(hold_class, {}).get(stage, 0) for stage in hold_stages]
        totals = [a + b for a, b in zip(totals, counts)]
        print(f"{hold_class:16s}" + "".join(f"{count:>17d}" for count in counts) + f"{sum(counts):>9d}")
    print(f"{'all':16s}" + "".join(f"{count:>17d}" for count in totals) + f"{sum(totals):>9d}")
    print()
    failed = args.max_hold is not None and sum(totals) > args.max_hold
    if args.max_hold is not None:
        verdict = "FAIL" if failed else "PASS"
        print(f"{verdict}  hold buffers {sum(totals)}, goal {args.max_hold} or fewer")
        print()

    if args.power:
        figures, split, leak_tt, leak_ss = power_split(args.power, leakage_ss)
        for figure in ["power_mw", "macro_power_mw"]:
            if figure not in figures:
                sys.exit(f"{args.power}/report.json has no {figure}")
        total = figures["power_mw"]
        macros = figures["macro_power_mw"]
        cells_mw = sum(value for group, value in split.items() if group != "macros (Liberty)") * 1e3
        if abs(cells_mw - (total - macros)) > 0.01:
            sys.exit(f"the cells' power {cells_mw:.2f} mW is not the run's {total - macros:.2f} mW less its macros")
        print(f"{'power at TT on the workload':40s}{'mW':>10s}")
        for group in ["clock tree and clock gates", "registers", "combinational logic and buffers"]:
            print(f"{group:40s}{split.get(group, 0.0) * 1e3:>10.2f}")
        print(f"{'standard cells':40s}{total - macros:>10.2f}")
        print(f"{'macros, with the added macro power':40s}{macros:>10.2f}")
        print(f"{'total':40s}{total:>10.2f}")
        print()
        print(f"{'leakage by flavour':20s}{'TT uW':>10s}{'SS uW (Liberty mean)':>22s}")
        for vt in ["LVT", "RVT", "SLVT", "macro"]:
            ss = f"{leak_ss[vt] * 1e6:>22.1f}" if vt in leak_ss else f"{'':>22s}"
            print(f"{vt:20s}{leak_tt.get(vt, 0.0) * 1e6:>10.1f}{ss}")
        print(f"{'standard cells':20s}{sum(v for k, v in leak_tt.items() if k != 'macro') * 1e6:>10.1f}"
              f"{sum(leak_ss.values()) * 1e6:>22.1f}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
