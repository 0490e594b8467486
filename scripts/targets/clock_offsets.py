#!/usr/bin/env python3
"""Scheduled clock offsets of each group at both corners, and the hand-off table at each speed grade."""

import math
import re
import textwrap
from collections import defaultdict
from pathlib import Path
from statistics import mean

import target

OFFSET_LIMIT_PS = 120
SHARE_LIMIT_PS = 15
BANK_EARLY_FAST_PS = 30
MACRO_SKEW_FAST_PS = 15
CROSS_CHECK_PS = 3
CORNERS = {"slow": "SS", "fast": "FF"}
SLACK_COLUMNS = ("setup_slow_ps", "hold_fast_ps", "setup_pinned_ps", "setup_removed_ps")
LAYOUT_KEYS = ("top", "def", "netlists", "spef", "blocks")


def measure(group, rows, grouped):
    """Members and the clock's other registers, by corner, with the offset between their means."""
    figures = {}
    members = target.group_members(group, rows)
    for corner in CORNERS:
        inside = [row for row in members if row["corner"] == corner and row["clock"] == group["clock"]]
        others = [row for row in rows if row["corner"] == corner and row["clock"] == group["clock"]
                  and row["kind"] == "register" and row["pin"] not in grouped]
        if not inside or not others:
            raise target.CannotRun(f"{group['name']} has {len(inside)} clock pins and its clock "
                                   f"{len(others)} other registers at the {corner} corner")
        figures[corner] = {
            "inside": inside,
            "others": others,
            "offset": mean(row["middle"] for row in inside) - mean(row["middle"] for row in others),
            "share": len(inside) / (len(inside) + len(others)),
        }
    return figures


def judge_offset(report, name, group, figures):
    for corner, label in CORNERS.items():
        offset = figures[corner]["offset"]
        if group["late"]:
            ok = 0 < offset <= OFFSET_LIMIT_PS
            words = f"late by at most {OFFSET_LIMIT_PS} ps"
        else:
            ok = -OFFSET_LIMIT_PS <= offset < 0
            words = f"early by at most {OFFSET_LIMIT_PS} ps"
        report.item(f"{name} offset at {label}", ok, f"{offset:+.1f} ps ({words}), "
                    f"{len(figures[corner]['inside'])} pins against {len(figures[corner]['others'])} registers")
    for corner, label in CORNERS.items():
        share = figures[corner]["share"]
        report.below(f"{name} share times offset at {label}", share * abs(figures[corner]["offset"]),
                     SHARE_LIMIT_PS, " ps", f", share {share:.3f}")


def common_path_lead(fast, tree):
    """Lead of each bank pin over the clock's other registers at FF, with derates only below
    the last pin that the two clock paths share: the early arrival of a register less the late
    arrival of the bank pin, plus the late less the early arrival at their common pin, which is
    the credit that the timer's clock reconvergence pessimism removal gives a check between
    them. Each pin's figure is the mean over the registers."""
    paths, nodes = tree
    arrivals = nodes["fast"]
    leads = {}
    for bank in fast["inside"]:
        bank_path = paths.get(bank["pin"])
        if bank_path is None:
            raise target.CannotRun(f"no clock path was traced to {bank['pin']}")
        total = 0.0
        for register in fast["others"]:
            register_path = paths.get(register["pin"])
            if register_path is None:
                raise target.CannotRun(f"no clock path was traced to {register['pin']}")
            common = target.common_pin(bank_path, register_path)
            credit = 0.0
            if common is not None:
                common_early, common_late = arrivals[common]
                credit = common_late - common_early
            total += register["early"] - bank["late"] + credit
        leads[bank["pin"]] = total / len(fast["others"])
    return leads


