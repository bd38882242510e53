#!/usr/bin/env python3
"""Sequential equivalence of two releases of trk_part by induction with invariants."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

SUMMARY = "sequential equivalence"


# set once both releases differ from reset, which ends the other engines
difference_found = threading.Event()


def run(command, log_path, timeout, env=None):
    """Run a command into its log; return (exit status, seconds), status None on timeout or stop."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env)
        while True:
            try:
                status = process.wait(timeout=1)
                break
            except subprocess.TimeoutExpired:
                if time.monotonic() - start > timeout or difference_found.is_set():
                    process.kill()
                    process.wait()
                    status = None
                    break
    return status, time.monotonic() - start


def stopped_or_timeout(status):
    if status is None:
        return "stopped after a difference from reset" if difference_found.is_set() else "timeout"
    return "no answer"


def yosys_failure(status):
    return stopped_or_timeout(status) if status is None else f"yosys exit {status}"


def remark(detail):
    return f", {detail}" if detail else ""


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return ""


def yosys_env(args, out_dir):
    env = dict(os.environ)
    env.update({
        "TMPDIR": "/tmp",
        "SEQ_MACRO_MODEL": args.macro_model,
        "SEQ_GATE_MODEL": args.gate_model,
        "SEQ_ENV": args.env,
        "SEQ_INVARIANTS": " ".join(os.path.abspath(path) for path in args.invariants),
        "SEQ_RESET_CYCLES": str(args.reset_cycles),
        "SEQ_REFERENCE_FILES": " ".join(args.reference),
        "SEQ_REVISED_FILES": " ".join(args.revised),
        "SEQ_STEP_TIMEOUT": str(args.timeout),
        "SEQ_OUT": out_dir,
    })
    return env


def design_files(design):
    with open(design) as handle:
        return [os.path.abspath(path) for path in json.load(handle)["files"]]


def prove_invariants(args):
    """Each invariant of the revised release by PDR from reset."""
    out_dir = os.path.join(args.out, "invariants")
    os.makedirs(out_dir, exist_ok=True)
    script = os.path.join(args.scripts, "seq_equivalence_invariants.tcl")
    status, seconds = run(["yosys", "-c", script], os.path.join(out_dir, "yosys.log"), args.timeout,
                          yosys_env(args, out_dir))
    if status != 0:
        return [("invariant model", "error", yosys_failure(status), seconds)]
    try:
        with open(os.path.join(out_dir, "invariants.ywmap")) as handle:
            names = [entry[0].lstrip("\\") for entry in json.load(handle)["asserts"]]
    except (OSError, ValueError, KeyError, IndexError):
        return [("invariant model", "error", "no property map", seconds)]

    # An invariant that is bound into several instances is proved for all of
    # them in one run, because PDR finds some of them only together.
    groups = {}
    for index, name in enumerate(names):
        groups.setdefault(name.rsplit(".", 1)[-1], []).append(index)

    def pdr(label, indices):
        members = [names[index] for index in indices]
        if indices != list(range(indices[0], indices[0] + len(indices))):
            return [(name, "error", "instances not adjacent in the model", 0) for name in members]
        log_path = os.path.join(out_dir, f"pdr_{label}.log")
        command = (f"read_aiger {out_dir}/invariants.aig; cone -O {indices[0]} -R {len(indices)}; orpos; strash; "
                   f"scleanup; pdr -T {args.timeout}")
        status, seconds = run(["yosys-abc", "-c", command], log_path, args.timeout + 60)
        text = read(log_path)
        if status == 0 and "Property proved." in text:
            return [(name, "proved", "", seconds) for name in members]
        if status == 0 and re.search(r"was asserted in frame \d+", text):
            frame = re.search(r"asserted in frame \d+", text).group(0)
            return [(name, "failed", frame, seconds) for name in members]
        return [(name, "error", stopped_or_timeout(status), seconds) for name in members]

    return [entry for label, indices in groups.items() for entry in pdr(label, indices)]


def check_step(args):
    """The step with shared register values, under the revised release's invariants."""
    out_dir = os.path.join(args.out, "step")
    os.makedirs(out_dir, exist_ok=True)
    script = os.path.join(args.scripts, "seq_equivalence_step.tcl")
    status, seconds = run(["yosys", "-c", script], os.path.join(out_dir, "yosys.log"), 2 * args.timeout + 300,
                          yosys_env(args, out_dir))
    result = {"seconds": seconds, "unpaired": [], "closed_gate": False}
    for line in read(os.path.join(out_dir, "unpaired.txt")).splitlines():
        result["unpaired"].append(" ".join(line.split()[:2]))
    proof = read(os.path.join(out_dir, "step_proof.log"))
    result["closed_gate"] = "SAT solving finished - model found" in read(os.path.join(out_dir, "step_closed_gate.log"))
    if status != 0:
        result["outcome"] = "error"
        result["detail"] = yosys_failure(status)
    elif "SAT proof finished - no model found: SUCCESS!" in proof:
        result["outcome"] = "proved"
    elif "SAT proof finished - model found: FAIL!" in proof:
        result["outcome"] = "failed"
    else:
        result["outcome"] = "error"
        result["detail"] = "timeout" if "TIMEOUT" in proof else stopped_or_timeout(status)
    return result


