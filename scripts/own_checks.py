#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK = re.compile(
    r"CLOCK (\S+) (core|lane\d?) (high|low) (slow|fast) sinks (\d+) "
    r"insertion (-?[\d.]+) (-?[\d.]+) skew (-?[\d.]+) limit (\d+) (\d+) (PASS|MISS)$")
TIMING = re.compile(
    r"TIMING (\S+) (flat|hier) (high|low|shift) (slow|fast) (setup|hold) (\S+) "
    r"wns (-?[\d.]+) tns (-?[\d.]+) failing (\d+)$")
SINKS = re.compile(r"SINKS (\S+) (high|low) (slow|fast) other (\d+) unclocked (\d+) (PASS|MISS)$")
SLVT = re.compile(
    r"SLVT (\S+) cells (\d+) rvt (\d+) lvt (\d+) slvt (\d+) share ([\d.]+) limit (\d+) (PASS|MISS)$")
DETAIL = re.compile(r"  \S")

CORE_CLOCK = {"high": "cclk_a", "low": "cclk_b", "shift": "tclk"}
PARTITIONS = 8
SLVT_LIMIT = 32.0


class Reports:
    def __init__(self, paths, *patterns):
        self.problems = []
        self.matches = {}
        for path in paths:
            try:
                with open(path) as handle:
                    lines = handle.read().splitlines()
            except OSError as error:
                self.problems.append(f"{path}: cannot be read ({error.strerror})")
                continue
            found = []
            for number, line in enumerate(lines, 1):
                for pattern in patterns:
                    match = pattern.match(line)
                    if match:
                        found.append((pattern, match.groups()))
                        break
                else:
                    if not DETAIL.match(line):
                        self.problems.append(f"{path}:{number}: unparsed line: {line}")
            if not found:
                self.problems.append(f"{path}: no figures")
            self.matches[path] = found

    def rows(self, pattern):
        return [row for found in self.matches.values() for kind, row in found if kind is pattern]

    def rows_of(self, path, pattern):
        return [row for kind, row in self.matches[path] if kind is pattern]


def clock(paths):
    reports = Reports(paths, CLOCK, SINKS)
    misses = []
    for path in reports.matches:
        found = reports.rows_of(path, CLOCK)
        if not found:
            continue
        level = found[0][0]
        clocks = {row[1] for row in found}
        wanted = {"core", "lane"} if level == "rau_port" else {"core"} | {f"lane{p}" for p in range(PARTITIONS)}
        if clocks != wanted:
            reports.problems.append(f"{path}: clocks {sorted(clocks)}, expected {sorted(wanted)}")
        if len(reports.rows_of(path, SINKS)) != 1:
            reports.problems.append(f"{path}: no count of the clock pins off the measured trees")
    print(f"{'level':9} {'clock':6} {'mode':5} {'corner':6} {'sinks':>6} "
          f"{'min ps':>8} {'max ps':>8} {'skew ps':>8} {'limits':>9}  verdict")
    for row in reports.rows(CLOCK):
        level, name, mode, corner, sinks, low, high, skew, insertion_limit, skew_limit, verdict = row
        print(f"{level:9} {name:6} {mode:5} {corner:6} {sinks:>6} {float(low):8.1f} {float(high):8.1f} "
              f"{float(skew):8.1f} {insertion_limit:>4}/{skew_limit:<4}  {verdict}")
        if verdict != "PASS":
            misses.append(f"{level} {name} {mode} {corner}: insertion {high} ps (limit {insertion_limit}), "
                          f"skew {skew} ps (limit {skew_limit})")
    for row in reports.rows(SINKS):
        level, mode, corner, others, unclocked, verdict = row
        print(f"{level:9} clock pins off the measured trees in {mode} at {corner}: {others} on other clocks, "
              f"{unclocked} on none  {verdict}")
        if verdict != "PASS":
            misses.append(f"{level} {mode} {corner}: {unclocked} register or macro clock pins reached by no clock")
    return finish("clock tree", reports.problems, misses)


def timing(paths):
    reports = Reports(paths, TIMING)
    table = {}
    for path in reports.matches:
        found = reports.rows_of(path, TIMING)
        if not found:
            continue
        level, view, mode, corner = found[0][:4]
        for check in ("setup", "hold"):
            clocks = {row[5] for row in found if row[4] == check}
            core = "cclk" if level == "rau_port" and mode != "shift" else CORE_CLOCK[mode]
            if core not in clocks:
                reports.problems.append(f"{path}: no {check} figure for {core}")
        for row in found:
            level, view, mode, corner, check, name, wns, tns, failing = row
            table.setdefault((level, mode, corner, check, name), {})[view] = (float(wns), float(tns), int(failing))
    misses = []
    print(f"{'level':9} {'mode':5} {'corner':6} {'check':5} {'clock':7} {'flat WNS':>9} {'flat TNS':>11} "
          f"{'fail':>5} {'hier WNS':>9} {'hier TNS':>11} {'delta':>7}  verdict")
    for key in sorted(table):
        level, mode, corner, check, name = key
        views = table[key]
        if "flat" not in views:
            reports.problems.append(f"{level} {mode} {corner} {check} {name}: hierarchical figure with no flat one")
            continue
        wns, tns, failing = views["flat"]
        hier = views.get("hier")
        hier_text = f"{hier[0]:9.1f} {hier[1]:11.1f} {wns - hier[0]:7.1f}" if hier else f"{'':9} {'':11} {'':7}"
        verdict = "PASS" if wns >= 0.0 else "MISS"
        print(f"{level:9} {mode:5} {corner:6} {check:5} {name:7} {wns:9.1f} {tns:11.1f} {failing:5d} {hier_text}  {verdict}")
        if verdict != "PASS":
            misses.append(f"{level} {mode} {corner} {check} {name}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                          f"{failing} endpoints")
    return finish("flat timing", reports.problems, misses)


def slvt(paths):
    reports = Reports(paths, SLVT)
    levels = {row[0]: row for row in reports.rows(SLVT)}
    misses = []
    print(f"{'level':9} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>7}  verdict")
    for level, row in sorted(levels.items()):
        _, cells, rvt, lvt, slvt_cells, share, _, verdict = row
        print(f"{level:9} {cells:>8} {rvt:>8} {lvt:>8} {slvt_cells:>8} {float(share):6.1f}%  {verdict}")
        if verdict != "PASS":
            misses.append(f"{level}: {share}% of {cells} cells")
    if {"rau_top", "rau_port"} <= levels.keys():
        top, port = levels["rau_top"], levels["rau_port"]
        cells = int(top[1]) + PARTITIONS * int(port[1])
        slvt_cells = int(top[4]) + PARTITIONS * int(port[4])
        share = 100.0 * slvt_cells / cells
        verdict = "PASS" if share <= SLVT_LIMIT else "MISS"
        print(f"{'unit':9} {cells:>8} {'':>8} {'':>8} {slvt_cells:>8} {share:6.1f}%  {verdict}")
        if verdict != "PASS":
            misses.append(f"unit: {share:.1f}% of {cells} cells")
    return finish("SLVT share", reports.problems, misses)


def finish(name, problems, misses):
    for problem in problems:
        print(f"{name} CHECK ERROR: {problem}")
    for miss in misses:
        print(f"{name} CHECK MISS: {miss}")
    if problems or misses:
        print(f"{name.upper()} CHECK FAIL")
        return 1
    print(f"{name.upper()} CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["clock", "timing", "slvt"])
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    return {"clock": clock, "timing": timing, "slvt": slvt}[arguments.kind](arguments.reports)


if __name__ == "__main__":
    sys.exit(main())
