#!/usr/bin/env python3
"""Reset and sideband runs over a range of clk_sb periods.

Usage: sb_period_sweep.py --plain BINARY --late BINARY --core-ns NS --limit-ns NS
                          --periods FIRST:LAST:STEP --tests T,T --seeds S,S --jobs N --logs DIR

The locked testbench fixes clk_sb at 5.0 ns, so a clk_sb period P is stood
for by a clk_core period of CORE_NS * 5.0 / P; in a simulation without
delays only the ratio of the clocks counts. Each test runs once with the RTL
synchronizer and once for each seed with the late synchronizer model.

The table gives, for each period, the runs that passed and the first ERROR
line of each failed run, with its numbers masked, counted by kind. A
characterization, not a pass or fail: the exit status is 0 when every run
ended with BENCH PASS or BENCH FAIL, and 1 when a run ended any other way
(a crash or a time-out), since then its result is unknown.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess


def run(binary, args, log):
    with open(log, "w") as out:
        try:
            subprocess.run([binary] + args, stdout=out, stderr=subprocess.STDOUT, timeout=600, check=False)
        except subprocess.TimeoutExpired:
            return "unknown", "time-out after 600 s"
    lines = [line.rstrip("\n") for line in open(log) if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    errors = [line for line in lines if line.startswith(("ERROR", "MISMATCH"))]
    if last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
        return "pass", ""
    if any("BENCH FAIL" in line for line in lines):
        return "fail", re.sub(r"\d+", "N", errors[0]) if errors else "BENCH FAIL without an ERROR line"
    return "unknown", f"ended with '{last}'"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plain", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--core-ns", type=float, required=True)
    parser.add_argument("--limit-ns", type=float, required=True)
    parser.add_argument("--periods", required=True)
    parser.add_argument("--tests", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", required=True)
    options = parser.parse_args()

    first, last, step = (float(value) for value in options.periods.split(":"))
    periods = []
    period = first
    while period <= last + 1e-9:
        periods.append(round(period, 3))
        period += step
    tests = options.tests.split(",")
    seeds = options.seeds.split(",")
    os.makedirs(options.logs, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for period in periods:
            core = f"{options.core_ns * 5.0 / period:.5f}"
            for test in tests:
                runs = [("plain", options.plain, [f"+test={test}"])]
                runs += [(f"late{seed}", options.late, [f"+test={test}", f"+seed={seed}", "+sync_late"])
                         for seed in seeds]
                for name, binary, args in runs:
                    log = os.path.join(options.logs, f"{period:.3f}_{test}_{name}.log")
                    jobs[(period, test, name)] = pool.submit(run, binary, args + [f"+period_ns={core}"], log)

    unknown = 0
    print(f"clk_sb period (ns)  clk_core period (ns)  passed  failed runs by first ERROR "
          f"(limit {options.limit_ns} ns; tests {', '.join(tests)}; plain and late seeds {', '.join(seeds)})")
    for period in periods:
        results = [(key, job.result()) for key, job in jobs.items() if key[0] == period]
        passed = sum(1 for _, (status, _) in results if status == "pass")
        kinds = collections.Counter(f"{key[1]}: {reason}" for key, (status, reason) in results if status != "pass")
        unknown += sum(1 for _, (status, _) in results if status == "unknown")
        mark = "*" if period > options.limit_ns + 1e-9 else " "
        print(f"{period:6.2f}{mark}            {options.core_ns * 5.0 / period:8.5f}          "
              f"{passed:3d}/{len(results):<3d} {'; '.join(f'{count} x {kind}' for kind, count in sorted(kinds.items()))}")
    print("* beyond the limit")
    if unknown:
        print(f"sb_period_sweep: {unknown} runs ended without a verdict")
        return 1
    print("sb_period_sweep: every run ended with a verdict")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
