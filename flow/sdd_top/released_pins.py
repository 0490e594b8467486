#!/usr/bin/env python3
"""Writes the die, the rows, the pins and the hard blocks of a routed top's DEF, the start of sign-off's [frozen] check."""

import re
import sys
from pathlib import Path

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")

# The partitions and the register files. Sign-off reads no start without a
# cell, and these stand where they stood in every release.
BLOCKS = re.compile(r"\s*- \S+ (sdd_lane|fakeregfile_128x64)\b")

source, target = sys.argv[1:]
lines = Path(source).read_text().splitlines()
kept = [line for line in lines if line.startswith(HEADER)]
if len(kept) != len(HEADER):
    sys.exit(f"{source}: expected one line each of {', '.join(HEADER)}")

# The rows, which give the core
rows = [line for line in lines if line.startswith("ROW ")]
if not rows:
    sys.exit(f"{source}: no rows")
kept += rows


def section(name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        sys.exit(f"{source}: no {name} section")
    return start, lines.index(f"END {name}", start)


# Blocks, each a statement that ends with a semicolon
start, end = section("COMPONENTS")
blocks = []
index = start + 1
while index < end:
    statement = [lines[index]]
    while not statement[-1].rstrip().endswith(";"):
        index += 1
        statement.append(lines[index])
    if BLOCKS.match(statement[0]):
        blocks += statement
    index += 1
if sum(1 for line in blocks if line.lstrip().startswith("- ")) != 20:
    sys.exit(f"{source}: expected 4 partitions and 16 register files")
kept += ["COMPONENTS 20 ;"] + blocks + ["END COMPONENTS"]

start, end = section("PINS")
kept += lines[start:end + 1]
kept.append("END DESIGN")
Path(target).write_text(
    f"# Die, rows, pins and blocks of {Path(source).name}, written by flow/sdd_top/released_pins.py\n"
    + "\n".join(kept) + "\n")
