#!/usr/bin/env python3
# Bus plan tables
import argparse
import fnmatch
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

LIMIT_CYCLES = 12
STAGE_HEADER = ["bus", "stage", "from_station", "from", "to_station", "to", "through", "untimed"]
TIMING_HEADER = ["bus", "stage", "side", "slack_ps", "endpoints", "startpoint", "endpoint",
                 "from_level", "to_level", "crossing_ps"]
REPEATER = re.compile(r"^(BUF|INV|HB)")

BUS_TITLES = {"return": "Return bus", "request": "Request bus", "gap": "Gap request chain",
              "read": "Read ports", "port": "Slice ports"}

# Port groups of the slice, with the ports that each holds
PORT_GROUPS = [
    ("bus-in", "in", ["bin_*", "gap_in"]),
    ("bus-out", "out", ["bout_*", "gap_out"]),
    ("read-in", "in", ["rd_valid", "rd_addr"]),
    ("read-out", "out", ["rd_ready", "rd_rvalid", "rd_rdata"]),
    ("scan-in", "in", ["scan_en", "scan_in"]),
    ("scan-out", "out", ["scan_out"]),
    ("reset", "in", ["rst_n"]),
]


class PlanError(Exception):
    pass


def say(message):
    print(f"bus-plan: {message}", flush=True)


def need(path, what):
    if not os.path.isfile(path):
        raise PlanError(f"{what} {path} is missing")
    return path


