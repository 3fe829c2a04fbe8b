#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# POINT KINDS
# Verilator's line coverage gives one point per process body ("block"), one per arm of an if,
# else if or else, one per case item and one per arm of a ?: operator. An if without an else
# gets a point for the arm that is not written, with no lines of its own.
BRANCH_KINDS = {"if", "elsif", "else", "case", "cond_then", "cond_else"}
LINE_KINDS = {"block"}

# EXCLUSIONS
# Each entry must match at least one point, and every excluded point is listed in the report.
# An entry names either a function, whose whole body is taken, or the text of one line.
CONSTANT = "constant function, evaluated only at elaboration to fill a localparam table"

EXCLUDE = [
    {"file": "rtl/port/port_crc32.sv", "function": "advance", "reason": CONSTANT},
    {"file": "rtl/port/port_crc32.sv", "function": "word_masks", "reason": CONSTANT},
    {"file": "rtl/port/port_crc32.sv", "function": "state_masks", "reason": CONSTANT},
    {"file": "rtl/port/port_secded.sv", "function": "ones", "reason": CONSTANT},
    {"file": "rtl/port/port_secded.sv", "function": "columns", "reason": CONSTANT},
    {"file": "rtl/port/port_secded.sv", "function": "rows", "reason": CONSTANT},
    {"file": "rtl/top/rau_hp_secded.sv", "function": "make_columns", "reason": CONSTANT},
    # The arm not taken is the one in which a third descriptor arrives while two wait. The
    # release engine asserts that no queue ever overflows, so a run that reached it would fail.
    {"file": "rtl/top/rau_rel_queue.sv", "text": "end else if (!overflow) begin", "kinds": ["else"],
     "reason": "queue overflow, forbidden by an assertion in rau_release"},
]


class CoverageError(Exception):
    pass


def parse_key(text):
    fields = {}
    for item in text.split("\x01"):
        if not item:
            continue
        if "\x02" not in item:
            raise CoverageError(f"field without a value: {item!r}")
        name, value = item.split("\x02", 1)
        fields[name] = value
    return fields


def line_numbers(spec):
    numbers = set()
    for part in spec.split(","):
        if not part:
            continue
        if "-" in part:
            first, last = part.split("-")
            numbers.update(range(int(first), int(last) + 1))
        else:
            numbers.add(int(part))
    return numbers


def read_points(paths, root):
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    points = {}
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CoverageError(f"{path}: missing or empty")
        with open(path, encoding="utf-8", errors="strict") as handle:
            header = handle.readline().rstrip("\n")
            if not header.startswith("# SystemC::Coverage-"):
                raise CoverageError(f"{path}: not a Verilator coverage file")
            for number, line in enumerate(handle, start=2):
                line = line.rstrip("\n")
                match = pattern.match(line)
                if not match:
                    raise CoverageError(f"{path}:{number}: unparsed line")
                fields = parse_key(match.group(1))
                for name in ("f", "l", "n", "o"):
                    if name not in fields:
                        raise CoverageError(f"{path}:{number}: no '{name}' field")
                source = os.path.normpath(fields["f"])
                if not source.startswith(root + os.sep):
                    continue
                kind = fields["o"]
                if kind not in BRANCH_KINDS and kind not in LINE_KINDS:
                    raise CoverageError(f"{path}:{number}: unknown point kind '{kind}'")
                # Instances and runs add up, so a module counts once.
                key = (source, int(fields["l"]), int(fields["n"]), kind)
                entry = points.setdefault(key, {"count": 0, "lines": set()})
                entry["count"] += int(match.group(2))
                entry["lines"] |= line_numbers(fields.get("S", ""))
    return points


def source_text(cache, path, number):
    if path not in cache:
        with open(path, encoding="utf-8") as handle:
            cache[path] = handle.read().split("\n")
    lines = cache[path]
    return lines[number - 1].strip() if 0 < number <= len(lines) else ""


def function_lines(cache, path, name):
    source_text(cache, path, 1)
    first = None
    for number, text in enumerate(cache[path], start=1):
        if first is None and re.search(rf"\bfunction\b.*\b{name}\s*\(", text):
            first = number
        elif first is not None and re.search(r"\bendfunction\b", text):
            return range(first, number + 1)
    raise CoverageError(f"{path}: no function {name}")


