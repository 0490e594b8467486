#!/usr/bin/env python3
"""Workload power of the top by clock network, unit, register file and partition."""

import argparse
import csv
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
# The limits of the configuration whose run is broken down, for the register
# files' allowance, and the partition's own run beside it (--grade2 takes speed
# grade 2's)
LIMITS = {False: ROOT / "signoff" / "sdd_top.limits.toml", True: ROOT / "signoff" / "sdd_top_grade2.limits.toml"}
PARTITION_RUN = {False: "signoff", True: "signoff_grade2"}
REGISTER_FILE = "fakeregfile_128x64"
PARTITION = "sdd_lane"
TOLERANCE_MW = 0.05

# ASAP7 cell kinds and pins, every pin not named here being an input
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_PINS = {"SI", "SE"}
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Instance names of the router's hold repair and of spare cells
HOLD = re.compile(r"hold\d+")
SPARE = re.compile(r"spare_")

BANK_UNIT = "Bank input registers"
PORT_UNIT = "Ports"
PARTITION_UNIT = "Partition inputs"
SPARE_UNIT = "Spare cells"
UNREACHED_UNIT = "Logic that reaches no endpoint"

# Units by instance name, each register matching exactly one. The banks'
# clock gates are no registers, but the logic of their enables goes to the
# banks' unit like the rest of the banks' inputs.
UNITS = [
    ("FIFOs", r"u_fifo\d+\."),
    ("Lane interfaces", r"u_lane_if\d+\."),
    ("Lane erasure", r"u_erase\d+\."),
    ("Write crossbar", r"u_wxbar\d+\.word"),
    (BANK_UNIT, r"u_wxbar\d+\.(bank_|data_q|mask_q)|u_bank\d+\."),
    ("Read crossbar", r"u_rxbar\d+\."),
    ("Frame sequencer", r"u_seq\."),
    ("Ring node", r"u_ring\."),
    ("Synchronizers and resets", r"u_\w*(sync|core)\w*\."),
]


class Failure(Exception):
    pass


def unit_of(name):
    units = [unit for unit, pattern in UNITS if re.match(pattern, name)]
    if len(units) != 1:
        raise Failure(f"{name} falls in {len(units)} units ({', '.join(units) or 'none'})")
    return units[0]


# Sign-off results