def judge_bank(report, level, name, figures, links, tree):
    """An early group at the fast corner, after derates below the common pin, and each macro
    against its own input registers."""
    fast = figures["fast"]
    whole = mean(row["early"] for row in fast["others"]) - mean(row["late"] for row in fast["inside"])
    leads = common_path_lead(fast, tree)
    early = min(leads.values())
    figures["leads"] = leads
    print(f"note  {level} {name} lead by {mean(leads.values()):.1f} ps on average at FF from the common pin, "
          f"and by {whole:.1f} ps with derates on the whole path")
    for pin, lead in sorted(leads.items(), key=lambda item: target.natural_key(item[0])):
        report.at_least(f"{level} {pin} early at FF after derates", lead, BANK_EARLY_FAST_PS, " ps",
                        ", derated below the last common pin")
    figures["lead"] = (early, whole)

    # Each macro should see the group's offset against its input registers
    registers = {row["pin"]: row["middle"] for row in fast["others"]}
    scheduled = -fast["offset"]
    worst = {}
    for row in fast["inside"]:
        macro = target.instance_of(row["pin"])
        for register in links.get(row["pin"], []):
            if register in registers:
                gap = abs(registers[register] - row["middle"] - scheduled)
                if gap >= worst.get(macro, (-1, ""))[0]:
                    worst[macro] = (gap, register)
    if not worst:
        raise target.CannotRun("no input register of a macro was found")
    macros = {target.instance_of(row["pin"]) for row in fast["inside"]}
    for macro in sorted(macros, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        if macro not in worst:
            report.cannot(f"{level} {macro} skew to its input registers at FF", "no input register was found")
            continue
        gap, register = worst[macro]
        report.at_most(f"{level} {macro} skew to its input registers at FF", gap, MACRO_SKEW_FAST_PS, " ps",
                       f", beyond the scheduled {scheduled:.1f} ps, worst at {register}")


def cross_check(report, level, entry, args, work, fast, tree, leads):
    """The worst hold path into one macro clock pin's inputs at FF, timed on the given parasitics:
    its launch and capture clock arrivals and the pessimism credit against the own figures."""
    settings = target.timing_settings(entry, "func", work)
    settings["TARGET_SPEF"] = target.need(args.cross_spef)[0]
    settings["TARGET_MACRO_PIN"] = args.cross_check
    target.run_router("macro_hold_path.tcl", settings, work / "macro_hold_path.log")
    text = (work / "macro_hold_path.rpt").read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.MULTILINE)
    credit = re.search(r"([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism", text)
    if not start or not credit:
        raise target.CannotRun(f"no hold path with a pessimism credit in {work / 'macro_hold_path.rpt'}")
    times = {}
    for time, pin in re.findall(r"([-0-9.]+) [\^v] (\S+)", text):
        times.setdefault(pin, float(time))
    launch_pin = f"{start.group(1)}/CLK"
    if launch_pin not in times or args.cross_check not in times:
        raise target.CannotRun(f"the report gives no clock arrival at {launch_pin} or {args.cross_check}")
    launch = times[launch_pin]
    capture = times[args.cross_check]
    credit_ps = -float(credit.group(1))
    timer_lead = launch - capture + credit_ps

    # The same pair by the own method
    paths, nodes = tree
    register = next((row for row in fast["others"] if row["pin"] == launch_pin), None)
    bank = next((row for row in fast["inside"] if row["pin"] == args.cross_check), None)
    if register is None or bank is None:
        raise target.CannotRun(f"{launch_pin} or {args.cross_check} has no arrival in the own tables")
    common = target.common_pin(paths[bank["pin"]], paths[register["pin"]])
    own_early, own_late = nodes["fast"][common]
    own_lead = register["early"] - bank["late"] + own_late - own_early
    print(f"note  {level} worst hold path into {args.cross_check} at FF starts at {launch_pin}: launch clock "
          f"{launch:.1f} ps, capture clock {capture:.1f} ps, pessimism credit {credit_ps:.1f} ps, "
          f"lead {timer_lead:.1f} ps")
    print(f"note  {level} own figures: this pair {own_lead:.1f} ps (common pin {common}, credit "
          f"{own_late - own_early:.1f} ps), {args.cross_check} against every register {leads[bank['pin']]:.1f} ps")
    report.at_most(f"{level} lead of the cross-checked pair against the timer", abs(own_lead - timer_lead),
                   CROSS_CHECK_PS, " ps", f" apart ({own_lead:.1f} against {timer_lead:.1f} ps)")


