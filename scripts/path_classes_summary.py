#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUMMARY = "path class summary"
COLUMNS = ["class",
           "setup_worst_ns", "setup_failing", "setup_near", "setup_endpoints", "setup_start", "setup_end",
           "hold_worst_ns", "hold_failing", "hold_near", "hold_endpoints", "hold_start", "hold_end"]
CHECKS = ("setup", "hold")
TOTAL = re.compile(r"# (setup|hold) failing endpoints: (\d+) of (\d+) timed; the design counts (\d+)$")
NEAR = re.compile(r"# near: slack from 0 up to (\S+) ns$")


class Unparsed(Exception):
    pass


def read_run(folder):
    log = folder / "run.log"
    table = folder / "classes.tsv"
    for path in (log, table):
        if not path.is_file():
            raise Unparsed(f"{path} is missing")
    if not any(line.startswith("path classes: PASS") for line in log.read_text().splitlines()):
        raise Unparsed(f"{log} has no PASS line")

    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unparsed(f"{table} has another header")
    rows = {}
    totals = {}
    near = None
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            if match := TOTAL.match(line):
                totals[match[1]] = (int(match[2]), int(match[4]))
            elif match := NEAR.match(line):
                near = match[1]
            else:
                raise Unparsed(f"{table}:{number} is not understood")
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unparsed(f"{table}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for check in CHECKS:
                endpoints = int(row[f"{check}_endpoints"])
                for key in ("failing", "near", "endpoints"):
                    row[f"{check}_{key}"] = int(row[f"{check}_{key}"])
                worst = row[f"{check}_worst_ns"]
                row[f"{check}_worst_ns"] = None if worst == "-" and endpoints == 0 else float(worst)
        except ValueError as error:
            raise Unparsed(f"{table}:{number}: {error}") from None
        if row["class"] in rows:
            raise Unparsed(f"{table} has the class {row['class']} twice")
        rows[row["class"]] = row
    if set(totals) != set(CHECKS) or near is None:
        raise Unparsed(f"{table} lacks its totals")

    # the classes must add up to the design's own count
    for check in CHECKS:
        failing = sum(row[f"{check}_failing"] for row in rows.values())
        listed, design = totals[check]
        if failing != listed or failing != design:
            raise Unparsed(f"{table}: the classes hold {failing} {check}-failing endpoints, "
                           f"the file states {listed} and the design {design}")
    return rows, totals, near


def cell(row, check):
    worst = row[f"{check}_worst_ns"]
    if worst is None:
        return "-"
    return f"{worst:.3f} {row[f'{check}_failing']}/{row[f'{check}_near']}"


def level_tables(level, runs, near):
    classes = list(next(iter(runs.values()))[0])
    names = [f"{mode} {corner}" for mode, corner in runs]
    width = max(len(name) for name in classes + ["failing endpoints"]) + 2
    lines = []
    for check in CHECKS:
        lines.append(f"{level}, {check}: worst slack in ns, failing/near endpoints (near: 0 to {near} ns)")
        lines.append("class".ljust(width) + "".join(name.rjust(16) for name in names))
        for name in classes:
            lines.append(name.ljust(width) + "".join(cell(rows[name], check).rjust(16)
                                                     for rows, _, _ in runs.values()))
        lines.append("failing endpoints".ljust(width) + "".join(str(totals[check][1]).rjust(16)
                                                                for _, totals, _ in runs.values()))
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    lines = []
    failing = {}
    near_values = set()
    try:
        for level in arguments.levels:
            runs = {}
            for mode in arguments.modes:
                for corner in arguments.corners:
                    runs[(mode, corner)] = read_run(arguments.folder / level / f"{mode}.{corner}")
            classes = {tuple(rows) for rows, _, _ in runs.values()}
            if len(classes) != 1:
                raise Unparsed(f"the runs of {level} have different classes")
            near_values |= {near for _, _, near in runs.values()}
            if len(near_values) != 1:
                raise Unparsed("the runs count near-failing endpoints from different limits")
            lines += level_tables(level, runs, next(iter(near_values)))
            for (mode, corner), (_, totals, _) in runs.items():
                failing[f"{level} {mode} {corner}"] = (totals["setup"][1], totals["hold"][1])
    except Unparsed as error:
        print(f"{SUMMARY}: FAIL, {error}")
        return 1

    arguments.output.write_text("\n".join(lines))
    runs_failing = [name for name, counts in failing.items() if any(counts)]
    print(f"{SUMMARY}: PASS, {len(failing)} runs read, {len(runs_failing)} with failing endpoints, "
          f"table in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