def read_report(folder, grade2):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    report = json.loads(path.read_text())
    if not isinstance(report.get("figures", {}).get("power_mw"), (int, float)):
        raise Failure(f"{path} gives no power_mw")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    quoted = [m for note in notes
              if (m := re.fullmatch(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run", note))]
    if len(quoted) != 1:
        raise Failure(f"{path} has no note on the power of {PARTITION}")
    partition_mw = float(quoted[0][1])
    source = "the note of the top's power check, rounded to 0.01 mW"

    # Take the partition's own report instead where the top's inputs list it
    # and its checksum still matches, because the note is rounded
    own = f"build/{PARTITION}/{PARTITION_RUN[grade2]}/report.json"
    own_path = folder / "../../.." / own
    if own in report.get("inputs", {}) and own_path.is_file():
        if hashlib.sha256(own_path.read_bytes()).hexdigest() == report["inputs"][own]:
            exact = json.loads(own_path.read_text())["figures"]["power_mw"]
            if abs(exact - partition_mw) > 0.005:
                raise Failure(f"{own_path} gives {exact} mW and the top's note {partition_mw} mW")
            partition_mw = exact
            source = f"the partition's own sign-off report, ``{own}``"
    return report, partition_mw, source


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = {}
    with path.open(newline="") as table:
        lines = csv.reader(table, delimiter="\t")
        if next(lines, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path} has no header line")
        for number, line in enumerate(lines, 2):
            try:
                name, cell, *watts = line
                internal, switching, leakage, total = map(float, watts)
            except ValueError:
                raise Failure(f"{path} line {number} cannot be parsed: {line}") from None
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise Failure(f"{path} line {number}: the parts do not add up to total_w")
            if name in rows:
                raise Failure(f"{path} line {number}: {name} is listed twice")
            rows[name] = (cell, total * 1e3)
    return rows


def read_directions(folder):
    directions = defaultdict(dict)
    for library in sorted((folder / "power").glob("macro*.lib")):
        cell = pin = None
        text = library.read_text()
        for group, name, direction in re.findall(r'\b(cell|pin|bus)\s*\(\s*"?(\w+)|\bdirection\s*:\s*(\w+)', text):
            if group == "cell":
                cell, pin = name, None
            elif group:
                pin = name
            elif cell and pin:
                directions[cell].setdefault(pin, direction)
    return directions


# Netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise Failure(f"{path} is missing")
        self.path, self.text = path, path.read_text()
        found = [(m[0], m.start()) for m in TOKEN.finditer(self.text) if not m[0].startswith(("//", "/*"))]
        self.tokens = [token[1:] if token[0] == "\\" else token for token, _ in found]
        self.starts = [start for _, start in found]
        self.position = 0
        self.ranges, self.ports, self.cells, self.pins, self.aliases = {}, {}, {}, {}, []
        self.parse()

    def fail(self, message):
        line = self.text.count("\n", 0, self.starts[min(self.position, len(self.starts) - 1)]) + 1
        raise Failure(f"{self.path} line {line}: {message}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path} ends early")
        token = self.tokens[self.position]
        if expected and token != expected:
            self.fail(f"expected {expected!r} and found {token!r}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail(f"expected a number and found {token!r}")
        return int(token)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def bits_of(self, name):
        low, high = self.ranges.get(name, (None, None))
        return [name] if low is None else [f"{name}[{i}]" for i in range(high, low - 1, -1)]

    def bits(self):
        if self.peek() == "{":
            self.take()
            bits = self.bits()
            while self.take() == ",":
                bits += self.bits()
            return bits
        token = self.take()
        if re.fullmatch(r"\d+'\w+", token):
            return [None] * int(token.split("'")[0])
        if token.isdigit() or re.fullmatch(r"[^\w$]", token):
            self.fail(f"{token!r} is no net")
        if self.peek() != "[":
            return self.bits_of(token)
        self.take()
        first = self.number()
        if self.take() == "]":
            return [f"{token}[{first}]"]
        second = self.number()
        self.take("]")
        step = -1 if first >= second else 1
        return [f"{token}[{i}]" for i in range(first, second + step, step)]

    def parse(self):
        self.take("module")
        if self.take() != "sdd_top":
            self.fail("the module is not sdd_top")
        while self.take() != ";":
            pass
        while (keyword := self.take()) != "endmodule":
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.take()
                    high = self.number()
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    span = (min(low, high), max(low, high))
                while True:
                    name = self.take()
                    if span:
                        self.ranges[name] = span
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right):
                    self.fail("the assign's sides differ in width")
                self.aliases += [pair for pair in zip(left, right) if all(pair)]
            else:
                name = self.take()
                self.cells[name], self.pins[name] = keyword, {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    self.pins[name][pin] = self.bits() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
        if self.peek() is not None:
            self.fail("text after the end of module sdd_top")


def connect(netlist, directions):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[find(left)] = find(right)

    driver, sinks = {}, defaultdict(list)
    for port, direction in netlist.ports.items():
        for bit in netlist.bits_of(port):
            if direction == "input":
                driver[find(bit)] = (port, None)
            else:
                sinks[find(bit)].append((port, None))
    for name, cell in netlist.cells.items():
        standard = "_ASAP7_" in cell
        if not standard and cell not in directions:
            raise Failure(f"no pin directions for {cell} (instance {name})")
        for pin, bits in netlist.pins[name].items():
            output = pin in CELL_OUTPUTS if standard else directions[cell].get(pin) == "output"
            for net in map(find, filter(None, bits)):
                if not output:
                    sinks[net].append((name, pin))
                elif net in driver:
                    raise Failure(f"net {net} has two drivers, {driver[net][0]} and {name}")
                else:
                    driver[net] = (name, pin)
    outputs = defaultdict(list)
    for net, (name, _) in driver.items():
        outputs[name].append(net)
    return sinks, outputs


# Clock networks

def trace_clocks(netlist, sinks, outputs, clocks):
    network, clocked = {}, set()
    for clock in clocks:
        todo = netlist.bits_of(clock)
        while todo:
            for name, pin in sinks.get(todo.pop(), []):
                cell = netlist.cells.get(name, "port")
                if (BUFFER.match(cell) and pin == "A") or (GATE.match(cell) and pin == "CLK"):
                    if network.setdefault(name, clock) != clock:
                        raise Failure(f"{name} is on the networks of both {network[name]} and {clock}")
                    todo += outputs[name]
                elif ((REGISTER.match(cell) and pin == "CLK") or (cell == REGISTER_FILE and pin in ("rclk", "wclk"))
                      or (cell == PARTITION and pin == "lane_clk")):
                    clocked.add(name)
                else:
                    raise Failure(f"the network of {clock} reaches {name}/{pin} ({cell}), which is no clock pin")
    return network, clocked


# Logic by the endpoints it reaches

def assign_logic(netlist, sinks, outputs, logic, units):
    endpoints, masks, reached = {}, defaultdict(int), {}

    def endpoint(name, pin):
        if (name, pin) not in endpoints:
            cell = netlist.cells.get(name)
            unit = (PORT_UNIT if cell is None else PARTITION_UNIT if cell == PARTITION
                    else BANK_UNIT if cell == REGISTER_FILE else SPARE_UNIT if SPARE.match(name) else units.get(name))
            if unit is None:
                raise Failure(f"logic reaches {name}/{pin} ({cell}), which is no endpoint")
            endpoints[name, pin] = 1 << len(endpoints)
            masks[unit, pin in SCAN_PINS] |= endpoints[name, pin]
        return endpoints[name, pin]

    # Endpoints as bits of an integer, gathered depth first from each cell
    def reach(name, path):
        if name not in reached:
            if name in path:
                raise Failure(f"combinational loop through {name}")
            path.add(name)
            bits = 0
            for net in outputs[name]:
                for sink, pin in sinks.get(net, []):
                    bits |= reach(sink, path) if sink in logic else endpoint(sink, pin)
            path.discard(name)
            reached[name] = bits
        return reached[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(logic) + 1000))
    # Most functional endpoints first, then most scan pins, then the order of the units
    order = [unit for unit, _ in UNITS] + [PORT_UNIT, PARTITION_UNIT, SPARE_UNIT]
    chosen = {}
    for name in logic:
        bits = reach(name, set())
        counts = {unit: ((bits & masks[unit, False]).bit_count(), (bits & masks[unit, True]).bit_count(),
                         -order.index(unit)) for unit in order}
        best = max(order, key=counts.get)
        chosen[name] = best if counts[best][:2] != (0, 0) else UNREACHED_UNIT
    return chosen


# Breakdown of one build

def breakdown(folder, netlist_path, run, grade2=False):
    report, partition_mw, partition_source = read_report(folder, grade2)
    power = read_instances(folder)
    figures = report["figures"]
    limits = LIMITS[grade2]
    if not limits.is_file():
        raise Failure(f"{limits} is missing")
    allowance_mw = tomllib.loads(limits.read_text())["power"]["macro_mw"][REGISTER_FILE]

    # The table, the allowance and the partitions against the block's figure
    table = sum(watts for _, watts in power.values())
    added = sum(allowance_mw if cell == REGISTER_FILE else partition_mw if cell == PARTITION else 0.0
                for cell, _ in power.values())
    if abs(table + added - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"{folder}: instances.tsv gives {table:.3f} mW, with the register-file allowance and the "
                      f"partitions {table + added:.3f} mW, but power_mw is {figures['power_mw']:.3f} mW")

    netlist = Netlist(netlist_path)
    sinks, outputs = connect(netlist, read_directions(folder))

    # Every instance has its row, and every other row is a physical cell at 0 W
    for name, cell in netlist.cells.items():
        if power.get(name, (None,))[0] != cell:
            raise Failure(f"{name} ({cell}) has no row of its cell in {folder}/power/instances.tsv")
    for name, (cell, watts) in power.items():
        if name not in netlist.cells and not (PHYSICAL.match(cell) and watts == 0):
            raise Failure(f"{name} ({cell}) is in {folder}/power/instances.tsv but not in the netlist")

    clocks = [key[7:-3] for key in figures if re.fullmatch(r"period_\w+_ns", key) and key[7:-3] in netlist.ports]
    if not clocks:
        raise Failure(f"{folder}/report.json names no clock port of the netlist")
    network, clocked = trace_clocks(netlist, sinks, outputs, clocks)

    units, logic, spare, banks, partitions = {}, set(), [], [], []
    for name, cell in netlist.cells.items():
        if cell == REGISTER_FILE:
            banks.append(name)
        elif cell == PARTITION:
            partitions.append(name)
        elif name in network or PHYSICAL.match(cell):
            continue
        elif SPARE.match(name):
            spare.append(name)
            if not REGISTER.match(cell):
                logic.add(name)
        elif REGISTER.match(cell) or GATE.match(cell):
            if name not in clocked:
                raise Failure(f"{name} ({cell}) is on no clock network")
            units[name] = unit_of(name)
        else:
            logic.add(name)
    for name in network:
        if GATE.match(netlist.cells[name]):
            units[name] = unit_of(name)
    chosen = assign_logic(netlist, sinks, outputs, logic, units)

    # Rows of the tables
    rows = defaultdict(lambda: {"count": 0, "registers": 0.0, "logic": 0.0, "hold": 0.0})
    for name, unit in units.items():
        if name not in network:
            rows[unit]["count"] += 1
            rows[unit]["registers"] += power[name][1]
    # Spare cells, in use by an ECO or not, count apart
    rows[SPARE_UNIT]["count"] = sum(1 for name in spare if REGISTER.match(netlist.cells[name]))
    for name in spare:
        rows[SPARE_UNIT]["registers" if REGISTER.match(netlist.cells[name]) else "logic"] += power[name][1]
    for name, unit in chosen.items():
        if not SPARE.match(name):
            rows[unit]["hold" if HOLD.fullmatch(name) else "logic"] += power[name][1]
    for row in rows.values():
        row["total"] = row["registers"] + row["logic"] + row["hold"]
    clock_rows = {clock: {"count": 0, "total": 0.0} for clock in clocks}
    for name, clock in network.items():
        clock_rows[clock]["count"] += 1
        clock_rows[clock]["total"] += power[name][1]

    build = {
        "name": report.get("name", folder.parent.name), "run": run, "netlist": netlist_path,
        "sha": hashlib.sha256(netlist_path.read_bytes()).hexdigest()[:12],
        "power": figures["power_mw"], "clocks": clock_rows, "units": dict(rows),
        "unreached": sorted(name for name, unit in chosen.items() if unit == UNREACHED_UNIT and not SPARE.match(name)),
        "cell_count": len(network) + len(units) - len(set(units) & set(network)) + len(logic) + len(spare),
        "banks": sum(power[name][1] for name in banks), "bank_count": len(banks),
        "allowance": allowance_mw * len(banks), "allowance_each": allowance_mw,
        "partitions": partition_mw * len(partitions), "partition_each": partition_mw,
        "partition_count": len(partitions), "partition_source": partition_source,
        "notes": report["checks"]["power"].get("notes", []),
    }
    build["clock"] = sum(row["total"] for row in clock_rows.values())
    build["cells"] = build["clock"] + sum(row["total"] for row in rows.values())
    build["own"] = build["power"] - build["partitions"] - build["allowance"]

    # The breakdown against the table and sign-off's own groups
    if abs(build["cells"] + build["banks"] - table) > TOLERANCE_MW:
        raise Failure(f"{folder}: the breakdown adds up to {build['cells'] + build['banks']:.3f} mW "
                      f"of the table's {table:.3f} mW")
    registers = sum(row["registers"] for row in rows.values())
    groups = {
        "macro_power_mw": build["banks"] + build["allowance"] + build["partitions"],
        "clock_power_mw": build["clock"],
        "sequential_power_mw": registers,
        "combinational_power_mw": build["cells"] - build["clock"] - registers,
    }
    for key, value in groups.items():
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{folder}/report.json gives no {key}")
        if abs(value - figures[key]) > TOLERANCE_MW:
            raise Failure(f"{folder}: the breakdown gives {value:.3f} mW where {key} is {figures[key]:.3f} mW")
    return build


# Document

def mw(value):
    return "none" if value is None else f"{value:,.3f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def phrase(unit):
    return unit if unit[:2].isupper() else unit.lower()


def paragraph(text):
    return [textwrap.fill(text, 100), ""]


def write_document(path, after, before, grade2=False):
    compare = [f"Before, run {before['run']} (mW)"] if before else []

    def beside(value):
        return [mw(value)] if before else []

    def ranked(names, size):
        return sorted(names, key=lambda name: (-size(name), name))

    lines = [
        ".. This file is generated by scripts/power_breakdown.py (make power-breakdown%s). Edit the script, not this file."
        % ("-grade2" if grade2 else ""),
        "",
    ]
    title = "Workload power of the top at speed grade 2" if grade2 else "Workload power of the top"
    lines += [title, "=" * len(title), ""]
    if grade2:
        lines += paragraph(
            "The same layout as in *Workload power of the top*, under speed grade 2's configuration: the core "
            "clock at 1.125 GHz, the lane clocks at 988.77 MHz and the ring clock at 100 MHz in the workload run, "
            "and 3.2 mW for each register file.")
    glitch = " Glitch power is left out, because the activity comes from a simulation without cell delays." \
        if any("glitch" in note for note in after["notes"]) else ""
    lines += paragraph(
        f"The top draws {after['power']:.1f} mW in the workload at the typical corner (run {after['run']}, "
        f"``{after['name']}``, netlist ``{after['netlist'].name}`` with the SHA-256 {after['sha']}). "
        f"Of this, {after['partitions']:.1f} mW are the {after['partition_count']} partitions and "
        f"{after['allowance']:.1f} mW the allowance of {after['allowance_each']:.1f} mW that sign-off adds for each "
        f"register file, so the top's own power is {after['own']:.1f} mW. Its standard cells take "
        f"{after['cells']:.2f} mW of that ({100 * after['cells'] / after['own']:.1f}%), and the register files' "
        f"Liberty power the rest.{glitch}")
    if before:
        lines += paragraph(
            f"The column headed Before gives the same figures for ``{before['name']}`` of run {before['run']} "
            f"(netlist ``{before['netlist'].name}`` with the SHA-256 {before['sha']}).")

    parts = {
        "Register files, Liberty power": ("banks", "bank_count"),
        "Register files, allowance": ("allowance", "bank_count"),
        "Partitions, from their own runs": ("partitions", "partition_count"),
        "Standard cells of the top": ("cells", "cell_count"),
    }
    rows = [[name, f"{after[count]:,}", mw(after[key])] + beside(before and before[key])
            for name, (key, count) in sorted(parts.items(), key=lambda item: -after[item[1][0]])]
    rows.append(["Top's own power", "", mw(after["own"])] + beside(before and before["own"]))
    rows.append(["Block total", "", mw(after["power"])] + beside(before and before["power"]))
    lines += list_table(["Part", "Instances", "Power (mW)"] + compare, rows)
    lines += paragraph(
        f"Each partition counts with the {after['partition_each']:.3f} mW of its own sign-off run, taken from "
        f"{after['partition_source']}. The allowance of {after['allowance_each']:.1f} mW for each register file "
        "comes from the sign-off configuration of the top, and the register files' Liberty power is the sum of "
        "their rows in sign-off's power table.")

    lines += ["Clock networks", "--------------", ""]
    lines += paragraph(
        "Each clock's network is traced from its input port through buffers, inverters and clock gates to the "
        "clock pins of the registers, the register files and the partitions. A register's own power, with the "
        "internal power of its clock pin, counts under its unit below and not here. The networks add up to "
        "sign-off's own clock group, as the registers and the logic below add up to its sequential and "
        f"combinational groups, each to within {TOLERANCE_MW} mW.")
    clocks = after["clocks"]
    rows = [[f"``{clock}``", f"{clocks[clock]['count']:,}", mw(clocks[clock]["total"])]
            + beside(before and before["clocks"].get(clock, {}).get("total"))
            for clock in ranked(clocks, lambda c: clocks[c]["total"])]
    rows.append(["All clocks", f"{sum(row['count'] for row in clocks.values()):,}", mw(after["clock"])]
                + beside(before and before["clock"]))
    lines += list_table(["Clock", "Cells", "Power (mW)"] + compare, rows)

    lines += ["Units", "-----", ""]
    lines += paragraph(
        "Registers belong to units by their instance names. A logic cell belongs to the unit that most of the "
        "endpoints it reaches belong to. The endpoints are the data and enable pins of registers and clock "
        "gates, the register files' pins (which count with the bank input registers), the partitions' input "
        "pins and the output ports. Scan pins count only where these tie, and a tie that remains goes to the "
        "unit named first in the order " + ", ".join(phrase(unit) for unit, _ in UNITS)
        + ", ports and partition inputs. Hold buffers (named hold and a number) are counted apart, in the unit "
        "of the endpoint they reach, and spare cells (named ``spare_``) have a row of their own. Fill, decap "
        "and tap cells draw no power and are left out.")
    units = after["units"]
    names = ranked(units, lambda u: units[u]["total"])
    if before:
        names += sorted(set(before["units"]) - set(units))
    rows = []
    for unit in names:
        row = units.get(unit, {"count": 0, "registers": 0.0, "logic": 0.0, "hold": 0.0, "total": None})
        rows.append([unit, f"{row['count']:,}", mw(row["registers"]), mw(row["logic"]), mw(row["hold"]),
                     mw(row["total"])] + beside(before and before["units"].get(unit, {}).get("total")))
    lines += list_table(["Unit", "Registers", "Registers (mW)", "Logic (mW)", "Hold buffers (mW)", "Total (mW)"]
                        + compare, rows)
    if after["unreached"]:
        lines += paragraph(f"{len(after['unreached'])} logic cells reach no endpoint: "
                           + ", ".join(f"``{name}``" for name in after["unreached"][:10]) + ".")

    shares = {f"the ``{clock}`` network": row["total"] for clock, row in clocks.items()}
    for unit, row in units.items():
        shares[f"the logic to the {phrase(unit)}" if unit in (PORT_UNIT, PARTITION_UNIT) else f"the {phrase(unit)}"] \
            = row["total"]
    largest = [f"{name} ({shares[name]:.3f} mW)" for name in ranked(shares, shares.get)[:5]]
    lines += paragraph(
        "The largest shares of the standard cells' power, and so the first places to save power, are "
        + ", ".join(largest[:-1]) + f" and {largest[-1]}.")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the top")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the top")
    parser.add_argument("--run", required=True, help="run that built the layout")
    parser.add_argument("--out", type=Path, required=True, help="document to write")
    parser.add_argument("--compare", type=Path, help="sign-off output folder of the build before")
    parser.add_argument("--compare-netlist", type=Path, help="routed netlist of the build before")
    parser.add_argument("--compare-run", help="run that built the layout before")
    parser.add_argument("--grade2", action="store_true",
                        help="a run under speed grade 2's configuration: its limits and the partition's grade 2 run")
    args = parser.parse_args()
    given = [args.compare, args.compare_netlist, args.compare_run]
    if any(given) and not all(given):
        parser.error("--compare, --compare-netlist and --compare-run go together")
    try:
        after = breakdown(args.signoff, args.netlist, args.run, args.grade2)
        before = breakdown(args.compare, args.compare_netlist, args.compare_run, args.grade2) if args.compare else None
    except KeyError as error:
        sys.exit(f"power_breakdown: a sign-off report or the limits lack the entry {error}")
    except (Failure, OSError, ValueError) as error:
        sys.exit(f"power_breakdown: {error}")
    write_document(args.out, after, before, args.grade2)


if __name__ == "__main__":
    main()