def path_rows(name, group, figures):
    """Rows of the hand-off table for a group: the group itself, or for a macro group its read
    paths (out of the macros, launched at their launch pins) and its write paths (into them)."""
    if not group.get("launch_pins"):
        return {name: {"figures": figures, "direction": "both"}}
    read = {}
    for corner, figure in figures.items():
        inside = [row for row in figure["inside"] if row["pin"].rsplit("/", 1)[-1] in group["launch_pins"]]
        if not inside:
            raise target.CannotRun(f"{name} has no clock pin named {', '.join(group['launch_pins'])}")
        read[corner] = {"inside": inside,
                        "offset": mean(row["middle"] for row in inside) - mean(row["middle"] for row in figure["others"])}
    return {f"{name}, read paths": {"figures": read, "direction": "out"},
            f"{name}, write paths": {"figures": figures, "direction": "into"}}


def grade_levels(entry, args):
    """The levels whose constraints the slack columns are timed under, by default the checked
    level alone. Each must describe the checked level's own layouts."""
    names = args.grades or [entry["name"]]
    if len(set(names)) < len(names):
        raise target.CannotRun(f"a grade is named twice in {' '.join(names)}")
    grades = [target.level(name, args.levels) for name in names]
    for grade in grades:
        differ = [key for key in LAYOUT_KEYS if grade.get(key) != entry.get(key)]
        if differ:
            raise target.CannotRun(f"{grade['name']} describes other layouts than {entry['name']} "
                                   f"(its {', '.join(differ)})")
    return grades


def grade_rows(entry, grade, groups, rows_by_name, work):
    """The table's rows with offsets measured under a grade's constraints. The checked level's
    own constraints reuse its arrivals, and any other grade's are timed again."""
    if grade.get("sdc", {}).get("func") == entry.get("sdc", {}).get("func"):
        return rows_by_name, work
    work = work / grade["name"]
    rows = target.arrivals(grade, "func", work)
    grouped = {row["pin"] for group in entry["groups"] for row in target.group_members(group, rows)}
    rows_by_grade = {}
    for group in groups:
        rows_by_grade.update(path_rows(group["name"], group, measure(group, rows, grouped)))
    return rows_by_grade, work


def group_slack(rows_by_name, work, grade):
    """Setup slack with and without each offset, hold slack left at the fast corner, and the
    period of each clock, under one grade's constraints."""
    pins = work / "group_pins.tsv"
    with open(pins, "w") as stream:
        for name, row in rows_by_name.items():
            slow = row["figures"]["slow"]
            for pin in slow["inside"]:
                stream.write(f"{name}\t{pin['pin']}\t{pin['early']}\t{pin['late']}\t{slow['offset']}\t{row['direction']}\n")
    settings = target.timing_settings(grade, "func", work)
    settings["TARGET_GROUP_PINS"] = pins
    target.run_router("group_slack.tcl", settings, work / "group_slack.log")

    slacks = {}
    for row in target.read_table(work / "group_slack.tsv"):
        values = [row.get(column, "") for column in SLACK_COLUMNS]
        if "-" in values:
            raise target.CannotRun(f"no path into or out of {row['group']} under {grade['name']}; "
                                   f"see {work / 'group_slack.tsv'}")
        try:
            slack = {column: float(value) for column, value in zip(SLACK_COLUMNS, values)}
        except ValueError:
            slack = {}
        if not slack or not all(math.isfinite(value) for value in slack.values()):
            raise target.CannotRun(f"unreadable slack of {row['group']} under {grade['name']} "
                                   f"({' '.join(values)}); see {work / 'group_slack.tsv'}")
        slacks[row["group"]] = slack
    missing = set(rows_by_name) - set(slacks)
    if missing:
        raise target.CannotRun(f"no slack for {', '.join(sorted(missing))} under {grade['name']}")

    periods = {}
    for row in target.read_table(work / "clock_periods.tsv"):
        try:
            periods[row["clock"]] = float(row["period_ps"])
        except (KeyError, ValueError):
            raise target.CannotRun(f"unreadable clock period in {work / 'clock_periods.tsv'}")
    return slacks, periods


def compare_offsets(entry, grade, rows_by_name, rows_by_grade):
    differ = []
    for name, row in rows_by_name.items():
        for corner, label in CORNERS.items():
            own = row["figures"][corner]["offset"]
            other = rows_by_grade[name]["figures"][corner]["offset"]
            if f"{own:.1f}" != f"{other:.1f}":
                differ.append(f"{name} at {label} {other:+.1f} against {own:+.1f} ps")
    if differ:
        print(f"note  {grade['name']} offsets differ from {entry['name']}'s: {', '.join(differ)}")
    else:
        print(f"note  {grade['name']} offsets are {entry['name']}'s to 0.1 ps at SS and FF")


