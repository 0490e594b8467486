#!/usr/bin/env python3
"""Writes the die, the rows, the tap cells and the pins of a routed partition's DEF.

The result is the start of sign-off's [frozen] check of the partition, and
the floorplan places the partition's pins from it (KEPT_PINS_DEF), so that
the top's pins, which face them, stay as released.
"""

import hashlib
import re
import sys
from pathlib import Path

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
# Tap cells stand where the rows put them, so they are the cells that sign-off
# needs in a start
TAPS = re.compile(r"\s*- \S+ TAPCELL_\S+ ")

source, target = sys.argv[1:]
lines = Path(source).read_text().splitlines()
kept = [line for line in lines if line.startswith(HEADER)]
if len(kept) != len(HEADER):
    sys.exit(f"{source}: expected one line each of {', '.join(HEADER)}")

rows = [line for line in lines if line.startswith("ROW ")]
if not rows:
    sys.exit(f"{source}: no rows")
kept += rows


def section(name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        sys.exit(f"{source}: no {name} section")
    return start, lines.index(f"END {name}", start)


start, end = section("COMPONENTS")
taps = [line for line in lines[start + 1:end] if TAPS.match(line) and line.rstrip().endswith(";")]
if not taps:
    sys.exit(f"{source}: no tap cells")
kept += [f"COMPONENTS {len(taps)} ;"] + taps + ["END COMPONENTS"]

start, end = section("PINS")
kept += lines[start:end + 1]
kept.append("END DESIGN")
Path(target).write_text(
    f"# Die, rows, tap cells and pins of {Path(source).name} (SHA-256 "
    f"{hashlib.sha256(Path(source).read_bytes()).hexdigest()[:12]}), written by flow/sdd_lane/released_pins.py\n"
    + "\n".join(kept) + "\n")