def apply_exclusions(points, cache):
    excluded = {}
    for rule in EXCLUDE:
        matched = 0
        span = function_lines(cache, rule["file"], rule["function"]) if "function" in rule else None
        for key in points:
            path, number, _, kind = key
            if path != rule["file"]:
                continue
            if rule.get("kinds") and kind not in rule["kinds"]:
                continue
            if span is not None and number not in span:
                continue
            if span is None and rule["text"] not in source_text(cache, path, number):
                continue
            excluded[key] = rule
            matched += 1
        if matched == 0:
            raise CoverageError(f"exclusion matches nothing: {rule['file']} {rule.get('function', rule.get('text'))}")
    return excluded


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", nargs="+")
    parser.add_argument("--root", default="rtl")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--report")
    parser.add_argument("--uncovered")
    args = parser.parse_args()

    root = os.path.normpath(args.root)
    cache = {}
    try:
        points = read_points(args.data, root)
        if not points:
            raise CoverageError(f"no coverage points under {root}/")
        excluded = apply_exclusions(points, cache)
    except (CoverageError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"coverage: FAIL, cannot judge: {error}")
        return 2

    # LINES AND BRANCHES PER FILE
    # A line is one that some point names in its S field, and it is reached when any such point is.
    files = sorted(glob.glob(os.path.join(root, "**", "*.sv"), recursive=True))
    files = sorted({os.path.normpath(path) for path in files} | {key[0] for key in points})
    table = {path: {"lines": {}, "branch_hit": 0, "branch_total": 0} for path in files}
    for key, entry in points.items():
        path, _, _, kind = key
        if key in excluded:
            continue
        row = table[path]
        for number in entry["lines"]:
            row["lines"][number] = row["lines"].get(number, False) or entry["count"] > 0
        if kind in BRANCH_KINDS:
            row["branch_total"] += 1
            row["branch_hit"] += entry["count"] > 0

    report = []
    report.append(f"{'file':36} {'lines':>15} {'branches':>15}")
    totals = [0, 0, 0, 0]
    for path in files:
        row = table[path]
        line_total = len(row["lines"])
        line_hit = sum(row["lines"].values())
        if line_total == 0 and row["branch_total"] == 0:
            report.append(f"{path:36} {'no points':>15}")
            continue
        totals[0] += line_hit
        totals[1] += line_total
        totals[2] += row["branch_hit"]
        totals[3] += row["branch_total"]
        report.append(f"{path:36} {line_hit:5}/{line_total:<5} {percent(line_hit, line_total):5.1f}%"
                      f" {row['branch_hit']:5}/{row['branch_total']:<5} {percent(row['branch_hit'], row['branch_total']):5.1f}%")
    if totals[1] == 0 or totals[3] == 0:
        print(f"coverage: FAIL, cannot judge: no lines or no branches left under {root}/")
        return 2
    line_percent = percent(totals[0], totals[1])
    branch_percent = percent(totals[2], totals[3])
    report.append(f"{'total':36} {totals[0]:5}/{totals[1]:<5} {line_percent:5.1f}%"
                  f" {totals[2]:5}/{totals[3]:<5} {branch_percent:5.1f}%")

    # An excluded point that a run reaches proves its reason wrong.
    wrong = sorted(key for key in excluded if points[key]["count"])
    if excluded:
        report.append("")
        report.append("excluded points")
        for rule in EXCLUDE:
            keys = [key for key in excluded if excluded[key] is rule]
            name = rule.get("function", rule.get("text"))
            noun = "point" if len(keys) == 1 else "points"
            report.append(f"  {rule['file']} {name}: {len(keys)} {noun}, {rule['reason']}")
    for key in wrong:
        report.append(f"coverage: FAIL excluded point reached at {key[0]}:{key[1]}:{key[2]} {key[3]}")

    uncovered = []
    for key in sorted(points):
        if key in excluded or points[key]["count"]:
            continue
        path, number, column, kind = key
        uncovered.append(f"{path}:{number}:{column} {kind:9} {source_text(cache, path, number)}")

    verdicts = []
    for name, value in (("line", line_percent), ("branch", branch_percent)):
        verdict = "PASS" if value >= args.bar else "FAIL"
        verdicts.append(verdict)
        report.append(f"coverage: {verdict} {name} coverage {value:.1f}% against {args.bar:g}%")

    print("\n".join(report))
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write("\n".join(report) + "\n")
    if args.uncovered:
        with open(args.uncovered, "w", encoding="utf-8") as handle:
            handle.write("\n".join(uncovered) + "\n")
        print(f"coverage: {len(uncovered)} points not reached, listed in {args.uncovered}")
    return 0 if all(verdict == "PASS" for verdict in verdicts) and not wrong else 1


if __name__ == "__main__":
    sys.exit(main())
