#!/usr/bin/env python3
"""Cells and connections of one synthesized module, as a table for the ECO stage.

Each line is: instance, cell, pin, net. A net that is a port bit of the module
is written as port:NAME or port:NAME[BIT], and nets joined by an assign
statement are written under one name.
"""

import argparse
import re
import sys
from pathlib import Path


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_module(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"module {top} is not in the netlist")
    body = match.group(2)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.MULTILINE):
        for name in names.split(","):
            ports[unescape(name)] = (direction, width.strip())

    # Nets joined by assign statements, each set under the port bit or the first name
    joined = {}

    def root(net):
        while joined.get(net, net) != net:
            net = joined[net]
        return net

    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.MULTILINE):
        left, right = root(unescape(left)), root(unescape(right))
        if left != right:
            if is_port(right, ports):
                joined[left] = right
            else:
                joined[right] = left

    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for cell, instance, connections in pattern.findall(body):
        if cell in ("module", "assign", "input", "output", "wire"):
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            net = root(unescape(net))
            if re.fullmatch(r"\d+'[bh][01]", net):
                sys.exit(f"{unescape(instance)}/{pin} is tied to {net}; the ECO stage takes no constants")
            cells.append((unescape(instance), cell, pin, f"port:{net}" if is_port(net, ports) else net))
    return cells


def is_port(net, ports):
    return re.sub(r"\[\d+\]$", "", net) in ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    args = parser.parse_args()
    cells = read_module(Path(args.netlist).read_text(), args.top)
    if not cells:
        sys.exit(f"module {args.top} has no cells")
    lines = ["instance\tcell\tpin\tnet"] + ["\t".join(row) for row in cells]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.top}: {len({row[0] for row in cells})} cells, {len(cells)} connections")


if __name__ == "__main__":
    main()
