"""Fixed schedule of one filter update: issue offset and unit of every operation, checked modulo the interval."""

import argparse
import math
import re
import sys

import trk_model as model

LATENCY_BOUND = 96
ISSUE_DELAY = 2
COMMAND_FIFO_DELAY = 1
MERGE_DELAY = 2
CONFIGURATIONS = {2: 32, 3: 22}
CONTEXT_LIMIT = {2: 3, 3: 4}


def read_times(op):
    """(register, cycle relative to issue) for every register the op reads."""
    if isinstance(op, model.Read):
        return []
    if isinstance(op, (model.Write, model.ProfileRead)):
        return [(name, -1) for name in op.reads()]
    times = [(name, 0) for name in op.reads()]
    times += [(name, 2) for name in op.late_reads()]
    return times


def ready_time(op):
    return op.latency


def build_edges(ops):
    """Minimum distances between operations from data, anti and output dependences in program order."""
    edges = [[] for _ in ops]
    last_writer = {name: None for name in model.REGISTERS}
    readers = {name: [] for name in model.REGISTERS}
    for index, op in enumerate(ops):
        for name, offset in read_times(op):
            writer = last_writer[name]
            if writer is not None:
                edges[index].append((writer, ready_time(ops[writer]) - offset))
            readers[name].append((index, offset))
        for name in op.writes():
            for reader, offset in readers[name]:
                if reader != index:
                    edges[index].append((reader, offset + 1 - ready_time(op)))
            writer = last_writer[name]
            if writer is not None:
                edges[index].append((writer, ready_time(ops[writer]) - ready_time(op) + 1))
            last_writer[name] = index
            readers[name] = []
    names = [op.name for op in ops]
    for first, second in zip(["read7", "read0", "read1", "read2", "read3", "read4", "read5"],
                             ["read0", "read1", "read2", "read3", "read4", "read5", "read6"]):
        edges[names.index(second)].append((names.index(first), 1))
    edges[names.index("obs1")].append((names.index("obs0"), 1))
    # The top holds a profile commit off from an update's term 0 read to its term 6 read, so every
    # other term must be read between the two.
    for term in range(1, 6):
        edges[names.index(f"profile{term}")].append((names.index("profile0"), 1))
        edges[names.index("profile6")].append((names.index(f"profile{term}"), 1))
    return edges


def heights(ops, edges):
    height = [ready_time(op) for op in ops]
    for index in reversed(range(len(ops))):
        for predecessor, distance in edges[index]:
            height[predecessor] = max(height[predecessor], height[index] + distance)
    return height


def schedule(lanes, interval):
    ops = model.OPS
    edges = build_edges(ops)
    height = heights(ops, edges)
    table = {}
    offset = [None] * len(ops)
    lane = [None] * len(ops)
    remaining = set(range(len(ops)))
    while remaining:
        ready = [i for i in remaining if all(offset[p] is not None for p, _ in edges[i])]
        index = max(ready, key=lambda i: (height[i], -i))
        earliest = max([0] + [offset[p] + d for p, d in edges[index]])
        if ops[index].unit == "mem" and isinstance(ops[index], model.Write):
            earliest = max(earliest, 1)
        placed = False
        for cycle in range(earliest, earliest + interval):
            slot = cycle % interval
            if ops[index].unit == "lane":
                free = [k for k in range(lanes) if ("lane", k, slot) not in table]
                if free:
                    lane[index] = free[0]
                    table[("lane", free[0], slot)] = index
                    placed = True
            elif (ops[index].unit, 0, slot) not in table:
                table[(ops[index].unit, 0, slot)] = index
                lane[index] = 0
                placed = True
            if placed:
                offset[index] = cycle
                break
        if not placed:
            return None, None, "no free %s slot for %s within one interval" % (ops[index].unit, ops[index].name)
        remaining.discard(index)
    return offset, lane, None


def occupancy(offset):
    last = 0
    for op, cycle in zip(model.OPS, offset):
        if isinstance(op, (model.Write, model.Output)):
            last = max(last, cycle + 1)
        else:
            last = max(last, cycle + ready_time(op))
    return last


def check_dependences(offset):
    edges = build_edges(model.OPS)
    for index, constraints in enumerate(edges):
        for predecessor, distance in constraints:
            if offset[index] < offset[predecessor] + distance:
                return "%s too early after %s" % (model.OPS[index].name, model.OPS[predecessor].name)
    return None


