#!/usr/bin/env python3
"""Bank clock paths of several builds side by side, from the tables of bank_paths.tcl.

Each bank pin's path and its worst input register's path are given from their
last common pin, stage by stage (wires and cells apart), in each build, with
the lead that the two make at that corner: the register's early arrival less
the pin's late one, plus the late less the early arrival at the common pin.
"""

import argparse
import csv
import sys
from collections import defaultdict


def read(path):
    paths = defaultdict(list)
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for key in ("early_ps", "late_ps", "incr_early_ps", "incr_late_ps"):
                row[key] = float(row[key])
            paths[row["bank_pin"]].append(row)
    builds = {}
    for bank_pin, rows in paths.items():
        bank = [row for row in rows if row["path"] == "bank"]
        register = [row for row in rows if row["path"] != "bank"]
        if not bank or not register:
            sys.exit(f"error: {path} lacks the bank or the register path of {bank_pin}")
        builds[bank_pin] = (bank, register)
    return builds


def split(bank, register):
    """The common pin, and each path's stages below it."""
    common = None
    for left, right in zip(bank, register):
        if left["pin"] != right["pin"]:
            break
        if left["kind"] in ("cell", "start"):
            common = left
    if common is None:
        sys.exit(f"error: {bank[-1]['pin']} and {register[-1]['pin']} share no clock pin")
    below = lambda rows: rows[rows.index(next(row for row in rows if row["pin"] == common["pin"])) + 1:]
    return common, below(bank), below(register)


def lead(bank, register):
    common, _, _ = split(bank, register)
    return register[-1]["early_ps"] - bank[-1]["late_ps"] + common["late_ps"] - common["early_ps"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", nargs=2, action="append", metavar=("LABEL", "TSV"), required=True)
    parser.add_argument("--pins", default="u_bank8,u_bank9,u_bank10,u_bank11")
    parser.add_argument("--summary", action="store_true", help="one line a pin and build: the two paths' totals")
    args = parser.parse_args()
    builds = [(label, read(path)) for label, path in args.build]
    macros = args.pins.split(",")
    pins = [pin for pin in builds[0][1] if pin.split(".")[0] in macros]

    print("Lead at the corner, register early less bank late plus the credit at the common pin (ps)")
    print(f"{'bank pin':22s} {'register':48s} " + " ".join(f"{label:>10s}" for label, _ in builds))
    for pin in pins:
        register = builds[0][1][pin][1][-1]["pin"]
        figures = [f"{lead(*tables[pin]):10.1f}" for _, tables in builds]
        print(f"{pin:22s} {register:48s} " + " ".join(figures))

    if args.summary:
        print("\nBelow the common pin, in ps: bank pin late, register early, credit at the common pin, lead")
        for pin in pins:
            for label, tables in builds:
                common, bank_rows, register_rows = split(*tables[pin])
                print(f"{pin:22s} {label:10s} {common['pin']:22s} {sum(r['incr_late_ps'] for r in bank_rows):7.1f} "
                      f"{sum(r['incr_early_ps'] for r in register_rows):7.1f} {common['late_ps'] - common['early_ps']:6.1f} "
                      f"{lead(*tables[pin]):6.1f}")
        return

    for pin in pins:
        for side, index, key in (("bank pin, late", 0, "incr_late_ps"), ("register, early", 1, "incr_early_ps")):
            print(f"\n{pin}: {side} increments below the common pin (ps)")
            rows = defaultdict(dict)
            order = []
            for label, tables in builds:
                common, bank_rows, register_rows = split(*tables[pin])
                stages = bank_rows if index == 0 else register_rows
                rows[f"common {common['pin']}"][label] = common["late_ps" if index == 0 else "early_ps"]
                if f"common {common['pin']}" not in order:
                    order.append(f"common {common['pin']}")
                for row in stages:
                    name = f"{row['kind']:4s} {row['pin']} ({row['cell'].replace('_ASAP7_75t', '')})"
                    rows[name][label] = row[key]
                    if name not in order:
                        order.append(name)
                rows["total below common"][label] = sum(row[key] for row in stages)
            order.append("total below common")
            for name in order:
                values = " ".join(f"{rows[name][label]:10.1f}" if label in rows[name] else f"{'-':>10s}"
                                  for label, _ in builds)
                print(f"  {name[:80]:80s} {values}")


if __name__ == "__main__":
    main()