def join_words(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def period_words(periods, clocks):
    """Periods of the clocks, those of one period together, as words for the table's text."""
    by_period = {}
    for clock in clocks:
        if clock not in periods:
            raise target.CannotRun(f"the timer gave no period for {clock}")
        by_period.setdefault(periods[clock], []).append(clock)
    return join_words([f"{period:g} ps for {join_words(names)}" for period, names in by_period.items()])


def agree(timed, figure):
    """Whether a figure of every row reads the same to 0.1 ps under every grade."""
    names = next(iter(timed.values()))["rows"]
    return all(len({f"{figure(timing, name):.1f}" for timing in timed.values()}) == 1 for name in names)


def offset_figure(corner):
    return lambda timing, name: timing["rows"][name]["figures"][corner]["offset"]


def hold_figure(timing, name):
    return timing["slacks"][name]["hold_fast_ps"]


def write_table(path, entry, timed, leads, args):
    levels = [entry] + ([target.level(entry["partition"], args.levels)] if entry.get("partition") else [])
    if entry.get("blocks"):
        source = f"``{entry['name']}`` with every partition flat under its instance"
    else:
        source = f"``{entry['name']}`` alone from its own clock port (the top's tree is not included)"
    clocks = list(dict.fromkeys(group["clock"] for group in entry["groups"]))
    several = len(timed) > 1
    one_offset = agree(timed, offset_figure("slow")) and agree(timed, offset_figure("fast"))
    one_hold = agree(timed, hold_figure)

    method = (f"Measured on {source}, with parasitics from the routed layouts. A column whose heading names "
              "a level is timed under that level's functional constraints. "
              "An offset is the group's mean clock arrival minus the mean arrival at the clock's other registers, "
              "so a late group has a positive offset. Setup slack gained compares the worst setup slack into or "
              "out of the group at SS with the group moved back by its offset. Hold slack left is the worst hold "
              "slack into or out of the group at FF. The bank clocks have a row for their read paths, launched at "
              "the macros' rclk pins and timed out of the macros through the bank select, and one for their write "
              "paths, timed into the macros and captured at their wclk and rclk pins. Each of these rows takes the "
              "offset of its own clock pins.")

    grading = "".join(f"Under ``{name}`` the clock periods are {period_words(timing['periods'], clocks)}. "
                      for name, timing in timed.items())
    if several and one_offset:
        grading += ("Every level times the same layouts, and the clock arrivals timed under each one's constraints "
                    "give the same offsets to 0.1 ps, so the offsets are shown once. ")
    elif several:
        grading += ("The clock arrivals timed under each level's constraints do not give the same offsets to "
                    "0.1 ps, so each level has its own offset columns. ")
    if several and one_hold:
        grading += "The hold slack is the same to 0.1 ps under every level's constraints, so it is shown once."
    elif several:
        grading += "The hold slack differs between the levels' constraints, so each level has its own column."

    under = f" under ``{entry['name']}``" if several else ""
    sources = ("".join(f"At FF after derates{under}, every pin of the {name} leads the core clock's other "
                       f"registers by {lead[0]:.1f} ps or more, measured from the last common clock pin as a hold "
                       f"check sees it, and the group's mean by {lead[1]:.1f} ps with the derates on the whole "
                       "clock path. " for name, lead in leads.items())
               + f"The figures come from {target.layout_source(levels, args.run)}.")

    # Columns: heading, grade (None for a figure shown once), figure and format
    columns = []
    if one_offset:
        columns += [(f"Offset at {label} (ps)", None, offset_figure(corner), "+.1f") for corner, label in CORNERS.items()]
    for grade in timed:
        if not one_offset:
            columns += [(f"Offset at {label}, ``{grade}`` (ps)", grade, offset_figure(corner), "+.1f")
                        for corner, label in CORNERS.items()]
        columns.append((f"Worst setup slack at SS, ``{grade}`` (ps)", grade,
                        lambda timing, name: timing["slacks"][name]["setup_slow_ps"], ".1f"))
        columns.append((f"Setup slack gained, ``{grade}`` (ps)", grade,
                        lambda timing, name: timing["slacks"][name]["setup_pinned_ps"]
                        - timing["slacks"][name]["setup_removed_ps"], "+.1f"))
        if not one_hold:
            columns.append((f"Hold slack left at FF, ``{grade}`` (ps)", grade, hold_figure, ".1f"))
    if one_hold:
        columns.append(("Hold slack left at FF (ps)", None, hold_figure, ".1f"))

    lines = [
        ".. This file is generated by scripts/targets/clock_offsets.py (make target-offsets). "
        "Edit the script, not this file.",
        "",
        "Scheduled clock offsets",
        "=======================",
        "",
    ]
    for paragraph in (method, grading, sources):
        lines += [textwrap.fill(paragraph.strip(), 100), ""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Sink group",
    ]
    lines += [f"     - {heading}" for heading, *_ in columns]
    first = next(iter(timed))
    for name in timed[first]["rows"]:
        lines.append(f"   * - {name}")
        for _, grade, figure, style in columns:
            lines.append(f"     - {figure(timed[grade or first], name):{style}}")
    path.write_text("\n".join(lines) + "\n")


def options(parser):
    parser.add_argument("--table", help="write the hand-off table of offsets to this file")
    parser.add_argument("--run", help="the run that built the layouts, named in the table")
    parser.add_argument("--cross-check", metavar="PIN", help="a macro clock pin whose worst hold path at FF "
                        "is reported and compared with the own figure of its pair")
    parser.add_argument("--cross-spef", metavar="SPEF", help="the parasitics for the cross-check, such as "
                        "sign-off's own FF extraction")
    parser.add_argument("--grades", nargs="+", metavar="LEVEL", help="levels on the same layouts whose "
                        "constraints the slack columns are timed under, such as each speed grade's "
                        "(the checked level alone if not given)")


def check(report, entry, args, work):
    if not entry.get("groups"):
        raise target.CannotRun(f"{entry['name']} names no offset group")
    grades = grade_levels(entry, args)
    rows = target.arrivals(entry, "func", work)
    links = defaultdict(list)
    for row in target.read_table(work / "macro_inputs.tsv"):
        links[row["clock_pin"]].append(row["register_pin"])

    grouped = {row["pin"] for group in entry["groups"] for row in target.group_members(group, rows)}
    rows_by_name = {}
    leads = {}
    for group in entry["groups"]:
        name = f"{entry['name']} {group['name']}"
        try:
            figures = measure(group, rows, grouped)
            rows_by_name.update(path_rows(group["name"], group, figures))
        except target.CannotRun as error:
            report.cannot(f"{name} offset", str(error))
            continue
        judge_offset(report, name, group, figures)
        if "cells" in group:
            tree = target.clock_tree(work)
            judge_bank(report, entry["name"], name, figures, links, tree)
            leads[group["name"]] = figures["lead"]
            if args.cross_check:
                cross_check(report, entry["name"], entry, args, work, figures["fast"], tree, figures["leads"])

    if not rows_by_name:
        return
    measured = [group for group in entry["groups"]
                if group["name"] in rows_by_name or f"{group['name']}, read paths" in rows_by_name]
    timed = {}
    for grade in grades:
        rows_by_grade, grade_work = grade_rows(entry, grade, measured, rows_by_name, work)
        slacks, periods = group_slack(rows_by_grade, grade_work, grade)
        timed[grade["name"]] = {"rows": rows_by_grade, "slacks": slacks, "periods": periods}
        for name, slack in slacks.items():
            print(f"note  {grade['name']} {name}: setup {slack['setup_slow_ps']:.1f} ps at SS, gained "
                  f"{slack['setup_pinned_ps'] - slack['setup_removed_ps']:+.1f} ps by the offset, "
                  f"hold {slack['hold_fast_ps']:.1f} ps at FF")
        if rows_by_grade is not rows_by_name:
            compare_offsets(entry, grade, rows_by_name, rows_by_grade)
    if args.table:
        write_table(Path(args.table), entry, timed, leads, args)


if __name__ == "__main__":
    target.main(__doc__, check, options)