def read_tsv(path, what, header):
    need(path, what)
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or lines[0].split("\t") != header:
        raise PlanError(f"{what} {path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise PlanError(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise PlanError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise PlanError(f"{where}: {text!r} is not finite")
    return value


def family(name):
    return re.sub(r"\[\d+\]$", "", name)


def in_families(name, families):
    return any(fnmatch.fnmatchcase(family(name), pattern) for pattern in families)


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def sha_prefix(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# Database facts from scripts/bus_plan.tcl

class Facts:
    def __init__(self, path, level):
        need(path, f"{level} database facts")
        self.path = path
        self.block = None
        self.registers = {}
        self.pins = {}
        self.slices = {}
        self.slice_pins = defaultdict(dict)
        self.chains = defaultdict(list)
        self.open = set()
        with open(path) as stream:
            for number_, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                where = f"{path} line {number_}"
                sizes = {"block": 9, "register": 5, "pin": 6, "slice": 7, "slice_pin": 6, "chain": 13, "open": 2}
                if kind not in sizes:
                    raise PlanError(f"{where}: unknown record {kind!r}")
                if len(fields) != sizes[kind]:
                    raise PlanError(f"{where}: a {kind} record has {len(fields)} fields, not {sizes[kind]}")
                if kind == "block":
                    self.block = {"level": fields[1], "database": fields[2],
                                  "die": [number(text, where) for text in fields[3:7]],
                                  "routed": int(fields[7]), "signal": int(fields[8])}
                elif kind == "register":
                    self.registers[fields[1]] = (fields[2], number(fields[3], where), number(fields[4], where))
                elif kind == "pin":
                    self.pins[fields[1]] = {"direction": fields[2], "layer": fields[3],
                                            "x": number(fields[4], where), "y": number(fields[5], where)}
                elif kind == "slice":
                    self.slices[fields[1]] = [number(text, where) for text in fields[2:6]] + [fields[6]]
                elif kind == "slice_pin":
                    self.slice_pins[fields[1]][fields[2]] = {"layer": fields[3], "x": number(fields[4], where),
                                                              "y": number(fields[5], where)}
                elif kind == "chain":
                    self.chains[fields[1]].append({
                        "step": int(fields[2]), "net": fields[3], "state": fields[4],
                        "length": number(fields[5], where), "layers": fields[6], "driver": fields[7],
                        "master": fields[8], "loads": int(fields[11])})
                else:
                    self.open.add(fields[1])
        if self.block is None:
            raise PlanError(f"{path} has no block record")
        if self.block["level"] != level:
            raise PlanError(f"{path} describes {self.block['level']}, not {level}")
        if level == "sgu_top" and len(self.slices) != 4:
            raise PlanError(f"{path} holds {len(self.slices)} slice instances, not 4")

    def state(self):
        routed, signal = self.block["routed"], self.block["signal"]
        if routed == 0:
            return "placed, no net routed"
        return f"routed, {routed} of {signal} signal nets with wire"


# Stages and the stations at their ends

STATION_NAMES = {}


def read_stages(path):
    # Read the stage list and the name of every station at a stage end
    stages = read_tsv(path, "stage list", STAGE_HEADER)
    if not stages:
        raise PlanError(f"{path} lists no stage")
    for stage in stages:
        for end, name in ((stage["from"], stage["from_station"]), (stage["to"], stage["to_station"])):
            if end == "any":
                continue
            if name == "-":
                raise PlanError(f"{path}: stage {stage['bus']} {stage['stage']} names no station for {end}")
            if STATION_NAMES.setdefault(end, name) != name:
                raise PlanError(f"{path}: {end} is named both {STATION_NAMES[end]!r} and {name!r}")
    return stages


def station_name(end):
    if end not in STATION_NAMES:
        raise PlanError(f"no station is named for the stage end {end!r}")
    return STATION_NAMES[end]


def station_cells(end, slice_facts, top_facts):
    # Return the registers of one stage end with their places on the die
    kind, _, patterns = end.partition(":")
    if kind != "cells":
        return []
    found = []
    for pattern in patterns.split(","):
        match = re.match(r"^(u_slice\d)/(.*)$", pattern)
        if match:
            instance, inner = match.groups()
            if instance not in top_facts.slices:
                raise PlanError(f"station pattern {pattern}: the top has no {instance}")
            x0, y0 = top_facts.slices[instance][0:2]
            hits = [(name, master, x0 + x, y0 + y) for name, (master, x, y) in slice_facts.registers.items()
                    if fnmatch.fnmatchcase(name, inner)]
        else:
            hits = [(name, master, x, y) for name, (master, x, y) in top_facts.registers.items()
                    if fnmatch.fnmatchcase(name, pattern)]
        if not hits:
            raise PlanError(f"station {station_name(end)}: no register matches {pattern} in the databases")
        found.extend(hits)
    return found


def station_centre(end, slice_facts, top_facts):
    kind, _, patterns = end.partition(":")
    if kind == "cells":
        points = [(cell[2], cell[3]) for cell in station_cells(end, slice_facts, top_facts)]
    elif kind == "ports":
        points = [(pin["x"], pin["y"]) for name, pin in top_facts.pins.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(","))]
    else:
        points = []
    if not points:
        raise PlanError(f"station {station_name(end)} has no place in the databases")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def station_row(end, slice_facts, top_facts):
    name = station_name(end)
    kind, _, patterns = end.partition(":")
    if kind == "cells":
        cells = station_cells(end, slice_facts, top_facts)
        xs = [cell[2] for cell in cells]
        ys = [cell[3] for cell in cells]
        macros = [cell for cell in cells if cell[1].startswith("fake")]
        parts = []
        if len(cells) > len(macros):
            parts.append(plural(len(cells) - len(macros), "register"))
        if macros:
            masters = ", ".join(sorted({cell[1] for cell in macros}))
            parts.append(f"{plural(len(macros), 'macro')} ({masters})")
        what = " and ".join(parts)
        return [name, " ".join(f"``{pattern}``" for pattern in patterns.split(",")), what,
                f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}"]
    if kind == "ports":
        pins = [pin for pin_name, pin in top_facts.pins.items()
                if any(fnmatch.fnmatchcase(pin_name, pattern) for pattern in patterns.split(","))]
        if not pins:
            raise PlanError(f"station {name}: no top port matches {patterns}")
        xs = [pin["x"] for pin in pins]
        ys = [pin["y"] for pin in pins]
        layers = ", ".join(sorted({pin["layer"] for pin in pins}))
        return [name, " ".join(f"``{pattern}``" for pattern in patterns.split(",")), f"{plural(len(pins), 'port')} on {layers}",
                f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}"]
    if kind == "open":
        opened = [pin for pin in top_facts.open if fnmatch.fnmatchcase(pin, patterns)]
        if not opened:
            raise PlanError(f"station {name}: no open pin matches {patterns} in the top")
        return [name, f"``{patterns}``", f"{plural(len(opened), 'pin')} without a load", "-", "-"]
    raise PlanError(f"stage end {end!r} names no station")


# Chains of nets from the databases, joined across the levels

def slice_chain(slice_facts, pin):
    if pin not in slice_facts.chains:
        raise PlanError(f"the slice database has no chain for its pin {pin}")
    return slice_facts.chains[pin]


def top_chain(top_facts, start):
    if start not in top_facts.chains:
        raise PlanError(f"the top database has no chain for {start}")
    return top_facts.chains[start]


def stage_chains(stage, slice_facts, top_facts):
    # Return, for every bit of a stage, its nets in order with the level of each, and the channel nets
    bus, name = stage["bus"], stage["stage"]
    bits = []
    slice_pins = sorted(slice_facts.pins)
    if bus == "return" or (bus == "gap" and name != "slice0-release"):
        if bus == "return":
            inputs = [pin for pin in slice_pins if pin.startswith("bin_")]
        else:
            inputs = ["gap_in"]
        if name == "store-release":
            return []
        match = re.match(r"^(release|slice(\d))-(slice(\d)|east)$", name)
        if not match:
            raise PlanError(f"stage {bus} {name} names no slice")
        source, target = match.group(2), match.group(4)
        for pin in inputs:
            twin = "bout_" + pin[4:] if pin.startswith("bin_") else "gap_out"
            steps = []
            if name == "slice3-east":
                steps += [("slice", step) for step in slice_chain(slice_facts, twin)]
                bits.append((pin, steps, []))
                continue
            if source is not None:
                steps += [("slice", step) for step in slice_chain(slice_facts, twin)]
            channel = top_chain(top_facts, f"u_slice{target}/{pin}")
            steps += [("top", step) for step in channel]
            steps += [("slice", step) for step in slice_chain(slice_facts, pin)]
            bits.append((pin, steps, channel))
        return bits
    if bus == "gap":
        steps = [("slice", step) for step in slice_chain(slice_facts, "gap_out")]
        channel = top_chain(top_facts, "u_slice0/gap_out")
        return [("gap_out", steps + [("top", step) for step in channel], channel)]
    if bus == "read":
        match = re.match(r"^rd(\d)-(in|out)$", name)
        instance = f"u_slice{match.group(1)}"
        if match.group(2) == "in":
            pins = [pin for pin in slice_pins if pin == "rd_valid" or pin.startswith("rd_addr")]
        else:
            pins = [pin for pin in slice_pins if pin in ("rd_ready", "rd_rvalid") or pin.startswith("rd_rdata")]
        for pin in pins:
            channel = top_chain(top_facts, f"{instance}/{pin}")
            inner = [("slice", step) for step in slice_chain(slice_facts, pin)]
            outer = [("top", step) for step in channel]
            bits.append((pin, outer + inner if match.group(2) == "in" else inner + outer, channel))
        return bits
    if bus == "request" and name == "request-port":
        for pin in sorted(top_facts.pins):
            if top_facts.pins[pin]["direction"] == "OUTPUT" and pin.startswith("mreq_"):
                channel = top_chain(top_facts, pin)
                bits.append((pin, [("top", step) for step in channel], []))
        if not bits:
            raise PlanError("the top database has no mreq_* outputs")
        return bits
    return []


def chain_figures(bits):
    # Repeaters per bit, the longest net that one driver drives, and the wire per bit
    repeaters, longest, totals, states = [], 0.0, [], set()
    for _, steps, _ in bits:
        count = sum(1 for _, step in steps if REPEATER.match(step["master"]))
        repeaters.append(count)
        longest = max([longest] + [step["length"] for _, step in steps])
        totals.append(sum(step["length"] for _, step in steps))
        states.update(step["state"] for _, step in steps)
    return repeaters, longest, totals, states


def channel_figures(bits):
    lengths, layers, states = [], defaultdict(float), set()
    for _, _, channel in bits:
        if not channel:
            continue
        lengths.append(sum(step["length"] for step in channel))
        for step in channel:
            states.add(step["state"])
            if step["layers"] != "-":
                for piece in step["layers"].split(","):
                    layer, _, length = piece.partition("=")
                    layers[layer] += float(length)
    return lengths, layers, states


# Flat timing of the stages

class Timing:
    def __init__(self, folder, modes, corners, stages_path):
        self.folder = folder
        self.rows = {}
        self.figures = {}
        self.inputs = {}
        with open(stages_path, "rb") as stream:
            stage_digest = hashlib.sha256(stream.read()).hexdigest()
        for mode in modes:
            for corner in corners:
                path = os.path.join(folder, mode, corner, "bus_stages.tsv")
                for row in read_tsv(path, f"flat stage timing of {mode} {corner}", TIMING_HEADER):
                    self.rows[(mode, corner, row["bus"], row["stage"], row["side"])] = row
                figures = self.read_figures(os.path.join(folder, mode, corner, "figures.tsv"))
                if (figures["mode"], figures["corner"]) != (mode, corner):
                    raise PlanError(f"{os.path.join(folder, mode, corner)} holds the figures of {figures['mode']} {figures['corner']}")
                self.figures[(mode, corner)] = figures

                # Name the netlists and parasitics from the session's stamp, which must hold this stage list
                stamp = need(os.path.join(os.path.dirname(os.path.abspath(folder)), "stamps", mode, f"{corner}.sha256"),
                             f"the stamp of flat session {mode} {corner}")
                hashed = {}
                with open(stamp) as stream:
                    for line in stream:
                        fields = line.split()
                        if len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                            hashed[fields[1]] = fields[0]
                if hashed.get(stages_path) != stage_digest:
                    raise PlanError(f"flat session {mode} {corner} was run with another stage list than {stages_path}")
                self.inputs[(mode, corner)] = [name for name in hashed if name.endswith((".v", ".spef"))]

    @staticmethod
    def read_figures(path):
        need(path, "flat timing figures")
        figures = {}
        with open(path) as stream:
            for line in stream:
                key, _, value = line.rstrip("\n").partition("\t")
                figures[key] = value
        for key in ("mode", "corner", "spef_files", "cells"):
            if key not in figures:
                raise PlanError(f"{path} lacks {key}")
        return figures

    def row(self, mode, corner, stage, side):
        key = (mode, corner, stage["bus"], stage["stage"], side)
        if key not in self.rows:
            raise PlanError(f"flat timing {mode} {corner}: stage {stage['bus']} {stage['stage']} is missing")
        return self.rows[key]

    def slack(self, mode, corner, stage, side):
        row = self.row(mode, corner, stage, side)
        if row["slack_ps"] in ("open", "untimed"):
            return "no check" if row["slack_ps"] == "open" else "not timed"
        where = f"{mode} {corner} {stage['stage']}"
        return f"{number(row['slack_ps'], where):.1f}"


# Sign-off of the slice

def read_report(path):
    need(path, "the slice's sign-off report")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise PlanError(f"{path} is not JSON: {error}")
    if report.get("name") != "sgu_slice":
        raise PlanError(f"{path} is a report of {report.get('name')!r}, not sgu_slice")
    for key in ("verdict", "checks", "inputs"):
        if key not in report:
            raise PlanError(f"{path} has no {key} section")
    if report.get("early"):
        raise PlanError(f"{path} is an early run, which times no path")
    return report


def report_item(report, check, item, path):
    if check not in report["checks"]:
        raise PlanError(f"{path} has no {check} check")
    for entry in report["checks"][check].get("items", []):
        if entry.get("name") == item:
            return entry
    raise PlanError(f"{path}: the {check} check has no item {item}")


def signoff_slacks(path):
    # Worst slack of each endpoint from sign-off's own session, by side
    need(path, "the slice's sign-off timing facts")
    rows = []
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise PlanError(f"{path} line {number_}: a slack row has {len(fields)} fields, not 7")
            rows.append((fields[1], fields[3] == "1", number(fields[4], f"{path} line {number_}") * 1000.0,
                         fields[5], fields[6]))
    if not rows:
        raise PlanError(f"{path} holds no slack rows")
    return rows


def group_signoff_slack(rows, direction, families, side):
    values = []
    for row_side, at_port, slack, end, start in rows:
        if row_side != side:
            continue
        if direction == "out" and at_port and in_families(end, families):
            values.append(slack)
        if direction == "in" and "/" not in start and in_families(start, families):
            values.append(slack)
    return f"{min(values):.1f}" if values else "none timed"


# Budgets in the SDC and the specification, now and in earlier commits

def sdc_budgets(text, where):
    variables = {}
    budgets = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^set (\w+) \[get_ports (\{[^}]*\}|[^\s\]]+)\]$", line)
        if match:
            variables[match.group(1)] = match.group(2).strip("{}").split()
            continue
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        if re.search(r"-min\b", line):
            continue
        match = re.match(r"^set_(input|output)_delay\s.*-max\s+([\d.]+)\s+(\$(\w+)|\[get_ports (\{[^}]*\}|[^\s\]]+)\])$", line)
        if not match:
            raise PlanError(f"{where}: cannot read {line!r}")
        if match.group(4):
            if match.group(4) not in variables:
                raise PlanError(f"{where}: ${match.group(4)} is not a port list")
            ports = variables[match.group(4)]
        else:
            ports = match.group(5).strip("{}").split()
        for port in ports:
            budgets[re.sub(r"\[\*\]$", "", port)] = ("in" if match.group(1) == "input" else "out", float(match.group(2)))
    if not budgets:
        raise PlanError(f"{where}: no port budget found")
    return budgets


