#!/usr/bin/env python3
"""Nets of a released top netlist that carry the terms ECO 2's logic reads.

The netlist is simulated without delays on random patterns, with every
flop's output free and the ring word register biased towards executed
requests at low addresses. A net whose patterns equal a term, or its
complement, is listed with its driver. The ECO stage (eco_netlist.tcl)
names the nets it taps; this script is how they were found.
"""

import argparse
import glob
import gzip
import random
import re
from pathlib import Path

PATTERNS = 1024
ALL = (1 << PATTERNS) - 1
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")


def cell_functions(lib_dir):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*VT_TT_*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                head = head[:head.find("timing")] if "timing" in head else head
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", head)
                if function and re.search(r"direction\s*:\s*\"?output", head):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin.group(1)] = compile(expression, cell.group(1), "eval")
            functions[cell.group(1)] = outputs
    return functions


def read_netlist(path):
    """Cells of a flat netlist: (cell, instance, {pin: net})."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    cells = []
    for statement in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = statement.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections)}
        cells.append((cell, name.strip().lstrip("\\"), pins))
    return cells


def ring_words(seed):
    """Ring words and valid bits, most of them requests executed at low addresses."""
    generator = random.Random(seed)
    words = []
    for _ in range(PATTERNS):
        address = generator.randrange(32) if generator.random() < 0.6 else generator.randrange(256)
        hop = 0 if generator.random() < 0.8 else generator.randrange(64)
        word = (int(generator.random() < 0.8) << 31) | (generator.getrandbits(1) << 30) | (hop << 24) \
            | (address << 16) | generator.getrandbits(16)
        words.append((word, int(generator.random() < 0.9)))
    return words


def simulate(cells, functions, words, seed):
    generator = random.Random(seed + 1)
    values = {}
    drivers = {}
    pending = []
    for cell, name, pins in cells:
        outputs = functions.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell), {})
        if cell.startswith(SEQUENTIAL) or not outputs or not set(outputs) & set(pins):
            for pin in ("QN", "Q", "Y", "L", "H", "GCLK", "CON", "SN"):
                if pin in pins:
                    drivers[pins[pin]] = (name, pin)
                    values[pins[pin]] = 0 if cell.startswith("TIELO") else ALL if cell.startswith("TIEHI") \
                        else generator.getrandbits(PATTERNS)
            continue
        for pin in outputs:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
        pending.append((pins, outputs))

    # The ring word register holds the biased words; its outputs are QN
    for cell, name, pins in cells:
        bit = re.match(r"u_ring\.in_data\[(\d+)\]\$", name)
        if bit:
            values[pins["QN"]] = sum((((word >> int(bit.group(1))) & 1) ^ 1) << index
                                     for index, (word, _) in enumerate(words))
        elif name.startswith("u_ring.in_valid$"):
            values[pins["QN"]] = sum((valid ^ 1) << index for index, (_, valid) in enumerate(words))

    while pending:
        waiting = []
        for pins, outputs in pending:
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if any(net not in values and net in drivers for net in inputs.values()):
                waiting.append((pins, outputs))
                continue
            scope = {pin: values.setdefault(net, generator.getrandbits(PATTERNS)) for pin, net in inputs.items()}
            for pin, code in outputs.items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, scope) & ALL
        if len(waiting) == len(pending):
            raise SystemExit(f"{len(waiting)} cells sit on a combinational loop or an undriven net")
        pending = waiting
    return values, drivers


def terms(cells, values):
    """The terms ECO 2's logic reads, in the ring word register's bits."""
    outputs = {name: pins for _, name, pins in cells}

    def state(name):
        return ~values[outputs[name]["QN"]] & ALL

    def both(*signals):
        result = ALL
        for signal in signals:
            result &= signal
        return result

    def either(*signals):
        result = 0
        for signal in signals:
            result |= signal
        return result

    bit = {index: state(f"u_ring.in_data[{index}]$_DFF_P_") for index in range(32)}
    address = [bit[16 + index] for index in range(8)]
    execute = both(state("u_ring.in_valid$_SDFF_PP0_"), bit[31], *[~bit[24 + index] & ALL for index in range(6)])

    def at(*values_wanted):
        return either(*[both(*[address[index] if (value >> index) & 1 else ~address[index] & ALL
                               for index in range(8)]) for value in values_wanted])

    low = both(*[~address[index] & ALL for index in range(4, 8)])
    return {
        "execute": execute,
        "write access": both(execute, bit[30]),
        "address 0x01": at(1),
        "execute at 0x00 or 0x08": both(execute, at(0, 8)),
        "execute at 0x09": both(execute, at(9)),
        "execute at 0x02 (STATUS read)": both(execute, at(2)),
        "address 0x00 to 0x0F": low,
        "address 0x10 to 0x1F": both(~address[7] & ALL, ~address[6] & ALL, ~address[5] & ALL, address[4]),
        "address bit 3": address[3],
        "data bit 2": bit[2],
        "ring reset, synchronized": state("u_ring.u_rst_sync.rst_n$_DFF_P_"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the released top's final netlist")
    parser.add_argument("--libs", default="/opt/orfs/flow/platforms/asap7/lib/NLDM", help="folder of the cell libraries")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    values, drivers = simulate(cells, cell_functions(args.libs), ring_words(args.seed), args.seed)
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)
    for name, value in terms(cells, values).items():
        for polarity, wanted in (("", value), ("not ", ~value & ALL)):
            nets = [f"{net} ({'/'.join(drivers[net])})" for net in by_value.get(wanted, []) if net in drivers]
            print(f"{polarity}{name}: {', '.join(nets) if nets else 'none'}")


if __name__ == "__main__":
    main()
