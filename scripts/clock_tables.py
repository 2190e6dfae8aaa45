#!/usr/bin/env python3
# Cloquet-MQE clock figures for the clocking guide

import argparse
import re
import sys

GROUP_TITLE = re.compile(r"^core_clk insertion by slice and SRAM group at (\w+) in (\w+) mode, from the core_clk port$")
BUDGET_TITLE = re.compile(r"^clock latency budget at (\w+) against the measured values$")
WINDOW_TITLE = re.compile(r"^(core_clk|ring_clk) window at (\w+) in (\w+) mode, each slice's flops against the other flops, midway arrivals$")
WINDOW_LINE = re.compile(r"^slice window: a register of the other level is clocked from (\S+) ps before to (\S+) ps after the slice's register mean$")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class ReportError(Exception):
    pass


def say(message):
    print(f"clock_tables: {message}", flush=True)


# Read one table of a check report
# The first column is left-aligned and every other one right-aligned under its heading,
# two spaces apart, so each heading's end marks its column's end. A cell may be empty.
def read_table(lines, start, name):
    if start + 2 >= len(lines) or not re.match(r"^\s+-+$", lines[start + 2]):
        raise ReportError(f"{name}: no table after line {start + 1}")
    header = lines[start + 1]
    headings = list(re.finditer(r"\S+(?: \S+)*", header))
    if len(headings) < 2:
        raise ReportError(f"{name}: cannot read the heading on line {start + 2}")
    ends = [heading.end() for heading in headings]
    rows = []
    for number, line in enumerate(lines[start + 3:], start + 4):
        following = lines[number] if number < len(lines) else ""
        if not line.startswith("  ") or not line.strip() or re.match(r"^\s+-+$", following):
            break
        if len(line) > ends[-1]:
            raise ReportError(f"{name}: line {number} runs past its table")
        first = re.split(r"\s{2,}", line[2:ends[1]].strip())
        if len(first) > 2:
            raise ReportError(f"{name}: cannot read line {number}")
        cells = [first[0], first[1] if len(first) == 2 else ""]
        for index in range(2, len(ends)):
            cells.append(line[ends[index - 1]:ends[index]].strip())
        rows.append(cells)
    if not rows:
        raise ReportError(f"{name}: empty table after line {start + 1}")
    return [heading.group(0) for heading in headings], rows


def read_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    found = {"windows": {}}
    for index, line in enumerate(lines):
        group = GROUP_TITLE.match(line)
        budget = BUDGET_TITLE.match(line)
        window = WINDOW_TITLE.match(line)
        limits = WINDOW_LINE.match(line)
        if group:
            found["groups"] = (group.group(1), group.group(2), read_table(lines, index, path))
        elif budget:
            found["budget"] = read_table(lines, index, path)
        elif window:
            found["windows"][window.group(1)] = read_table(lines, index, path)
        elif limits:
            found["window"] = (limits.group(1), limits.group(2))
    if "groups" not in found:
        raise ReportError(f"{path}: no table of slice and SRAM groups")
    if "window" not in found or sorted(found["windows"]) != ["core_clk", "ring_clk"]:
        raise ReportError(f"{path}: no window or no window table of each clock")
    ends = [line for line in lines if line == "PASS" or re.match(r"^FAIL: \d+ miss(es)?$", line)]
    if len(ends) != 1:
        raise ReportError(f"{path}: no closing line, the run did not finish")
    return found


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock tables for doc/clocking.rst from make check-clock reports")
    parser.add_argument("reports", nargs="+", help="clock report files, the judged run (func at slow) first")
    parser.add_argument("--run", required=True, help="the commit and run the reports come from")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        reports = [(path, read_report(path)) for path in arguments.reports]
    except (OSError, ReportError) as error:
        print(f"clock_tables: {error}", file=sys.stderr)
        return 1
    if "budget" not in reports[0][1]:
        print(f"clock_tables: {reports[0][0]} has no budget table, so it is not the judged run", file=sys.stderr)
        return 1

    lines = [f".. Written by scripts/clock_tables.py from the reports of make check-clock ({arguments.run}).",
             ".. Edit the generator or run it again, not this file.", "",
             "Clock figures", "=============", "",
             f"Late arrivals in ps from the engine's ``core_clk`` pin, from {arguments.run}.", ""]

    # Write the budget of the judged run
    corner = reports[0][1]["groups"][0]
    rows = reports[0][1]["budget"][1]
    title = f"Budget at {CORNERS.get(corner, corner)}, functional mode"
    lines += [title, "-" * len(title), ""]
    lines += rst_table(["segment", "target", "measured", "result"], [row[:4] for row in rows]) + [""]

    # Write every run's window between the levels
    early, late = reports[0][1]["window"]
    title = "Window between the levels"
    lines += [title, "-" * len(title), "",
              f"The top's flops, and on ``ring_clk`` the other slices' flops as well, must be clocked from {early} ps "
              f"before to {late} ps after the mean of each slice's own flops. Arrivals are taken midway between early "
              f"and late, in ps.", ""]
    rows = []
    for path, report in reports:
        corner, mode = report["groups"][:2]
        run = f"{CORNERS.get(corner, corner)}, {'functional' if mode == 'func' else mode}"
        if report["window"] != (early, late):
            print(f"clock_tables: {path} has another window than {reports[0][0]}", file=sys.stderr)
            return 1
        for clock in ("core_clk", "ring_clk"):
            rows += [[run, clock] + row for row in report["windows"][clock][1]]
    lines += rst_table(["run", "clock", "instance", "flops", "mean ps", "other flops", "earliest ps", "latest ps",
                        "early margin ps", "late margin ps", "result"], rows) + [""]

    # Write each run's slice and SRAM groups
    for path, report in reports:
        corner, mode, (_, rows) = report["groups"]
        title = f"Insertion at {CORNERS.get(corner, corner)}, {'functional' if mode == 'func' else mode} mode"
        lines += [title, "-" * len(title), ""]
        lines += rst_table(["group", "clock pin ps", "sinks", "least ps", "most ps", "skew ps"], rows) + [""]
        say(f"{path}: {len(rows)} groups at {corner} in {mode} mode")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