def spec_budgets(text, where):
    # Port, direction and maximum from the budget table of the section on slice port budgets
    section = re.search(r"^Slice port budgets\n-+\n(.*?)(?=^\S[^\n]*\n[-=]{4,}\n)", text, re.M | re.S)
    if not section:
        raise PlanError(f"{where}: no section Slice port budgets")
    table = re.search(r"^\.\. list-table:: Budgets[^\n]*\n(.*?)(?=^\S|\Z)", section.group(1), re.M | re.S)
    if not table:
        raise PlanError(f"{where}: no budget table")
    rows, current = [], None
    for line in table.group(1).splitlines():
        if re.match(r"^\s*\* - ", line):
            current = [line.split("* - ", 1)[1].strip()]
            rows.append(current)
        elif re.match(r"^\s+- ", line) and current is not None:
            current.append(line.strip()[2:].strip())
        elif current is not None and line.strip() and not line.strip().startswith(":"):
            current[-1] += " " + line.strip()
    budgets = {}
    for row in rows[1:]:
        value = row[2].replace(",", "") if len(row) >= 3 else ""
        if not re.fullmatch(r"-?[\d.]+", value):
            continue
        mode = re.search(r"\((\w+)\)", row[0])
        for port in re.findall(r"``([^`]+)``", row[0]):
            budgets[port + (f" ({mode.group(1)})" if mode else "")] = (row[1], float(value))
    if not budgets:
        raise PlanError(f"{where}: the budget table has no rows")
    return budgets


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise PlanError(f"git {' '.join(arguments)} failed: {error}")
    return result.stdout


