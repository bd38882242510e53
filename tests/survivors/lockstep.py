#!/usr/bin/env python3

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SUMMARY = "lockstep"
SUFFIX = "_mutant"
USAGE = """usage:
  lockstep.py runs DESIGN                       run names of the bench, one for each plusargs entry
  lockstep.py period DESIGN                     period of the first clock in ns
  lockstep.py copy DESIGN PATCH FOLDER          patched copy of the partition, its modules renamed
  lockstep.py verdict ROLE PATCH FOLDER RUN...  one line for all runs of one mutation"""


def load(design):
    with open(design) as handle:
        return json.load(handle)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def runs(design):
    print(" ".join(run_name(plusargs) for plusargs in load(design)["bench"]["plusargs"]))


def period(design):
    print(load(design)["clocks"][0]["period_ns"])


def description(patch):
    return Path(patch).read_text().splitlines()[0].strip()


def copy(design, patch, folder):
    folder = Path(folder)
    shutil.rmtree(folder, ignore_errors=True)

    # packages stay shared with the original
    sources = [Path(name) for name in load(design)["files"] if not name.endswith("_pkg.sv")]
    for source in sources:
        (folder / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, folder / source)

    # the patches name rtl/FILE: apply them in the folder that holds the sources' rtl/
    roots = {source.parents[1] for source in sources if source.parent.name == "rtl"}
    if len(roots) != 1:
        sys.exit(f"{SUMMARY}: {design} lists RTL in {len(roots)} folders, not one")
    root = folder / roots.pop()
    result = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--silent", "-p1",
                             "-d", str(root), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{SUMMARY}: {patch} does not apply to the partition's RTL\n{result.stdout}{result.stderr}")

    # every module of the copy gets the suffix, so that both hierarchies elaborate side by side
    modules = set()
    for source in sources:
        modules.update(re.findall(r"^\s*module\s+(\w+)", (folder / source).read_text(), re.MULTILINE))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    for source in sources:
        path = folder / source
        path.write_text(pattern.sub(lambda match: match.group(1) + SUFFIX, path.read_text()))

    (folder / "mutant.f").write_text("".join(f"{(folder / source).absolute()}\n" for source in sources))


def verdict(role, patch, folder, names):
    name = Path(patch).stem
    head = f"{role} {name}, {description(patch)}"
    failures = []
    partitions = []
    edges = 0
    activations = 0

    for run in names:
        log = Path(folder) / f"{run}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        lines = text.splitlines()
        status = lines[-1] if lines and lines[-1].startswith("exit ") else "exit unknown"
        fail = [line for line in lines if line.startswith(f"{SUMMARY}: FAIL")]
        passed = [line for line in lines if line.startswith(f"{SUMMARY}: PASS")]

        # a difference must stop the run with an error, and a pass needs the whole bench run
        match = None
        if passed and not fail and status == "exit 0" and "BENCH PASS" in lines:
            match = re.search(r"(\d+) partitions, (\d+) rising edges, .* acted (\d+) times", passed[0])

        if fail and status != "exit 0":
            failures.append((run, fail[0][len(f"{SUMMARY}: FAIL, "):]))
        elif match:
            partitions.append(int(match.group(1)))
            edges += int(match.group(2))
            activations += int(match.group(3))
        else:
            print(f"{SUMMARY}: {head}: run {run} ended without a verdict ({status}, log {log})")
            return 1

    if failures:
        run, detail = failures[0]
        print(f"{SUMMARY}: FAIL, {head}: outputs differ in {len(failures)} of {len(names)} runs, "
              f"first in {run}: {detail}")
        return 1

    if role == "survivor" and activations == 0:
        print(f"{SUMMARY}: {head}: the change never acted in {len(names)} runs, so they show nothing")
        return 1

    print(f"{SUMMARY}: PASS, {head}: no output of {min(partitions)} partitions differs in {len(names)} runs "
          f"({edges} rising edges), the change acted {activations} times")
    return 0


def main(arguments):
    command = arguments[0] if arguments else ""
    if command == "runs" and len(arguments) == 2:
        runs(arguments[1])
    elif command == "period" and len(arguments) == 2:
        period(arguments[1])
    elif command == "copy" and len(arguments) == 4:
        copy(*arguments[1:])
    elif command == "verdict" and len(arguments) >= 5:
        return verdict(arguments[1], arguments[2], arguments[3], arguments[4:])
    else:
        sys.exit(USAGE)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