def check_base(args):
    """Both releases from reset with shared initial values, bounded."""
    out_dir = os.path.join(args.out, "base")
    os.makedirs(out_dir, exist_ok=True)
    script = os.path.join(args.scripts, "seq_equivalence_base.tcl")
    status, seconds = run(["yosys", "-c", script], os.path.join(out_dir, "yosys.log"), args.timeout,
                          yosys_env(args, out_dir))
    if status != 0:
        return {"outcome": "error", "detail": yosys_failure(status), "seconds": seconds}
    log_path = os.path.join(out_dir, "bmc.log")
    command = f"read_aiger {out_dir}/base_miter.aig; strash; dc2; bmc3 -F {args.bmc_frames} -T {args.timeout} -v"
    status, bmc_seconds = run(["yosys-abc", "-c", command], log_path, args.timeout + 60)
    text = read(log_path)
    result = {"seconds": seconds + bmc_seconds}
    asserted = re.search(r"was asserted in frame (\d+)", text)
    clean = re.search(r"No output asserted in (\d+) frames", text)
    if status == 0 and asserted:
        result.update(outcome="failed", frame=int(asserted.group(1)))
        difference_found.set()
    elif status == 0 and clean and int(clean.group(1)) >= args.bmc_frames:
        result["outcome"] = "proved"
    else:
        result.update(outcome="error", detail="timeout" if status is None else "bound not reached")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="design file of release 1.4")
    parser.add_argument("--revised", required=True, help="design file of release 1.6")
    parser.add_argument("--substitute", nargs="*", default=[], metavar="FILE=COPY",
                        help="a copy that stands in for one RTL file of release 1.6")
    parser.add_argument("--env", required=True, help="environment wrapper")
    parser.add_argument("--invariants", nargs="+", required=True, help="checkers bound into the revised release")
    parser.add_argument("--gate-model", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--scripts", required=True, help="folder of the Yosys scripts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--invariant-count", type=int, required=True)
    parser.add_argument("--revised-only", nargs="*", default=[], help="registers of the revised release alone")
    parser.add_argument("--bmc-frames", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each engine call")
    args = parser.parse_args()
    revised_design = args.revised
    args.reference = design_files(args.reference)
    args.revised = design_files(args.revised)
    for pair in args.substitute:
        original, copy = pair.split("=", 1)
        if os.path.abspath(original) not in args.revised:
            print(f"{SUMMARY}: FAIL, {original} is not a file of {revised_design}")
            return 1
        args.revised = [os.path.abspath(copy) if path == os.path.abspath(original) else path
                        for path in args.revised]
    for part in ("invariants", "step", "base"):
        shutil.rmtree(os.path.join(args.out, part), ignore_errors=True)
    os.makedirs(args.out, exist_ok=True)
    start = time.monotonic()

    # three engines at a time at most
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        step_job = pool.submit(check_step, args)
        base_job = pool.submit(check_base, args)
        invariants_job = pool.submit(prove_invariants, args)
        invariants = invariants_job.result()
        step = step_job.result()
        base = base_job.result()

    faults = []
    for name, outcome, detail, seconds in invariants:
        print(f"{SUMMARY}: invariant {name}: {outcome}{remark(detail)} ({seconds:.0f} s)")
    proved_invariants = sum(1 for entry in invariants if entry[1] == "proved")
    if proved_invariants != args.invariant_count or len(invariants) != args.invariant_count:
        faults.append(f"{proved_invariants} of {args.invariant_count} invariants proved")

    expected_unpaired = sorted(f"revised {name}" for name in args.revised_only)
    print(f"{SUMMARY}: registers of one release alone: {', '.join(step['unpaired']) or 'none'}")
    if sorted(step["unpaired"]) != expected_unpaired:
        faults.append("registers of one release alone differ from the expected list")

    print(f"{SUMMARY}: step: {step['outcome']}{remark(step.get('detail'))} ({step['seconds']:.0f} s)")
    if step["outcome"] == "failed":
        faults.append("step counterexample (step/step_counterexample.vcd)")
    elif step["outcome"] != "proved":
        faults.append(f"step did not complete ({step.get('detail', '')})")
    if step["outcome"] == "proved" and not step["closed_gate"]:
        faults.append("the invariants leave no state with the idle gate closed")

    frame = f" in cycle {base['frame']}" if base.get("frame") is not None else ""
    print(f"{SUMMARY}: base, {args.bmc_frames} cycles from reset: {base['outcome']}{frame}"
          f"{remark(base.get('detail'))} ({base['seconds']:.0f} s)")
    if base["outcome"] == "failed":
        faults.append(f"port or macro pin difference from reset in cycle {base['frame']}")
    elif base["outcome"] != "proved":
        faults.append(f"base did not complete ({base.get('detail', '')})")

    seconds = time.monotonic() - start
    if faults:
        print(f"{SUMMARY}: FAIL, {'; '.join(faults)} ({seconds:.0f} s)")
        return 1
    print(f"{SUMMARY}: PASS, {proved_invariants} invariants, step and base proved, "
          f"{len(step['unpaired'])} register of one release alone ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
