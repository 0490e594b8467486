#!/usr/bin/env python3
"""Runs of the released testbench on release 1.3's top and the top after ECO 2 in lockstep."""

import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "targets"))
import target  # noqa: E402

RELEASE_NETLIST = "build/sdd_top/final/sdd_top.v"
ECO_NETLIST = "build/sdd_top_eco2/final/sdd_top_eco2.v"
WORK = "build/sdd_top_eco2/lockstep"

# The ring bits that decide whether a word is a STATUS response
STATUS_DECODE = {31} | set(range(16, 24))


def renamed_copy(source, module, work, plant=None, plant_in="all"):
    """The netlist with its top module renamed and every cell on its RVT model."""
    text = source.read_text()
    text, count = re.subn(r"^module sdd_top\b", f"module {module}", text, flags=re.M)
    if count != 1:
        raise target.CannotRun(f"{source} has {count} modules named sdd_top, not one")
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    if plant:
        text = plant_fault(text, plant, plant_in)
    copy = work / f"{module}.v"
    copy.write_text(text)
    return copy


def plant_fault(text, port, plant_in):
    """Inverts the output buffer of one port bit, in every word or only in or
    outside the ring's STATUS responses."""
    pattern = re.compile(r"\bBUF(x\w+_ASAP7_75t_R\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\()" + re.escape(port) + r"\)\);")
    count = len(pattern.findall(text))
    if count != 1:
        raise target.CannotRun(f"no single buffer drives {port} in the ECO netlist ({count} found)")
    if plant_in == "all":
        return pattern.sub(lambda match: f"INV{match.group(1)}{port}));", text)

    bit = re.fullmatch(r"ring_out_data\[(\d+)\]", port)
    if not bit or int(bit.group(1)) in STATUS_DECODE:
        raise target.CannotRun(f"--plant-in {plant_in} takes a bit of ring_out_data[15:0] or [30:24], not {port}")
    text = pattern.sub(lambda match: f"BUF{match.group(1)}lockstep_plant));", text)

    # The condition reads the netlist's own output word
    status = "(~ring_out_data[31] & (ring_out_data[23:16] == 8'h02))"
    condition = status if plant_in == "status" else f"~{status}"
    lines = ["  wire lockstep_plant;",
             f"  assign {port} = lockstep_plant ^ {condition};"]
    end = text.rstrip().rfind("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


def simulate(files, plusargs, work):
    """One run of the bench, and what its log tells."""
    log = work / run_name(plusargs) / "sim.log"
    start = time.monotonic()
    try:
        text = target.simulate(files, "sdd_tb", plusargs.split(), log)
        stopped = None
    except target.CannotRun as error:
        text = log.read_text() if log.exists() else ""
        stopped = str(error).split("; see ")[0]
    seconds = time.monotonic() - start

    lockstep = re.search(r"^LOCKSTEP compared (\d+) cycles, (\d+) mismatches", text, re.M)
    status = re.search(r"^LOCKSTEP STATUS responses (\d+), with REVISION or ADDRESS_ERROR changed in (\d+)",
                       text, re.M)
    first = re.search(r"LOCKSTEP mismatch at (.*)", text)
    problems = []
    if not re.search(r"^BENCH PASS\b", text, re.M):
        verdict = re.search(r"^BENCH FAIL.*$", text, re.M)
        problems.append(verdict.group(0) if verdict else "no BENCH PASS line")
    cycles = mismatches = None
    if lockstep:
        cycles, mismatches = int(lockstep.group(1)), int(lockstep.group(2))
        if mismatches:
            problems.append(f"{mismatches} mismatches")
        if not cycles:
            problems.append("no cycle compared")
    else:
        problems.append("no LOCKSTEP summary")

    # A mismatch is reported as an error, so the simulator's exit says nothing more
    if stopped and not (mismatches and "exit 1 " in stopped):
        problems.append(stopped)
    return {"plusargs": plusargs, "cycles": cycles, "seconds": seconds, "problems": problems, "log": log,
            "first": first.group(1) if first else None,
            "status": (int(status.group(1)), int(status.group(2))) if status else None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plusargs", action="append", help="bench plusargs of one run, repeatable "
                        "(default: every run that designs/sdd_top.json lists)")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--eco-netlist", help=f"default {ECO_NETLIST}")
    parser.add_argument("--plant", metavar="PORT", help="invert the output buffer of PORT (such as "
                        "'ring_out_data[10]') in the ECO netlist, to see the comparison fail")
    parser.add_argument("--plant-in", choices=("all", "status", "other"), default="all",
                        help="words in which the planted fault shows: all, STATUS responses only, "
                        "or all but STATUS responses (ring_out_data bits only)")
    parser.add_argument("--work", help=f"default {WORK}")
    args = parser.parse_args()
    eco_netlist = Path(os.path.abspath(args.eco_netlist)) if args.eco_netlist else ROOT / ECO_NETLIST
    work = Path(os.path.abspath(args.work)) if args.work else ROOT / WORK
    os.chdir(ROOT)

    top = json.loads(Path("designs/sdd_top.json").read_text())
    lane = json.loads(Path("designs/sdd_lane.json").read_text())
    runs = args.plusargs or top["bench"]["plusargs"]

    # Netlists renamed, and the file list
    try:
        netlists = work / "netlists"
        netlists.mkdir(parents=True, exist_ok=True)
        release, eco = target.need(RELEASE_NETLIST, eco_netlist)
        prelude = netlists / "timescale.sv"
        prelude.write_text(f"`timescale {top['bench']['timescale']}\n")
        release_copy = renamed_copy(release, "sdd_top_release", netlists)
        eco_copy = renamed_copy(eco, "sdd_top_eco2", netlists, args.plant, args.plant_in)
        files = ([prelude] + target.need(*lane["files"], "sim/fakeregfile_128x64.sv", HERE / "sdd_top_lockstep.sv")
                 + [release_copy, eco_copy] + target.need(*top["bench"]["files"]))
        # The cell models set a time unit of their own, which would carry over to the files after them
        files += target.cell_models({})
        target.words("SIMULATE")
    except target.CannotRun as error:
        print(f"FAIL  lockstep: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    planted = ""
    if args.plant:
        planted = f", {args.plant} inverted" + ("" if args.plant_in == "all" else f" in {args.plant_in} words")
    print(f"lockstep of {RELEASE_NETLIST} and {os.path.relpath(eco_netlist)}{planted}", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda plusargs: simulate(files, plusargs, work), runs))

    # One line a run
    passed = failed = 0
    for result in results:
        ok = not result["problems"]
        if result["first"]:
            summary = f"first mismatch at {result['first']}"
        elif result["cycles"] is not None:
            summary = f"matched over {result['cycles']} core cycles"
        else:
            summary = "not compared"
        if result["status"]:
            summary += f", {result['status'][0]} STATUS responses ({result['status'][1]} with changed bits)"
        detail = "" if ok else "; " + "; ".join(result["problems"]) + f"; see {os.path.relpath(result['log'])}"
        print(f"{'pass' if ok else 'FAIL'}  {result['plusargs']}: {summary}, {result['seconds']:.0f} s{detail}",
              flush=True)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
