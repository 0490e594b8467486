#!/usr/bin/env python3
"""Runs of the released testbench on the released top and the top after ECO 1 in lockstep."""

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
ECO_NETLIST = "build/sdd_top_eco1/final/sdd_top_eco1.v"
WORK = "build/sdd_top_eco1/lockstep"


def renamed_copy(source, module, work, plant=None):
    """The netlist with its top module renamed and every cell on its RVT model."""
    text = source.read_text()
    text, count = re.subn(r"^module sdd_top\b", f"module {module}", text, flags=re.M)
    if count != 1:
        raise target.CannotRun(f"{source} has {count} modules named sdd_top, not one")
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    if plant:
        text = invert_output(text, plant)
    copy = work / f"{module}.v"
    copy.write_text(text)
    return copy


def invert_output(text, port):
    """Turns the buffer that drives an output port bit into an inverter of the same size."""
    pattern = re.compile(r"\bBUF(x\w+)(_ASAP7_75t_R\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
    text, count = pattern.subn(r"INV\1\2", text)
    if count != 1:
        raise target.CannotRun(f"no single buffer drives {port} in the ECO netlist ({count} found)")
    return text


def drivers(text):
    """The cell instance that drives each net through an output pin, as its statement with spaces removed."""
    found = {}
    for statement in re.finditer(r"^\s*\w+_ASAP7_75t_R\s+(?:\\\S+|\S+)\s*\([^;]*\);", text, re.M):
        body = re.sub(r"\s+", "", statement.group(0))
        for net in re.findall(r"\.(?:Y|Q|QN|CON|SN)\((\\?[^()]+?)\)", statement.group(0)):
            found[net.strip()] = body
    return found


def scan_ends(release_text, eco_text, work, as_is):
    """A module with the scan_out bits whose chain the ECO extended, and the net that
    ends each such chain in the released top, looked up in the top after the ECO.

    In functional mode a scan output shows the last flop of its chain. The ECO
    appends its own flops to some chains, so those outputs show the new flops,
    and the flop that ended the chain before is compared in its place.
    """
    release_assigned = dict(re.findall(r"^\s*assign scan_out\[(\d+)\] = (\S+);", release_text, re.M))
    eco_assigned = dict(re.findall(r"^\s*assign scan_out\[(\d+)\] = (\S+);", eco_text, re.M))
    release_ends = {str(bit): release_assigned.get(str(bit), f"scan_out[{bit}]") for bit in range(22)}
    eco_ends = {str(bit): eco_assigned.get(str(bit), f"scan_out[{bit}]") for bit in range(22)}
    release_drivers = drivers(release_text)
    eco_drivers = drivers(eco_text)
    moved = {}
    for bit, net in release_ends.items():
        release_driver = release_drivers.get(net)
        if not release_driver:
            raise target.CannotRun(f"no cell drives scan_out[{bit}] in the released netlist")
        if as_is or (eco_ends[bit] == net and eco_drivers.get(net) == release_driver):
            continue
        old_end = re.search(r"\.A\(([^()]+)\)", release_driver or "")
        if not old_end or not re.match(r"BUFx\w+_ASAP7_75t_R", release_driver):
            raise target.CannotRun(f"scan_out[{bit}] changed, and its released driver is no buffer")
        old_net = old_end.group(1)
        if old_net not in release_drivers or eco_drivers.get(old_net) != release_drivers[old_net]:
            raise target.CannotRun(f"scan_out[{bit}] changed, and {old_net} has another driver after the ECO")
        moved[int(bit)] = old_net

    ends = []
    for bit in range(21, -1, -1):
        net = moved.get(bit)
        if not net:
            ends.append("1'b0")
        elif net.startswith("\\"):
            ends.append(f"u_eco1.{net} ")
        else:
            ends.append(f"u_eco1.{net}")
    lines = ["// Scan outputs whose chain the ECO extended, written by lockstep.py",
             "module sdd_top_scan_ends (output logic [21:0] moved, output logic [21:0] old_ends);",
             f"  assign moved = 22'h{sum(1 << bit for bit in moved):06x};",
             f"  assign old_ends = {{{', '.join(ends)}}};",
             "endmodule"]
    path = work / "sdd_top_scan_ends.sv"
    path.write_text("\n".join(lines) + "\n")
    return path, moved


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


def simulate(files, plusargs, work):
    """One run of the bench: its verdict line, the wall time and the log's reading."""
    log = work / run_name(plusargs) / "sim.log"
    start = time.monotonic()
    try:
        text = target.simulate(files, "sdd_tb", plusargs.split(), log)
        stopped = None
    except target.CannotRun as error:
        text = log.read_text() if log.exists() else ""
        stopped = str(error)
    seconds = time.monotonic() - start

    lockstep = re.search(r"^LOCKSTEP compared (\d+) cycles, (\d+) mismatches", text, re.M)
    bench_pass = re.search(r"^BENCH PASS\b", text, re.M) is not None
    problems = []
    if not bench_pass:
        verdict = re.search(r"^BENCH FAIL.*$", text, re.M)
        problems.append(verdict.group(0) if verdict else "no BENCH PASS line")
    if not lockstep:
        problems.append("no LOCKSTEP line")
        cycles = mismatches = None
    else:
        cycles, mismatches = int(lockstep.group(1)), int(lockstep.group(2))
        if mismatches:
            problems.append(f"{mismatches} mismatches")
        if not cycles:
            problems.append("no cycle compared")
    if stopped:
        problems.append(stopped)
    first = re.findall(r"LOCKSTEP mismatch at .*", text)[:3]
    return {"plusargs": plusargs, "cycles": cycles, "mismatches": mismatches, "seconds": seconds,
            "problems": problems, "first": first, "log": log}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plusargs", action="append", help="bench plusargs of one run, repeatable "
                        "(default: every run that designs/sdd_top.json lists)")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--eco-netlist", default=ECO_NETLIST)
    parser.add_argument("--plant", metavar="PORT", help="invert the output buffer of PORT (such as 'llr_data[5]') "
                        "in the ECO netlist, to see the comparison fail")
    parser.add_argument("--scan-as-is", action="store_true", help="compare every scan output as the ECO drives it, "
                        "also where the ECO extended the chain")
    parser.add_argument("--work", default=WORK)
    args = parser.parse_args()
    os.chdir(ROOT)

    top = json.loads(Path("designs/sdd_top.json").read_text())
    lane = json.loads(Path("designs/sdd_lane.json").read_text())
    runs = args.plusargs or top["bench"]["plusargs"]
    work = Path(args.work)
    passed = failed = 0

    # Netlists renamed, and the file list
    try:
        netlists = work / "netlists"
        netlists.mkdir(parents=True, exist_ok=True)
        release, eco = target.need(RELEASE_NETLIST, args.eco_netlist)
        prelude = netlists / "timescale.sv"
        prelude.write_text(f"`timescale {top['bench']['timescale']}\n")
        release_copy = renamed_copy(release, "sdd_top_release", netlists)
        eco_copy = renamed_copy(eco, "sdd_top_eco1", netlists, args.plant)
        ends, moved = scan_ends(release_copy.read_text(), eco_copy.read_text(), netlists, args.scan_as_is)
        files = ([prelude] + target.need(*lane["files"], "sim/fakeregfile_128x64.sv", HERE / "sdd_top_lockstep.sv")
                 + [ends, release_copy, eco_copy] + target.need(*top["bench"]["files"]))
        # The cell models set a time unit of their own, which would carry over to the files after them
        files += target.cell_models({})
        target.words("SIMULATE")
    except target.CannotRun as error:
        print(f"FAIL  lockstep: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    # Runs, a few at a time
    print(f"lockstep of {RELEASE_NETLIST} and {args.eco_netlist}" + (f", {args.plant} inverted" if args.plant else ""),
          flush=True)
    for bit, net in sorted(moved.items()):
        print(f"scan_out[{bit}] is compared at {net}, the end of its chain before the ECO", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda plusargs: simulate(files, plusargs, work), runs))
    for result in results:
        ok = not result["problems"]
        summary = (f"{result['cycles']} cycles, {result['mismatches']} mismatches" if result["cycles"] is not None
                   else "not compared")
        detail = "" if ok else "; " + "; ".join(result["problems"])
        print(f"{'pass' if ok else 'FAIL'}  {result['plusargs']}: {summary}, {result['seconds']:.0f} s{detail}")
        for line in result["first"]:
            print(f"      {line}")
        if not ok:
            print(f"      see {result['log']}")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
