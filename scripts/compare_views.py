#!/usr/bin/env python3
"""Compare the hand-off views of two speed grades, pair by pair."""

import argparse
import difflib
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when", "related_pg_pin")
TABLES = ("values", "index_1", "index_2", "index_3")


class CompareError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []


def tokens(text, name):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CompareError(f"{name}: cannot read {text[position:match.start()][:40]!r}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise CompareError(f"{name}: cannot read {text[position:][:40]!r}")


def parse_liberty(path):
    stream = list(tokens(path.read_text(), path.name))
    index = 0

    def peek():
        if index >= len(stream):
            raise CompareError(f"{path.name}: ends inside a group")
        return stream[index]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token != expected:
            raise CompareError(f"{path.name}: expected {expected!r} but found {token!r} (token {index})")
        index += 1
        return token

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if peek() == ":":
                take(":")
                value = take()
                while peek() != ";":
                    value += " " + take()
                take(";")
                group.attributes.append((name, value.strip('"')))
                continue
            values = arguments()
            if peek() == "{":
                take("{")
                child = Group(name, values)
                body(child)
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.attributes.append((name, values))

    kind = take()
    root = Group(kind, arguments())
    take("{")
    body(root)
    if index != len(stream):
        raise CompareError(f"{path.name}: text after the library group")
    return root


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    try:
        return [float(item) for item in value.replace(",", " ").split()]
    except ValueError:
        return None


def flatten(group, prefix, entries, templates):
    """Every attribute under a key of the groups above it, unnamed groups by their arc.

    Tables are keyed by their kind and carry their template's axes, since the
    writer numbers templates in the order it meets them."""
    seen = {}
    for child in group.groups:
        if child.kind.endswith("_template"):
            continue
        template = child.args[0] if len(child.args) == 1 else None
        if template in templates:
            label = child.kind
        elif child.args:
            label = f"{child.kind} {' '.join(child.args)}"
        else:
            attributes = dict(child.attributes)
            label = " ".join([child.kind] + [f"{key}={attributes[key]}" for key in ARC_KEYS if key in attributes])
        seen[label] = seen.get(label, 0) + 1
        if seen[label] > 1:
            label += f" #{seen[label]}"
        flatten(child, prefix + (label,), entries, templates)
        if template in templates:
            for name, value in templates[template]:
                entries[prefix + (label, f"template {name}")] = value
    counts = {}
    for name, value in group.attributes:
        counts[name] = counts.get(name, 0) + 1
        key = prefix + ((name if counts[name] == 1 else f"{name} #{counts[name]}"),)
        entries[key] = value


def describe(key):
    parts = [part for part in key if not part.startswith("library ")]
    return ", ".join(parts)


def compare_liberty(first, second, grades):
    trees = [parse_liberty(path) for path in (first, second)]
    for tree, grade in zip(trees, grades):
        if tree.kind != "library" or len(tree.args) != 1:
            raise CompareError(f"{first.name}: no library group")
        tree.args = [tree.args[0].replace(f"_{grade}", "")]
    entries = []
    for tree in trees:
        templates = {child.args[0]: child.attributes for child in tree.groups
                     if child.kind.endswith("_template") and len(child.args) == 1}
        top = Group("", [])
        top.groups.append(tree)
        flat = {}
        flatten(top, (), flat, templates)
        entries.append(flat)
    lines = []
    arcs = set()
    for key in sorted(set(entries[0]) | set(entries[1])):
        if key not in entries[1]:
            lines.append(f"  only in {grades[0]}: {describe(key)}")
            arcs.add(key[:-1])
            continue
        if key not in entries[0]:
            lines.append(f"  only in {grades[1]}: {describe(key)}")
            arcs.add(key[:-1])
            continue
        values = [entries[0][key], entries[1][key]]
        if values[0] == values[1]:
            continue
        arcs.add(key[:-1])
        name = key[-1].split(" #")[0]
        tables = [numbers(value) for value in values]
        if name in TABLES and None not in tables and len(tables[0]) == len(tables[1]):
            changes = [(index, b - a) for index, (a, b) in enumerate(zip(*tables)) if a != b]
            index, change = max(changes, key=lambda item: abs(item[1]))
            where = f"entry {index}"
            if isinstance(values[0], list) and len(values[0]) > 1:
                where = f"row {index // (len(tables[0]) // len(values[0]))}, column {index % (len(tables[0]) // len(values[0]))}"
            lines.append(f"  {describe(key)}: {len(changes)} of {plural(len(tables[0]), 'value')} differ, most at {where}"
                         f" ({tables[0][index]:g} in {grades[0]}, {tables[1][index]:g} in {grades[1]}, {change:+g})")
        else:
            shown = [" ".join(value) if isinstance(value, list) else value for value in values]
            lines.append(f"  {describe(key)}: {shown[0]} in {grades[0]}, {shown[1]} in {grades[1]}")
    summary = f"differ in {plural(len(lines), 'attribute')} of {plural(len(arcs), 'group')}" if lines else "equal"
    return summary, lines


def sdc_commands(path):
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append((start, " ".join((pending + line).split())))
        pending = ""
    if pending:
        raise CompareError(f"{path.name}: ends in a continued line")
    return commands


def compare_sdc(first, second, grades):
    commands = [sdc_commands(path) for path in (first, second)]
    texts = [[text for _, text in listing] for listing in commands]
    lines = []
    matcher = difflib.SequenceMatcher(None, texts[0], texts[1], autojunk=False)
    for tag, first_start, first_end, second_start, second_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for number, text in commands[0][first_start:first_end]:
            lines.append(f"  {grades[0]} line {number}: {text}")
        for number, text in commands[1][second_start:second_end]:
            lines.append(f"  {grades[1]} line {number}: {text}")
    changed = sum(1 for opcode in matcher.get_opcodes() if opcode[0] != "equal")
    summary = f"differ in {plural(changed, 'run')} of commands" if lines else f"equal ({plural(len(texts[0]), 'command')})"
    return summary, lines


def compare_bytes(first, second, grades):
    return ("equal" if first.read_bytes() == second.read_bytes() else "differ"), []


def pairs(folder, level, grades):
    found = {}
    for grade in grades:
        prefix = f"{level}_{grade}_"
        for path in sorted(folder.glob(prefix + "*")):
            found.setdefault(level + "_" + path.name[len(prefix):], {})[grade] = path
    if not found:
        raise CompareError(f"{folder} holds no views of {level} named by grade")
    for name, paths in found.items():
        for grade in grades:
            if grade not in paths:
                raise CompareError(f"{name}: {grade} has no view")
            if paths[grade].stat().st_size == 0:
                raise CompareError(f"{paths[grade]} is empty")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--grades", nargs=2, required=True)
    parser.add_argument("--per-grade", action="append", default=[], metavar="PATTERN",
                        help="grade-free view names that may differ; every other view must be equal")
    arguments = parser.parse_args()
    grades = arguments.grades

    try:
        found = pairs(arguments.folder, arguments.level, grades)
        report = [f"{arguments.level}: views of {grades[0]} against {grades[1]}", ""]
        equal = []
        differing = []
        unexpected = []
        for name in sorted(found):
            first, second = (found[name][grade] for grade in grades)
            compare = {".lib": compare_liberty, ".sdc": compare_sdc}.get(first.suffix, compare_bytes)
            summary, lines = compare(first, second, grades)
            report.append(f"{name}: {summary}")
            report.extend(lines)
            if summary.startswith("equal"):
                equal.append(name)
            else:
                differing.append(name)
                if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.per_grade):
                    unexpected.append(name)
    except (CompareError, OSError, ValueError) as error:
        print(f"compare_views: {error}")
        return 2

    report.append("")
    report.append(f"Serve both grades ({len(equal)}): {' '.join(equal) if equal else 'none'}")
    report.append(f"Differ by grade ({len(differing)}): {' '.join(differing) if differing else 'none'}")
    for name in unexpected:
        report.append(f"FAIL {name} differs between the grades, but is taken to serve both")
    print("\n".join(report))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
