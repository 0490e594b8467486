#!/usr/bin/env python3
"""Holds the released wires of a DEF while the router connects the changed nets.

hold: writes a DEF for the router in which every net outside the changed list
becomes a special net whose wires are fixed shapes, so that the router can
neither move nor rip them up, and the changed nets are left to be routed.
splice: copies the changed nets, as routed in that DEF, into the patched DEF.
"""

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(?P<head>NETS|SPECIALNETS) (?P<count>\d+) ;\n(?P<body>.*?)^END (?P=head)\n", re.S | re.M)
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"


def layer_widths(lef):
    widths = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
    return widths


def nondefault_widths(text):
    rules = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if block:
        for rule in re.split(r"^\s+- ", block.group(1), flags=re.M)[1:]:
            name = rule.split()[0]
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


def sections(text):
    found = {match.group("head"): match for match in SECTION.finditer(text)}
    if set(found) != {"NETS", "SPECIALNETS"}:
        sys.exit(f"the DEF lacks a NETS or SPECIALNETS section ({', '.join(found) or 'neither'})")
    return found


def entries(body):
    """Each net's text, from its '- name' line to its closing semicolon."""
    items = []
    for chunk in re.split(r"^(?=\s+- )", body, flags=re.M):
        if chunk.strip():
            items.append((chunk.split()[1], chunk))
    return items


def special_shapes(entry, widths, rules):
    """The wires of a regular net as special ones: a RECT for each segment or patch, and its vias."""
    head, _, routing = entry.partition("+ ROUTED")
    if not routing:
        return None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    shapes = []
    for statement in re.split(r"\bNEW\b", routing.rstrip().rstrip(";")):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        tapered = "TAPER" in words
        width = widths[layer] if tapered or layer not in rule_widths else rule_widths[layer]
        points = re.findall(POINT, statement)
        rest = re.sub(POINT, " ", statement).split()[1:]
        rest = [word for word in rest if word != "TAPER"]
        if not points:
            raise ValueError(f"no point in '{statement.strip()}'")
        x, y = int(points[0][0]), int(points[0][1])
        if len(points) == 2:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            half = width // 2
            shapes.append(("rect", layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))
        elif rest[:1] == ["RECT"]:
            box = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]]
            shapes.append(("rect", layer, x + box[0], y + box[1], x + box[2], y + box[3]))
        elif len(rest) == 1:
            shapes.append(("via", layer, x, y, rest[0]))
        else:
            raise ValueError(f"unread wire statement '{statement.strip()}'")
    return head.rstrip(), shapes


def hold(args):
    text = Path(args.def_in).read_text()
    changed = set(Path(args.changed).read_text().split())
    widths = layer_widths(args.lef)
    rules = nondefault_widths(text)
    found = sections(text)
    nets = entries(found["NETS"].group("body"))
    names = {name for name, _ in nets}
    missing = changed - names
    if missing:
        sys.exit(f"changed nets not in the DEF: {' '.join(sorted(missing))}")

    routed, held = [], []
    for name, entry in nets:
        if name in changed:
            routed.append(entry.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip() + " ;\n")
            continue
        result = special_shapes(entry, widths, rules)
        if result is None:
            routed.append(entry)
            continue
        head, shapes = result
        lines = [head.replace(" + NONDEFAULTRULE", " + NONDEFAULTRULE_").split(" + NONDEFAULTRULE_")[0]]
        first = True
        for shape in shapes:
            if shape[0] == "via":
                _, layer, x, y, via = shape
                lines.append(f"      {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
                first = False
        for shape in shapes:
            if shape[0] == "rect":
                _, layer, x1, y1, x2, y2 = shape
                lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        held.append("\n".join(lines) + " ;\n")

    special_body = found["SPECIALNETS"].group("body") + "".join(held)
    special_count = int(found["SPECIALNETS"].group("count")) + len(held)
    out = text[:found["SPECIALNETS"].start()] + f"SPECIALNETS {special_count} ;\n{special_body}END SPECIALNETS\n"
    out += text[found["SPECIALNETS"].end():found["NETS"].start()]
    out += f"NETS {len(routed)} ;\n{''.join(routed)}END NETS\n" + text[found["NETS"].end():]
    Path(args.def_out).write_text(out)
    print(f"{len(held)} nets held as special wires, {len(routed)} left as nets, {len(changed)} of them to route")


def splice(args):
    patched = Path(args.def_in).read_text()
    routed_text = Path(args.routed).read_text()
    changed = set(Path(args.changed).read_text().split())
    routed = dict(entries(sections(routed_text)["NETS"].group("body")))
    found = sections(patched)
    out_entries = []
    done = 0
    for name, entry in entries(found["NETS"].group("body")):
        if name in changed:
            if name not in routed or "+ ROUTED" not in routed[name]:
                sys.exit(f"the router left {name} without wires")
            entry = routed[name]
            done += 1
        out_entries.append(entry)
    if done != len(changed):
        sys.exit(f"{len(changed) - done} changed nets are not in the patched DEF")
    body = "".join(out_entries)
    out = patched[:found["NETS"].start()] + f"NETS {len(out_entries)} ;\n{body}END NETS\n" + patched[found["NETS"].end():]
    Path(args.def_out).write_text(out)
    print(f"{done} routed nets spliced into {args.def_out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("def_in")
    hold_parser.add_argument("changed")
    hold_parser.add_argument("lef", help="technology LEF, for the layers' widths")
    hold_parser.add_argument("def_out")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("def_in")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("changed")
    splice_parser.add_argument("def_out")
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
