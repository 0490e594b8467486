#!/usr/bin/env python3
"""Layers whose shapes differ between release 1.3's GDS and the ECO's, by an XOR of the top cell layer by layer."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
RELEASE_GDS = os.path.relpath(ROOT / "build/sdd_top/final/sdd_top.gds")
ECO_GDS = os.path.relpath(ROOT / "build/sdd_top_eco2/final/sdd_top_eco2.gds")


class CannotRead(Exception):
    """A file is missing or unreadable, or its top cell cannot be found."""


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def layer_names(platform):
    """Names of the kit's layers by (layer, datatype): the layer properties'
    names first, then the stream names of the technology's layer map."""
    properties = platform / "KLayout" / "asap7.lyp"
    technology = platform / "KLayout" / "asap7.lyt"
    names = {}
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", technology.read_text()):
            names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRead(f"cannot read the kit's layer names: {error}")
    return names


def load(path, top_name):
    start = time.monotonic()
    layout = db.Layout()
    try:
        layout.read(str(path))
    except (RuntimeError, OSError) as error:
        raise CannotRead(f"cannot read {path}: {error}")
    if top_name:
        if not layout.has_cell(top_name):
            raise CannotRead(f"{path} has no cell {top_name}")
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            listed = ", ".join(cell.name for cell in tops) or "none"
            raise CannotRead(f"{path} has {len(tops)} top cells ({listed}); name one with --top")
        top = tops[0]
    return layout, top, time.monotonic() - start


def compare(release, eco, threads):
    """Added and removed area in um2 and the number of differing regions, for
    every layer that differs."""
    (release_layout, release_top), (eco_layout, eco_top) = release, eco
    if abs(release_layout.dbu - eco_layout.dbu) > 1e-12:
        raise CannotRead(f"the database units differ ({release_layout.dbu} and {eco_layout.dbu} um)")
    square_um = release_layout.dbu ** 2

    # Deep mode keeps the standard cells as cells, so the XOR works on each
    # cell once and on the top's own wires, not on every placed copy.
    store = db.DeepShapeStore()
    store.threads = threads

    def region(layout, top, info):
        index = layout.find_layer(info)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), store)

    layers = {}
    for layout in (release_layout, eco_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)

    # Only XOR is fast in deep mode. Where it finds a difference, its pieces
    # are split into added and removed against the released shapes near them.
    differing = []
    for key in sorted(layers):
        pieces = region(release_layout, release_top, layers[key]) ^ region(eco_layout, eco_top, layers[key])
        if pieces.is_empty():
            continue
        pieces = db.Region(list(pieces.dup().flatten().each())).merged()
        index = release_layout.find_layer(layers[key])
        before = db.Region()
        if index is not None:
            before = db.Region(db.RecursiveShapeIterator(release_layout, release_top, index, pieces, True))
        removed = pieces & before
        added = pieces - removed
        differing.append((key, added.area() * square_um, removed.area() * square_um, pieces.count()))
    return differing, len(layers)


def rows(differing, names):
    return [(names.get(key, "not named by the kit"), f"{key[0]}/{key[1]}", f"{added:.4f}", f"{removed:.4f}",
             str(regions)) for key, added, removed, regions in differing]


HEADER = ("Layer", "GDS", "Added (um2)", "Removed (um2)", "Regions")


def text_table(table):
    widths = [max(len(row[column]) for row in [HEADER] + table) for column in range(len(HEADER))]
    lines = []
    for row in [HEADER] + table:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [value.rjust(width) for value, width in zip(row[2:], widths[2:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(table, release_path, eco_path):
    if not table:
        return f"No layer of ``{eco_path}`` differs from ``{release_path}``.\n"
    lines = [f".. list-table:: Layers that differ between ``{release_path}`` and ``{eco_path}``",
             "   :header-rows: 1", ""]
    for row in [("Layer", "GDS layer", "Added (um²)", "Removed (um²)", "Regions")] + table:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", nargs="?", default=RELEASE_GDS, help=f"default {RELEASE_GDS}")
    parser.add_argument("eco", nargs="?", default=ECO_GDS, help=f"default {ECO_GDS}")
    parser.add_argument("--top", help="top cell of both files (default: the only top cell of each)")
    parser.add_argument("--rst", metavar="FILE", help="also write the table as a reStructuredText list-table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--platform", type=Path, help="the ASAP7 platform folder (default $PLATFORM_DIR, "
                        "else $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        names = layer_names(args.platform or platform_dir())
        release_layout, release_top, release_seconds = load(args.release, args.top)
        eco_layout, eco_top, eco_seconds = load(args.eco, args.top)
        compare_start = time.monotonic()
        differing, compared = compare((release_layout, release_top), (eco_layout, eco_top), args.threads)
        compare_seconds = time.monotonic() - compare_start
    except CannotRead as error:
        print(f"mask_diff: {error}", file=sys.stderr)
        return 1

    table = rows(differing, names)
    print(f"{args.release} (top {release_top.name}) against {args.eco} (top {eco_top.name})")
    print(f"{compared} layers compared, {len(table)} differ")
    if table:
        print(text_table(table))
    print(f"read {release_seconds:.1f} s and {eco_seconds:.1f} s, XOR {compare_seconds:.1f} s, "
          f"{time.monotonic() - start:.1f} s in all")
    if args.rst:
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.rst).write_text(rst_table(table, args.release, args.eco))
    return 0


if __name__ == "__main__":
    sys.exit(main())