def budget_history(path, reader):
    changes = []
    commits = git("log", "--reverse", "--format=%h%x09%s", "--", path).splitlines()
    if not commits:
        raise PlanError(f"git has no history of {path}")
    previous = None
    for line in commits:
        commit, _, subject = line.partition("\t")
        budgets = reader(git("show", f"{commit}:{path}"), f"{path} at {commit}")
        if previous is not None:
            for port in sorted(set(previous) | set(budgets)):
                old, new = previous.get(port), budgets.get(port)
                if old != new:
                    changes.append((port, path, old, new, commit, subject))
        previous = budgets
    return changes


# Return path in simulation

def read_return_path(path):
    need(path, "the return path log")
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise PlanError(f"{path}: the bench run did not pass")
    if re.search(r"^return path: ERROR", text, re.M):
        raise PlanError(f"{path}: the probes reported an error")
    rows = {}
    for match in re.finditer(r"^return path: slice (\d) max (\d+) cycles over (\d+) lines", text, re.M):
        rows[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    for slice_ in range(4):
        if slice_ not in rows or rows[slice_][1] == 0:
            raise PlanError(f"{path}: no line was measured in slice {slice_}")
    overall = re.search(r"^return path: max (\d+) cycles \(limit (\d+)\)", text, re.M)
    if not overall:
        raise PlanError(f"{path}: no overall figure")
    if int(overall.group(2)) != LIMIT_CYCLES:
        raise PlanError(f"{path}: the probe's limit is {overall.group(2)}, not {LIMIT_CYCLES}")
    return rows, int(overall.group(1))


# Writing the tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "-"))
    return lines + [""]


def part(name, lines, origin=None):
    # Put each table between markers for the include, with the run and the files it comes from
    heading = [origin, ""] if origin else []
    return [f".. begin {name}", ""] + heading + lines + [f".. end {name}", ""]


def ranges(values):
    return f"{min(values)}" if min(values) == max(values) else f"{min(values)} to {max(values)}"


def pin_tables(slice_facts, top_facts, run):
    # Group the bus pins by field and check their heights in the slice and in every instance
    failures = []
    groups = defaultdict(list)
    for name, pin in slice_facts.pins.items():
        field = family(name)
        if field.startswith("bin_") or field.startswith("bout_"):
            if field.endswith("_data"):
                bit = int(re.search(r"\[(\d+)\]$", name).group(1))
                field = f"{field}[{128 * (bit // 128) + 127}:{128 * (bit // 128)}]"
            groups[re.sub(r"^b(in|out)_", "", field)].append(name)
        elif field in ("gap_in", "gap_out"):
            groups["gap"].append(name)
    rows = []
    origin = {name: box[1] for name, box in top_facts.slices.items()}
    for field in sorted(groups, key=lambda key: (key.startswith("data"), key)):
        names = groups[field]
        west = [name for name in names if name.startswith("bin_") or name == "gap_out"]
        east = [name for name in names if name.startswith("bout_") or name == "gap_in"]
        if len(west) != len(east):
            failures.append(f"{field}: {len(west)} pins on the west edge and {len(east)} on the east")
        offsets = []
        for name in west:
            twin = "bout_" + name[4:] if name.startswith("bin_") else "gap_in"
            if twin not in slice_facts.pins:
                failures.append(f"{name} has no twin {twin}")
                continue
            offsets.append(abs(slice_facts.pins[name]["y"] - slice_facts.pins[twin]["y"]))
        spread = 0.0
        for name in names:
            heights = []
            for instance in sorted(top_facts.slices):
                pin = top_facts.slice_pins[instance].get(name)
                if pin is None:
                    raise PlanError(f"the top database has no pin {name} on {instance}")
                heights.append(pin["y"] - origin[instance])
                if pin["layer"] != slice_facts.pins[name]["layer"]:
                    failures.append(f"{instance}/{name} is on {pin['layer']}, the slice's pin on {slice_facts.pins[name]['layer']}")
            heights.append(slice_facts.pins[name]["y"])
            spread = max(spread, max(heights) - min(heights))
        ys = sorted(slice_facts.pins[name]["y"] for name in west)
        steps = [round(b - a, 3) for a, b in zip(ys, ys[1:])]
        layers = sorted({slice_facts.pins[name]["layer"] for name in names})
        if max(offsets, default=0.0) > 0.0005:
            failures.append(f"{field}: west and east heights differ by up to {max(offsets):.3f} um")
        if spread > 0.0005:
            failures.append(f"{field}: heights differ by up to {spread:.3f} um between the slice and its instances")
        rows.append([f"``{field}``", len(west), ", ".join(layers), f"{ys[0]:.3f} to {ys[-1]:.3f}",
                     f"{min(steps):.3f} to {max(steps):.3f}" if steps else "-",
                     f"{max(offsets, default=0.0):.3f}", f"{spread:.3f}"])
    lines = list_table("Bus pins of the slice",
                       ["Field", "Tracks", "Layer", "Height (um)", "Pitch (um)", "West to east (um)",
                        "Slice and four instances (um)"], rows)
    return lines, failures


def top_pin_table(top_facts, run):
    rows = []
    groups = [("mreq_*", "mreq_*"), ("rd0_*", "rd0_*"), ("rd1_*", "rd1_*"), ("rd2_*", "rd2_*"), ("rd3_*", "rd3_*")]
    for label, pattern in groups:
        pins = [pin for name, pin in top_facts.pins.items() if fnmatch.fnmatchcase(name, pattern)]
        if not pins:
            raise PlanError(f"the top database has no port {pattern}")
        xs = [pin["x"] for pin in pins]
        ys = [pin["y"] for pin in pins]
        rows.append([f"``{label}``", len(pins), ", ".join(sorted({pin["layer"] for pin in pins})),
                     f"{min(xs):.3f} to {max(xs):.3f}", f"{min(ys):.3f} to {max(ys):.3f}"])
    return list_table("Request and read ports of the top", ["Ports", "Pins", "Layer", "x (um)", "y (um)"], rows)


def feedthrough_table(slice_facts, run):
    # Layers of the nets from each station register to its east pin, and from each west pin in
    rows = []
    for label, pins in (("bout_* and gap_out, station to east pin", [p for p in slice_facts.pins if p.startswith("bout_") or p == "gap_out"]),
                        ("bin_* and gap_in, west pin to station", [p for p in slice_facts.pins if p.startswith("bin_") or p == "gap_in"])):
        layers = defaultdict(float)
        states = set()
        totals = []
        for pin in pins:
            chain = slice_chain(slice_facts, pin)
            totals.append(sum(step["length"] for step in chain))
            for step in chain:
                states.add(step["state"])
                if step["layers"] != "-":
                    for piece in step["layers"].split(","):
                        layer, _, length = piece.partition("=")
                        layers[layer] += float(length)
        total = sum(layers.values())
        share = ", ".join(f"{layer} {100.0 * length / total:.0f}%" for layer, length in sorted(layers.items())) \
            if total > 0 else "not routed"
        rows.append([label, len(pins), f"{min(totals):.1f} to {max(totals):.1f}",
                     "routed" if states == {"routed"} else "placement estimate", share])
    return list_table("Feedthrough wires inside the slice",
                      ["Nets", "Bits", "Wire per bit (um)", "Lengths", "Layers"], rows)


def stage_tables(stages, slice_facts, top_facts, timing, modes, setup_corner, hold_corner, run):
    physical, slack = {}, {}
    for stage in stages:
        if stage["bus"] == "port":
            continue
        bits = stage_chains(stage, slice_facts, top_facts)
        edges = {"store-release": "0 to 1", "release-slice0": "1 to 2", "slice0-slice1": "2 to 3",
                 "slice1-slice2": "3 to 4", "slice2-slice3": "4 to 5", "slice3-east": "5"}.get(stage["stage"], "-") \
            if stage["bus"] == "return" else "-"
        crossing = timing.row(modes[0], setup_corner, stage, "max")["crossing_ps"]
        if bits:
            repeaters, longest, totals, states = chain_figures(bits)
            lengths, layers, channel_states = channel_figures(bits)
            channel = f"{ranges([round(length, 1) for length in lengths])}" if lengths else "-"
            channel_layers = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items())) \
                if layers else ("-" if not lengths else "not routed")
            row = [ranges(repeaters), f"{longest:.1f}", f"{max(totals):.1f}", channel, channel_layers, crossing,
                   "routed" if states == {"routed"} else "placement estimate"]
        else:
            (from_x, from_y), (to_x, to_y) = [station_centre(end, slice_facts, top_facts)
                                              for end in (stage["from"], stage["to"])]
            distance = abs(from_x - to_x) + abs(from_y - to_y)
            row = ["logic", f"{distance:.1f} between centres", "-", "-", "-", crossing, "station places"]
        physical.setdefault(stage["bus"], []).append(
            [f"{station_name(stage['from'])} to {station_name(stage['to'])}", edges] + row)
        cells = []
        for side, corner in (("max", setup_corner), ("min", hold_corner)):
            for mode in modes:
                cells.append(timing.slack(mode, corner, stage, side))
        worst = timing.row(modes[0], setup_corner, stage, "max")
        path = "-" if worst["startpoint"] == "-" else f"``{worst['startpoint']}`` to ``{worst['endpoint']}``"
        slack.setdefault(stage["bus"], []).append(
            [f"{station_name(stage['from'])} to {station_name(stage['to'])}", worst["endpoints"]] + cells + [path])
    return physical, slack


