"""Report, level descriptions and the router runs shared by the target checks."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
LEVELS = HERE / "levels.json"


class CannotRun(Exception):
    """An input is missing or a tool gave nothing readable, so the check fails."""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def at_most(self, name, value, limit, unit="", where="", digits=1):
        return self.item(name, value <= limit, f"{value:.{digits}f}{unit} (at most {limit:g}{unit}){where}")

    def below(self, name, value, limit, unit="", where="", digits=2):
        return self.item(name, value < limit, f"{value:.{digits}f}{unit} (under {limit:g}{unit}){where}")

    def at_least(self, name, value, limit, unit="", where="", digits=1):
        return self.item(name, value >= limit, f"{value:.{digits}f}{unit} (at least {limit:g}{unit}){where}")

    def within(self, name, value, low, high, unit="", where="", digits=2):
        return self.item(name, low <= value <= high, f"{value:.{digits}f}{unit} ({low:g} to {high:g}{unit}){where}")

    def cannot(self, name, reason):
        return self.item(name, False, f"cannot be measured: {reason}")

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        # A run that judged nothing is a failure too
        return 1 if self.failed or not self.passed else 0


def level(name, description=None):
    """A level's inputs from levels.json, or a test case's from its own file."""
    path = Path(description) if description else LEVELS
    levels = json.loads(path.read_text())
    if name not in levels:
        raise CannotRun(f"{path} describes no level {name}")
    entry = levels[name]
    entry["name"] = name
    if entry.get("kind") not in ("partition", "top"):
        raise CannotRun(f"{path} gives {name} no kind (partition or top)")
    return entry


def limit_of(limits, clock):
    """The first limit whose clock pattern matches, or None."""
    for pattern, limit in limits.items():
        if fnmatch.fnmatchcase(clock, pattern):
            return limit
    return None


def need(*paths):
    """Paths that must exist, each expanded for $PLATFORM_DIR and the like."""
    found = []
    for path in paths:
        expanded = Path(os.path.expandvars(str(path)))
        if "$" in str(expanded):
            raise CannotRun(f"{path} names a variable that is not set")
        if not expanded.exists():
            raise CannotRun(f"{expanded} is missing")
        found.append(expanded)
    return found


def words(variable):
    value = os.environ.get(variable, "").split()
    if not value:
        raise CannotRun(f"{variable} is not set; run the check through make")
    return value


def run_router(script, settings, log):
    """Runs a Tcl script in the router (PNR_RUN) with TARGET_* settings."""
    command = words("PNR_RUN")
    environment = dict(os.environ)
    for key, value in settings.items():
        environment[key] = " ".join(str(entry) for entry in value) if isinstance(value, (list, tuple)) else str(value)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run(command + [str(HERE / script)], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status:
        lines = [line for line in log.read_text().splitlines() if line.strip()]
        last = lines[-1] if lines else "no output"
        raise CannotRun(f"{script} stopped with exit {status} ({last}); see {log}")


def timing_settings(entry, mode, work):
    """The router's settings to load a level for timing in one mode."""
    sdc = entry.get("sdc", {}).get(mode)
    if not sdc:
        raise CannotRun(f"{entry['name']} has no constraints for mode {mode}")
    netlists = need(*entry["netlists"])
    spef, sdc_file = need(entry["spef"], sdc)
    blocks = []
    for instance, block_spef in entry.get("blocks", {}).items():
        blocks += [instance, need(block_spef)[0]]
    macro_libs = need(*entry.get("macro_libs", []))
    return {
        "TARGET_TOP": entry["top"],
        "TARGET_NETLISTS": netlists,
        "TARGET_SPEF": spef,
        "TARGET_BLOCKS": blocks,
        "TARGET_MACROS": entry.get("macros", []),
        "TARGET_SDC": sdc_file,
        "TARGET_SLOW_LIBS": words("SLOW_LIBS") + [str(path) for path in macro_libs],
        "TARGET_FAST_LIBS": words("FAST_LIBS") + [str(path) for path in macro_libs],
        "TARGET_OUT": work,
    }


