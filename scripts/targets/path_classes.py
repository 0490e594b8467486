#!/usr/bin/env python3
"""Worst paths of a level by class, and the SLVT share that would close each class.

The level is timed flat, with its partitions' routed netlists and parasitics
under their instances, in each mode at SS (setup) and FF (hold). For every
class it writes the worst slack, the failing endpoints and the worst path's
lines. For every failing setup endpoint it then estimates from the Liberty
which cells of its worst path would have to become SLVT: each cell's delay
scales by the ratio of its SLVT twin's delay to its own, read from the SS
Liberty at the middle of the first delay table, and the cells with the
largest gain are taken until the endpoint's deficit is covered. The union of
those cells, as a share of the level's instances (a partition's cells counted
once for the four copies), is the class's estimate. An item fails where a
class has failing endpoints, so the check passes only on a closed layout.
"""

import gzip
import os
import re
import statistics
from collections import defaultdict
from pathlib import Path

import target

# Classes by level kind: name, check, corner, selectors (option, kind, patterns)
PARTITION = "u_lane*/"
TOP_CLASSES = {
    "func": [
        ("add-compare-select loop", "setup", "slow", [("-to", "cells", [PARTITION + "*u_engine.pm*"])]),
        ("decision registers, into the late group", "setup", "slow",
         [("-to", "cells", [PARTITION + "*u_engine.dec_*"])]),
        ("decision registers, out of the late group", "setup", "slow",
         [("-from", "cells", [PARTITION + "*u_engine.dec_*"])]),
        ("SRAM read through the bank select", "setup", "slow", [("-from", "cells", ["u_bank*.u_ram"])]),
        ("write crossbar into the banks", "setup", "slow",
         [("-from", "cells", ["u_wxbar*"]), ("-to", "cells", ["u_bank*.u_ram"])]),
        ("out of the partitions into the FIFOs", "setup", "slow",
         [("-through", "pins", ["u_lane*/llr_*", "u_lane*/discard_gray*"])]),
        ("into the partitions", "setup", "slow",
         [("-through", "pins", ["u_lane*/sym_*", "u_lane*/cfg_*", "u_lane*/rst_n"])]),
        ("FIFO entries to the read side", "setup", "slow", [("-from", "cells", ["u_fifo*.g_row*"])]),
        ("lane inputs", "setup", "slow", [("-from", "ports", ["lane*_symbols*", "lane*_valid", "lane*_frame_start"])]),
        ("LLR outputs", "setup", "slow", [("-to", "ports", ["llr_*"])]),
        ("scan inputs in func", "setup", "slow", [("-from", "ports", ["scan_in*"])]),
        ("every endpoint", "setup", "slow", []),
        ("decision registers, into the late group", "hold", "fast",
         [("-to", "cells", [PARTITION + "*u_engine.dec_*"])]),
        ("every endpoint", "hold", "fast", []),
    ],
    "shift": [
        ("every endpoint", "setup", "slow", []),
        ("every endpoint", "hold", "fast", []),
    ],
}
PARTITION_CLASSES = {
    "func": [
        ("add-compare-select loop", "setup", "slow", [("-to", "cells", ["*u_engine.pm*"])]),
        ("decision registers, into the late group", "setup", "slow", [("-to", "cells", ["*u_engine.dec_*"])]),
        ("decision registers, out of the late group", "setup", "slow", [("-from", "cells", ["*u_engine.dec_*"])]),
        ("partition inputs", "setup", "slow", [("-from", "ports", ["sym_*", "cfg_*"])]),
        ("partition outputs", "setup", "slow", [("-to", "ports", ["llr_*", "discard_gray*"])]),
        ("every endpoint", "setup", "slow", []),
        ("decision registers, into the late group", "hold", "fast", [("-to", "cells", ["*u_engine.dec_*"])]),
        ("every endpoint", "hold", "fast", []),
    ],
    "shift": [
        ("every endpoint", "setup", "slow", []),
        ("every endpoint", "hold", "fast", []),
    ],
}

FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")


def tcl_word(text):
    return "{" + text + "}"


def tcl_classes(classes):
    items = []
    for name, check, corner, selectors in classes:
        words = []
        for option, kind, patterns in selectors:
            words += [option, kind, tcl_word(" ".join(patterns))]
        items.append(tcl_word(" ".join([tcl_word(name), check, corner, tcl_word(" ".join(words))])))
    return " ".join(items)