def write_tables(arguments):
    stages = read_stages(arguments.stages)
    slice_facts = Facts(arguments.slice_facts, "sgu_slice")
    top_facts = Facts(arguments.top_facts, "sgu_top")
    modes = arguments.modes
    timing = Timing(arguments.timing, modes, sorted({arguments.setup_corner, arguments.hold_corner}), arguments.stages)
    cycles, worst_cycles = read_return_path(arguments.return_path)
    sdc_text = open(need(arguments.sdc, "the slice SDC")).read()
    budgets = sdc_budgets(sdc_text, arguments.sdc)
    failures = []

    # Read the slice's sign-off, which only a development run leaves out, and then fails
    if arguments.slice_report == "none":
        report = None
        failures.append("the slice's sign-off was not read (--slice-report none), so these tables serve development only")
    else:
        report = read_report(arguments.slice_report)
        setup_rows = signoff_slacks(os.path.join(arguments.slice_signoff_timing, modes[0], arguments.setup_corner, "sta.tsv"))
        hold_rows = signoff_slacks(os.path.join(arguments.slice_signoff_timing, modes[0], arguments.hold_corner, "sta.tsv"))
        signed_sdc = report["inputs"].get(arguments.sdc)
        if signed_sdc is None:
            raise PlanError(f"{arguments.slice_report} does not list {arguments.sdc} among its inputs")
        if signed_sdc != hashlib.sha256(sdc_text.encode()).hexdigest():
            raise PlanError(f"{arguments.slice_report} was run on another version of {arguments.sdc}")
    if arguments.history == "git":
        history = budget_history(arguments.sdc, sdc_budgets) + budget_history(arguments.spec, spec_budgets)
    else:
        history = None
    for mode, corner in timing.figures:
        if number(timing.figures[(mode, corner)]["spef_files"], f"{mode} {corner}") < 1:
            raise PlanError(f"flat timing {mode} {corner} was timed without parasitics")
    run = arguments.run
    say(f"{len(stages)} stages, {len(slice_facts.registers)} slice and {len(top_facts.registers)} top registers")

    # Name the inputs
    sources = [
        f"These tables were generated by ``scripts/bus_plan.py`` (``make bus-plan``) for {run}, from these inputs:",
        "",
        f"* slice database ``{slice_facts.block['database']}`` ({slice_facts.state()}), sha256 {sha_prefix(slice_facts.block['database']) if os.path.isfile(slice_facts.block['database']) else 'not on this machine'}",
        f"* top database ``{top_facts.block['database']}`` ({top_facts.state()}), sha256 {sha_prefix(top_facts.block['database']) if os.path.isfile(top_facts.block['database']) else 'not on this machine'}",
    ]
    for (mode, corner), figures in sorted(timing.figures.items()):
        files = ", ".join(f"``{name}``" for name in timing.inputs[(mode, corner)]) or "no netlist named"
        sources.append(f"* flat timing {mode} {corner}: ``{os.path.join(arguments.timing, mode, corner)}``, "
                       f"{figures['cells']} instances, {figures['spef_files']} SPEF files, on {files}")
    if report is None:
        sources.append("* no slice sign-off, so the sign-off columns are empty and the script failed after writing the tables")
    else:
        sources.append(f"* slice sign-off ``{arguments.slice_report}``, verdict {report['verdict']}")
    sources.append(f"* return path ``{arguments.return_path}``")
    sources.append("")

    databases = f"the slice database ``{slice_facts.block['database']}`` and the top database ``{top_facts.block['database']}``"
    from_databases = f"From {databases}, for {run}."
    from_timing = f"From the flat sessions under ``{arguments.timing}``, for {run}."
    out = [".. Generated by scripts/bus_plan.py (make bus-plan). Do not edit.", ""]
    out += part("sources", sources)

    # Stations
    for bus in ("return", "request", "gap", "read"):
        ends = []
        for stage in stages:
            if stage["bus"] != bus:
                continue
            for end in (stage["from"], stage["to"]):
                if end not in ends and end != "any":
                    ends.append(end)
        rows = [station_row(end, slice_facts, top_facts) for end in ends]
        out += part(f"stations-{bus}", list_table(f"{BUS_TITLES[bus]} stations",
                                                  ["Station", "Instances", "Registers", "x (um)", "y (um)"], rows),
                    from_databases)

    # Pins and feedthrough
    pins, pin_failures = pin_tables(slice_facts, top_facts, run)
    failures.extend(pin_failures)
    out += part("pins", pins, from_databases)
    out += part("top-pins", top_pin_table(top_facts, run), from_databases)
    out += part("feedthrough", feedthrough_table(slice_facts, run), from_databases)

    # Stages
    physical, slack = stage_tables(stages, slice_facts, top_facts, timing, modes, arguments.setup_corner,
                                   arguments.hold_corner, run)
    for bus in ("return", "request", "gap", "read"):
        out += part(f"wires-{bus}", list_table(
            f"{BUS_TITLES[bus]} wires",
            ["Stage", "Edges", "Repeaters per bit", "Longest driven wire (um)", "Wire per bit (um)",
             "Wire in the top (um)", "Top wire layers (um)", f"Crossing delay, {modes[0]} {arguments.setup_corner} (ps)",
             "Lengths"], physical[bus]),
            f"From {databases}, with the crossing delay from the flat sessions under ``{arguments.timing}``, for {run}.")
        out += part(f"slack-{bus}", list_table(
            f"{BUS_TITLES[bus]} flat slack in ps",
            ["Stage", "Endpoints"] + [f"setup {arguments.setup_corner} {mode}" for mode in modes] +
            [f"hold {arguments.hold_corner} {mode}" for mode in modes] + [f"worst setup path, {modes[0]}"],
            slack[bus]), from_timing)

    # Return path cycles
    rows = [[f"slice {slice_}", cycles[slice_][1], cycles[slice_][0], LIMIT_CYCLES, LIMIT_CYCLES - cycles[slice_][0]]
            for slice_ in range(4)]
    out += part("cycles", list_table("Return path in simulation, reorder read to bank write",
                                     ["Slice", "Lines", "Cycles, longest", "Limit", "Margin"], rows),
                    f"From ``{arguments.return_path}``, for {run}.")
    if worst_cycles > LIMIT_CYCLES:
        failures.append(f"the return path takes {worst_cycles} cycles, more than {LIMIT_CYCLES}")

    # Port budgets
    port_stages = {stage["stage"]: stage for stage in stages if stage["bus"] == "port"}
    rows = []
    for group, direction, families in PORT_GROUPS:
        if group not in port_stages:
            raise PlanError(f"the stage list has no port group {group}")
        values = set()
        for name in families:
            if name not in budgets:
                raise PlanError(f"{arguments.sdc} gives no budget for {name}")
            found_direction, value = budgets[name]
            if found_direction != direction:
                raise PlanError(f"{arguments.sdc} times {name} as an {found_direction}put, not {direction}")
            values.add(value)
        if report is None:
            signed = ["not read"] * 3
        else:
            item = report_item(report, "sdc", f"{'input' if direction == 'in' else 'output'}_delay/{modes[0]}",
                               arguments.slice_report)
            signed = [item["status"], group_signoff_slack(setup_rows, direction, families, "max"),
                      group_signoff_slack(hold_rows, direction, families, "min")]
        stage = port_stages[group]
        rows.append([", ".join(f"``{name}``" for name in families), direction,
                     " / ".join(f"{value:.0f}" for value in sorted(values)), *signed,
                     timing.slack(modes[0], arguments.setup_corner, stage, "max"),
                     timing.slack(modes[0], arguments.hold_corner, stage, "min")])
    out += part("budgets", list_table(
        f"Slice port budgets, {modes[0]} mode",
        ["Ports", "Dir", "Budget (ps)", "Sign-off budget item", f"Slice setup {arguments.setup_corner} (ps)",
         f"Slice hold {arguments.hold_corner} (ps)", f"Flat setup {arguments.setup_corner} (ps)",
         f"Flat hold {arguments.hold_corner} (ps)"], rows),
        f"From ``{arguments.sdc}``, the slice's sign-off "
        + ("(not read)" if report is None else f"``{arguments.slice_report}``")
        + f" and the flat sessions under ``{arguments.timing}``, for {run}.")
    if history is None:
        out += part("budget-history", ["The budget history was not read for this run.", ""])
    else:
        grouped = {}
        for port, path, old, new, commit, subject in history:
            key = (path, commit, subject, "-" if old is None else f"{old[1]:.0f}", "-" if new is None else f"{new[1]:.0f}")
            grouped.setdefault(key, []).append(f"``{port}``")
        rows = [[", ".join(ports), path, old, new, commit, subject]
                for (path, commit, subject, old, new), ports in grouped.items()]
        out += part("budget-history", list_table("Budget changes",
                                                 ["Ports", "File", "Old (ps)", "New (ps)", "Commit", "Subject"], rows),
                    f"From the history of ``{arguments.sdc}`` and ``{arguments.spec}`` in git.")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out).rstrip("\n") + "\n")
    say(f"wrote {arguments.out}")
    for failure in failures:
        say(f"FAIL, {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Tables of the bus plan")
    parser.add_argument("--run", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--slice-facts", required=True)
    parser.add_argument("--top-facts", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--return-path", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--slice-signoff-timing", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--history", choices=["git", "none"], default="git")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip():
        say("FAIL, name the run with --run")
        return 1
    try:
        return write_tables(arguments)
    except PlanError as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