def read_lefs(paths):
    """Class and size of every macro, and the size of every site, in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        table = None
        name = None
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("MACRO", "SITE") and (name is None or fields[0] == "MACRO"):
                table = masters if fields[0] == "MACRO" else sites
                name = fields[1]
                table[name] = {"class": "", "width": None, "height": None}
            elif name and fields[:1] == ["CLASS"]:
                table[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif name and fields[:1] == ["SIZE"] and len(fields) >= 4:
                table[name]["width"] = float(fields[1])
                table[name]["height"] = float(fields[3])
            elif name and fields == ["END", name]:
                name = None
    return masters, sites


def read_def(path):
    """Die box in um, the rows, and each component's master."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]

    # Rows as site, left, bottom and right edge
    rows = [(site, int(x) / scale, int(y) / scale, (int(x) + int(across) * int(step)) / scale)
            for site, x, y, across, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise CannotRun(f"{path} has no rows")

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = {}
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if match:
            components[match.group(1)] = match.group(2)
    return {"file": path, "die": die_box, "rows": rows, "components": components}


def read_layout(entry):
    """The level's final DEF, with each master's class and size and the core box around the rows."""
    layout = read_def(need(entry["def"])[0])
    masters, sites = read_lefs(need(*(words("CELL_LEFS") + entry.get("lefs", []))))
    unknown = sorted({master for master in layout["components"].values() if master not in masters})
    if unknown:
        raise CannotRun(f"no LEF gives {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
    rows = layout["rows"]
    if any(site not in sites for site, *_ in rows):
        raise CannotRun(f"no LEF gives the site of the rows of {layout['file']}")
    layout["masters"] = masters
    layout["core"] = [min(row[1] for row in rows), min(row[2] for row in rows), max(row[3] for row in rows),
                      max(row[2] + sites[row[0]]["height"] for row in rows)]
    return layout


def kind_of(master):
    """fill (fill and decap cells), tap, block (macros and partitions) or logic."""
    kind = master["class"]
    if kind.startswith("CORE SPACER") or kind.startswith("ENDCAP"):
        return "fill"
    if kind.startswith("CORE WELLTAP"):
        return "tap"
    if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING") or kind.startswith("COVER"):
        return "block"
    return "logic"


def layout_source(entries, run=None):
    """The run, if named, and the final DEF of each level with the start of its SHA-256, for a generated table."""
    layouts = []
    for entry in entries:
        path = need(entry["def"])[0]
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
        layouts.append(f"``{entry['def']}`` (SHA-256 {digest})")
    text = " and ".join(layouts)
    if not run:
        return f"the layouts {text}"
    runs = "runs" if " and " in run or "," in run else "run"
    return f"{runs} {run}, whose layouts are {text}"


def read_table(path):
    """Rows of a tab-separated table with a header line, as dictionaries."""
    if not path.exists():
        raise CannotRun(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines:
        raise CannotRun(f"{path} is empty")
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def arrivals(entry, mode, work):
    """Clock arrival at every register and macro clock pin, by corner and clock."""
    settings = timing_settings(entry, mode, work)
    settings["TARGET_TRACE_CLOCKS"] = sorted({group["clock"] for group in entry.get("groups", []) if "cells" in group})
    work.mkdir(parents=True, exist_ok=True)
    run_router("arrivals.tcl", settings, work / "arrivals.log")
    rows = read_table(work / "arrivals.tsv")
    if not rows:
        raise CannotRun(f"{work / 'arrivals.tsv'} lists no clock pins")
    for row in rows:
        row["early"] = float(row["early_ps"])
        row["late"] = float(row["late_ps"])
        row["middle"] = (row["early"] + row["late"]) / 2
    return rows


def clock_tree(work):
    """Clock path of each traced sink (tree output pins from the port down), and the
    early and late arrival at every tree pin, by corner, as written by arrivals()."""
    paths = {row["pin"]: row["path"].split() for row in read_table(work / "clock_paths.tsv")}
    nodes = defaultdict(dict)
    for row in read_table(work / "tree_arrivals.tsv"):
        nodes[row["corner"]][row["pin"]] = (float(row["early_ps"]), float(row["late_ps"]))
    return paths, nodes


def common_pin(first, second):
    """The last pin that two clock paths share, or None where they part at the port."""
    common = None
    for one, other in zip(first, second):
        if one != other:
            break
        common = one
    return common


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def natural_key(name):
    """Sorts bank13 after bank2."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group_members(group, rows):
    """Rows of the offset group: registers matched by name, or every clock pin of a macro."""
    if "cells" in group:
        return [row for row in rows if row["kind"] == "macro" and row["cell"] in group["cells"]]
    return [row for row in rows if row["kind"] == "register"
            and any(fnmatch.fnmatchcase(instance_of(row["pin"]), pattern) for pattern in group["registers"])]


def cell_models(entry):
    """The kit's behavioural cell models and the level's own macro models."""
    models = sorted(need("$PLATFORM_DIR/verilog/stdcell")[0].glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not models:
        raise CannotRun("no RVT cell models in $PLATFORM_DIR/verilog/stdcell")
    return models + need(*entry.get("sim_models", []))


def gate_netlists(entry, work):
    """Copies of the level's netlists for simulation, every cell on its RVT model.

    The kit ships behavioural models of the RVT cells alone, and the other
    flavours differ only in timing.
    """
    netlists = need(*entry["netlists"])
    work.mkdir(parents=True, exist_ok=True)
    copies = []
    for netlist in netlists:
        text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", netlist.read_text())
        copy = work / netlist.name
        copy.write_text(text)
        copies.append(copy)
    return cell_models(entry) + copies


def simulate(files, top, options, log):
    """Runs the simulator (SIMULATE) on the files with the top given, and returns its output."""
    command = words("SIMULATE")
    log.parent.mkdir(parents=True, exist_ok=True)
    file_list = log.with_suffix(".f")
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    with open(log, "w") as stream:
        status = subprocess.run(command + ["-f", str(file_list), "--top", top] + options, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status:
        lines = [line for line in text.splitlines() if line.strip()]
        raise CannotRun(f"the simulator stopped with exit {status} ({lines[-1] if lines else 'no output'}); see {log}")
    return text


def main(description, check, options=None):
    """Runs check(report, entry, args, work) on every level named, and exits with the verdict.

    A level whose check cannot run fails, and so does a run that judged nothing.
    """
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("level", nargs="+", help="sdd_lane, sdd_top, or a level of --levels")
    parser.add_argument("--levels", help="level descriptions in place of levels.json (test cases)")
    parser.add_argument("--work", help="folder for logs and tables (default build/LEVEL/targets/CHECK)")
    if options:
        options(parser)
    args = parser.parse_args()
    name = Path(sys.argv[0]).stem
    report = Report()
    for level_name in args.level:
        work = Path(args.work) / level_name if args.work else Path("build") / level_name / "targets" / name
        try:
            check(report, level(level_name, args.levels), args, work)
        except CannotRun as error:
            report.cannot(f"{level_name} {name}", str(error))
        except (OSError, ValueError, KeyError) as error:
            report.cannot(f"{level_name} {name}", f"{type(error).__name__}: {error}")
    sys.exit(report.finish())