def report(lanes, interval, offset, lane):
    ops = model.OPS
    multiplies = sum(1 for op in ops if op.unit == "lane")
    adds = sum(1 for op in ops if op.unit == "add")
    reads = sum(1 for op in ops if isinstance(op, model.Read))
    writes = sum(1 for op in ops if isinstance(op, model.Write))
    profile_reads = sum(1 for op in ops if op.unit == "profile")
    busy = occupancy(offset)
    contexts = math.ceil(busy / interval)
    command = offset[[op.name for op in ops].index("cmd")]
    latency = ISSUE_DELAY + 1 + command + 1 + COMMAND_FIFO_DELAY + MERGE_DELAY
    print(f"LANES = {lanes}, interval {interval} cycles")
    print(f"  multiplies {multiplies} in {lanes * interval} lane slots, adds {adds} in {interval}, "
          f"memory {reads} reads and {writes} writes in {interval}, profile reads {profile_reads}")
    print(f"  command pulse at offset {command + 1}, occupancy {busy} cycles, contexts {contexts}")
    print(f"  latency {latency} cycles (issue {ISSUE_DELAY}, filter {command + 2}, "
          f"command FIFO {COMMAND_FIFO_DELAY}, merge {MERGE_DELAY}) against {LATENCY_BOUND}")
    failures = []
    problem = check_dependences(offset)
    if problem:
        failures.append(problem)
    if latency > LATENCY_BOUND:
        failures.append("latency %d over %d" % (latency, LATENCY_BOUND))
    if contexts > CONTEXT_LIMIT[lanes]:
        failures.append("%d contexts over the %d provided" % (contexts, CONTEXT_LIMIT[lanes]))
    return failures, contexts


def print_table(offset, lane):
    for op, cycle, unit_lane in sorted(zip(model.OPS, offset, lane), key=lambda item: item[1]):
        where = "lane %d" % unit_lane if op.unit == "lane" else op.unit
        print(f"    {cycle:3d}  {op.name:8s} {where}")


def package_text(results):
    lines = []
    names = [op.name.upper() for op in model.OPS]
    for lanes, (offset, lane, contexts) in sorted(results.items()):
        lines.append(f"  localparam int OFFSET_L{lanes} [OPS] = '{{{', '.join(str(v) for v in offset)}}};")
        lines.append(f"  localparam int LANE_L{lanes} [OPS] = '{{{', '.join(str(v) for v in lane)}}};")
        lines.append(f"  localparam int STAGES_L{lanes} = {contexts};")
    return names, lines


def check_package(path, results):
    text = open(path).read()
    names, lines = package_text(results)
    failures = []
    for index, name in enumerate(names):
        match = re.search(r"localparam int OP_%s = (\d+);" % name, text)
        if not match or int(match.group(1)) != index:
            failures.append("package index of %s differs" % name)
    for line in lines:
        if line.strip() not in text:
            failures.append("package line differs: " + line.strip()[:60])
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(2, 3), help="check one configuration only")
    parser.add_argument("--interval", type=int,
                        help="force the interval, to see the check fail on a schedule that cannot fit")
    parser.add_argument("--table", action="store_true", help="print every operation's offset and unit")
    parser.add_argument("--package", action="store_true", help="print the offset and lane tables for the RTL")
    parser.add_argument("--check-package", metavar="FILE", help="compare the RTL package's tables with the schedule")
    arguments = parser.parse_args()

    failed = False
    results = {}
    for lanes, interval in sorted(CONFIGURATIONS.items()):
        if arguments.lanes and lanes != arguments.lanes:
            continue
        if arguments.interval:
            interval = arguments.interval
        offset, lane, problem = schedule(lanes, interval)
        if problem:
            print(f"LANES = {lanes}, interval {interval} cycles: FAIL, {problem}")
            failed = True
            continue
        failures, contexts = report(lanes, interval, offset, lane)
        results[lanes] = (offset, lane, contexts)
        if arguments.table:
            print_table(offset, lane)
        for failure in failures:
            print("  FAIL " + failure)
        failed = failed or bool(failures)
    print(f"  operations per update {len(model.OPS)}")
    if arguments.package:
        names, lines = package_text(results)
        for index, name in enumerate(names):
            print(f"  localparam int OP_{name} = {index};")
        print("\n".join(lines))
    if arguments.check_package:
        failures = check_package(arguments.check_package, results)
        for failure in failures:
            print("FAIL " + failure)
        failed = failed or bool(failures)
    print("schedule FAIL" if failed else "schedule PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