def liberty_delays(paths):
    """Delay of each cell at the middle of its first cell_rise table, in ps."""
    delays = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            table = re.search(r"cell_rise\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", block, re.S)
            if not table:
                continue
            rows = [[float(value) for value in row.strip().strip('"').split(",")]
                    for row in re.findall(r'"[^"]*"', table.group(1))]
            if rows:
                middle = rows[len(rows) // 2]
                delays[name] = middle[len(middle) // 2]
    return delays


def slvt_ratios():
    """SLVT delay over own delay for every RVT and LVT cell that has an SLVT twin."""
    slow = target.words("SLOW_LIBS")
    slvt_libs = []
    for lib in slow:
        twin = re.sub(r"_(R|L)VT_SS_", "_SLVT_SS_", lib)
        if twin != lib and twin not in slvt_libs:
            slvt_libs.append(twin)
    target.need(*slvt_libs)
    delays = liberty_delays([lib for lib in slow if "_RVT_" in lib or "_LVT_" in lib] + slvt_libs)
    ratios = {}
    for name, delay in delays.items():
        match = FLAVOUR.match(name)
        if not match or match.group(2) == "SL" or delay <= 0:
            continue
        twin = delays.get(match.group(1) + "SL")
        if twin:
            ratios[name] = twin / delay
    if not ratios:
        raise target.CannotRun("no cell of the Liberty has an SLVT twin")
    return ratios


def instance_count(entry):
    """Standard cell instances of the level itself, fill, decap and taps left out."""
    netlist = target.need(entry["netlists"][0])[0]
    count = 0
    for line in netlist.read_text().splitlines():
        match = re.match(r"\s*(\S+_ASAP7_75t_\S+)\s+\S", line)
        if match and not PHYSICAL.search(match.group(1)):
            count += 1
    return count


def estimate(rows, ratios, median):
    """Cells to swap for every failing endpoint, and the endpoints SLVT alone cannot close."""
    by_end = defaultdict(list)
    slack = {}
    for row in rows:
        by_end[row["endpoint"]].append((row["instance"], row["cell"], float(row["delay_ps"])))
        slack[row["endpoint"]] = float(row["slack_ps"])
    swapped = set()
    short = 0
    for end, cells in by_end.items():
        gains = []
        for instance, cell, delay in cells:
            if FLAVOUR.match(cell) and FLAVOUR.match(cell).group(2) == "SL":
                continue
            ratio = ratios.get(cell, median if FLAVOUR.match(cell) else 1.0)
            gains.append((delay * (1 - ratio), instance))
        gains.sort(reverse=True)
        needed = -slack[end]
        gained = 0.0
        for gain, instance in gains:
            if gained >= needed or gain <= 0:
                break
            swapped.add(instance)
            gained += gain
        if gained < needed:
            short += 1
    return swapped, short, len(by_end)


def own_name(instance):
    """A partition's cell under its own name, so that the four copies count once."""
    return re.sub(r"^u_lane\d+/", "", instance)


def check(report, entry, args, work):
    classes = TOP_CLASSES if entry["kind"] == "top" else PARTITION_CLASSES
    work.mkdir(parents=True, exist_ok=True)
    ratios = slvt_ratios()
    median = statistics.median(ratios.values())
    own_count = instance_count(entry)
    partition_count = None
    if entry["kind"] == "top":
        lane = target.level(entry["partition"], args.levels)
        partition_count = instance_count(lane)
    print(f"note  {entry['name']}: SLVT over RVT/LVT delay at SS, median {median:.3f} over {len(ratios)} cells; "
          f"{own_count} instances of the level" + (f", {partition_count} of the partition" if partition_count else ""))

    summary = [["mode", "class", "check", "slack_ps", "failing", "ends_read", "slvt_level_cells", "slvt_level_pct",
                "slvt_partition_cells", "slvt_partition_pct", "short_of_slvt", "startpoint", "endpoint"]]
    for mode, mode_classes in classes.items():
        folder = work / mode
        try:
            settings = target.timing_settings(entry, mode, folder)
            settings["TARGET_CLASSES"] = tcl_classes(mode_classes)
            folder.mkdir(parents=True, exist_ok=True)
            target.run_router("path_classes.tcl", settings, folder / "path_classes.log")
            rows = target.read_table(folder / "classes.tsv")
            cells = target.read_table(folder / "class_cells.tsv")
        except target.CannotRun as error:
            report.cannot(f"{entry['name']} {mode}", str(error))
            continue
        if len(rows) != len(mode_classes):
            report.cannot(f"{entry['name']} {mode}", f"{len(rows)} classes timed of {len(mode_classes)}")
            continue
        for row in rows:
            name = f"{entry['name']} {mode} {row['class']} {row['check']} at {'SS' if row['corner'] == 'slow' else 'FF'}"
            if row["slack_ps"] == "-":
                report.item(name, False, "no path was found")
                summary.append([mode, row["class"], row["check"], "-", "0", "0", "", "", "", "", "", "-", "-"])
                continue
            slack = float(row["slack_ps"])
            failing = int(row["failing"])
            extra = ""
            share = ["", "", "", "", ""]
            if row["check"] == "setup" and failing:
                mine = [cell for cell in cells if cell["class"] == row["class"] and cell["check"] == "setup"]
                swapped, short, ends = estimate(mine, ratios, median)
                partition_cells = {own_name(instance) for instance in swapped if instance.startswith("u_lane")} \
                    if entry["kind"] == "top" else set()
                level_cells = {instance for instance in swapped if not instance.startswith("u_lane")} \
                    if entry["kind"] == "top" else set(swapped)
                level_pct = 100.0 * len(level_cells) / own_count
                partition_pct = 100.0 * len(partition_cells) / partition_count if partition_count else 0.0
                share = [str(len(level_cells)), f"{level_pct:.2f}", str(len(partition_cells)),
                         f"{partition_pct:.2f}", str(short)]
                extra = (f"; SLVT on {len(level_cells)} cells of the level ({level_pct:.2f}%)"
                         + (f" and {len(partition_cells)} of the partition ({partition_pct:.2f}%)" if partition_count else "")
                         + f" would close {ends - short} of the {ends} endpoints read")
            report.item(name, failing == 0,
                        f"worst {slack:.1f} ps, {failing} failing endpoints, from {row['startpoint']} to "
                        f"{row['endpoint']}{extra}")
            summary.append([mode, row["class"], row["check"], f"{slack:.1f}", str(failing), row["ends_read"]] + share
                           + [row["startpoint"], row["endpoint"]])
    with open(work / "summary.tsv", "w") as channel:
        for line in summary:
            channel.write("\t".join(line) + "\n")
    print(f"note  {entry['name']}: table in {work / 'summary.tsv'}, worst paths in {work}/MODE/*.rpt")


if __name__ == "__main__":
    target.main(__doc__, check)
