#!/usr/bin/env python3
# Detailed-route violation map
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TYPE_LINE = re.compile(r"^violation type: (\S.*)$")
SOURCES_LINE = re.compile(r"^\tsrcs:((?: \S+)*)$")
SOURCE = re.compile(r"^(net|inst|iterm|bterm|obs|pin|blockage|instTerm):\S+$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX_LINE = re.compile(rf"^\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
COUNT_LINE = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
UTILIZATION_CLASSES = [(0.0, 50.0, "below 50%"), (50.0, 65.0, "50 to 65%"), (65.0, 80.0, "65 to 80%"),
                       (80.0, float("inf"), "80% and over")]
CLASSES = ["pin side", "gap between macros", "macro corner", "over a register file"] + \
          [f"logic, {label}" for _, _, label in UTILIZATION_CLASSES] + ["logic, few rows"] + \
          ["north strip", "channel", "corridor", "over a slice", "elsewhere"]
CLASS_GROUPS = {"pin side": "a", "gap between macros": "a", "macro corner": "b", "north strip": "d",
                "channel": "e", "corridor": "e"}


class MapError(Exception):
    pass


def say(message):
    print(f"route-violations: {message}", flush=True)


class Violation:
    def __init__(self, kind, sources, box, layer):
        self.kind = kind
        self.sources = sources
        self.box = box
        self.layer = layer
        self.x = (box[0] + box[2]) / 2
        self.y = (box[1] + box[3]) / 2
        self.group = None
        self.bin = None
        self.corner = None


class Macro:
    def __init__(self, name, master, orient, box, pins):
        self.name = name
        self.master = master
        self.orient = orient
        self.box = box
        self.pins = pins
        self.side = None


class Geometry:
    def __init__(self):
        self.design = None
        self.database = None
        self.die = None
        self.top_width = None
        self.macros = []
        self.cells = []
        self.rows = []
        self.clock_nets = {}


# Report reading

def read_report(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    violations = []
    number = 0
    while number < len(lines):
        first = number + 1
        match = TYPE_LINE.match(lines[number])
        if not match:
            raise MapError(f"{path} line {first} is not a violation type: {lines[number]!r}")
        kind = match.group(1)
        if number + 2 >= len(lines):
            raise MapError(f"{path} ends inside the violation that starts on line {first}")
        sources = SOURCES_LINE.match(lines[number + 1])
        if not sources:
            raise MapError(f"{path} line {first + 1} is not a source list: {lines[number + 1]!r}")
        names = sources.group(1).split()
        for name in names:
            if not SOURCE.match(name):
                raise MapError(f"{path} line {first + 1} has an unknown source {name!r}")
        box = BOX_LINE.match(lines[number + 2])
        if not box:
            raise MapError(f"{path} line {first + 2} is not a bounding box: {lines[number + 2]!r}")
        corners = tuple(float(box.group(k)) for k in range(1, 5))
        if corners[0] > corners[2] or corners[1] > corners[3]:
            raise MapError(f"{path} line {first + 2} has an inverted box: {lines[number + 2]!r}")
        violations.append(Violation(kind, names, corners, box.group(5)))
        number += 3
    if not violations:
        raise MapError(f"{path} holds no violation")
    return violations


def read_logged_count(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing, so the report's count cannot be checked (give --expect)")
    counts = []
    with open(path, errors="replace") as stream:
        for line in stream:
            match = COUNT_LINE.search(line)
            if match:
                counts.append(int(match.group(1)))
    if not counts:
        raise MapError(f"{path} has no DRT-0199 count of violations")
    return counts[-1]


# Geometry from the database

def extract_geometry(database, target):
    if not os.path.isfile(database):
        raise MapError(f"{database} is missing")
    environment = dict(os.environ, VIOLATIONS_DB=database, VIOLATIONS_GEOMETRY=target)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               os.path.join(ROOT, "scripts", "route_violations.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1800)
    except FileNotFoundError:
        raise MapError("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise MapError(f"openroad did not finish reading {database} in 30 minutes")
    for line in result.stdout.splitlines():
        if line.startswith("route-violations:"):
            print(line, flush=True)
    if result.returncode != 0 or not os.path.isfile(target):
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise MapError(f"openroad failed on {database} (exit {result.returncode}):\n{tail}")


def floats(fields, path, number):
    try:
        return tuple(float(field) for field in fields)
    except ValueError:
        raise MapError(f"{path} line {number} has a field that is not a number: {' '.join(fields)!r}")


def read_geometry(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    geometry = Geometry()
    ended = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if line.startswith("#"):
                continue
            if ended is not None:
                raise MapError(f"{path} line {number} follows the end line")
            if not fields:
                raise MapError(f"{path} line {number} is empty")
            kind = fields[0]
            if kind == "design" and len(fields) == 2:
                geometry.design = fields[1]
            elif kind == "database" and len(fields) == 2:
                geometry.database = fields[1]
            elif kind == "die" and len(fields) == 5:
                geometry.die = floats(fields[1:], path, number)
            elif kind == "top_width" and len(fields) == 2:
                geometry.top_width = None if fields[1] == "none" else floats(fields[1:], path, number)[0]
            elif kind == "macro" and len(fields) == 12:
                values = floats(fields[4:], path, number)
                geometry.macros.append(Macro(fields[1], fields[2], fields[3], values[:4], values[4:]))
            elif kind == "cell" and len(fields) == 8 and fields[3].isdigit():
                geometry.cells.append((fields[1], fields[2], int(fields[3]), floats(fields[4:], path, number)))
            elif kind == "row" and len(fields) == 5:
                geometry.rows.append(floats(fields[1:], path, number))
            elif kind == "clock_net" and len(fields) == 3 and fields[2] in ("0", "1"):
                geometry.clock_nets[fields[1].replace("\\", "")] = fields[2] == "1"
            elif kind == "end" and len(fields) == 5:
                ended = [int(field) for field in fields[1:]]
            else:
                raise MapError(f"{path} line {number} is not a geometry record: {line.rstrip()!r}")
    if ended is None:
        raise MapError(f"{path} has no end line, so it is cut short")
    held = [len(geometry.macros), len(geometry.cells), len(geometry.rows), len(geometry.clock_nets)]
    if ended != held:
        raise MapError(f"{path} ends with the counts {ended} of macros, cells, rows and clock nets, but holds {held}")
    if geometry.die is None or geometry.design is None:
        raise MapError(f"{path} names no design or die")
    return geometry


# Floorplan features

def pin_side(macro, thickness):
    x0, y0, x1, y1 = macro.box
    px0, py0, px1, py1 = macro.pins
    if px1 - px0 <= thickness:
        if px0 - x0 <= thickness:
            return "west"
        if x1 - px1 <= thickness:
            return "east"
    if py1 - py0 <= thickness:
        if py0 - y0 <= thickness:
            return "south"
        if y1 - py1 <= thickness:
            return "north"
    raise MapError(f"the pins of {macro.name} ({macro.master}, {macro.orient}) are not on one edge: "
                   f"pins {macro.pins} in {macro.box}")


class Floorplan:
    def __init__(self, geometry, block_master, bin_size, reach, top_width, least_rows):
        self.die = geometry.die
        self.bin_size = bin_size
        self.least_rows = least_rows
        self.reach = reach
        self.blocks = [macro for macro in geometry.macros if macro.master == block_master]
        self.regfiles = [macro for macro in geometry.macros if macro.master != block_master]
        if not self.blocks:
            raise MapError(f"the database holds no {block_master}")
        for macro in self.regfiles:
            macro.side = pin_side(macro, 1.0)
        self.top_width = top_width if top_width is not None else geometry.top_width
        if self.top_width is None:
            raise MapError("the database stores no top region width (give --top-width)")
        self.north_edge = min(block.box[3] for block in self.blocks)
        self.corridor_top = min(block.box[1] for block in self.blocks)
        self.regfile_top = max((macro.box[3] for macro in self.regfiles), default=self.north_edge)
        self.rows = geometry.rows
        self.row_index = collections.defaultdict(list)
        for row in self.rows:
            for key in range(int(row[1]), int(row[3]) + 1):
                self.row_index[key].append(row)
        self.measure_bins(geometry.cells)

    def on_row(self, x, y):
        return any(row[0] <= x <= row[2] and row[1] <= y <= row[3] for row in self.row_index[int(y)])

    def bin_of(self, x, y):
        return (int((x - self.die[0]) // self.bin_size), int((y - self.die[1]) // self.bin_size))

    def spread(self, box, store):
        size = self.bin_size
        x0, y0, x1, y1 = box
        for column in range(int((x0 - self.die[0]) // size), int((x1 - self.die[0]) // size) + 1):
            for line in range(int((y0 - self.die[1]) // size), int((y1 - self.die[1]) // size) + 1):
                bx0 = self.die[0] + column * size
                by0 = self.die[1] + line * size
                width = min(x1, bx0 + size) - max(x0, bx0)
                height = min(y1, by0 + size) - max(y0, by0)
                if width > 0 and height > 0:
                    store[(column, line)] += width * height

    def measure_bins(self, cells):
        self.row_area = collections.defaultdict(float)
        self.cell_area = collections.defaultdict(float)
        self.groups = collections.defaultdict(collections.Counter)
        self.pins = collections.Counter()
        for row in self.rows:
            self.spread(row, self.row_area)
        for name, _master, pins, box in cells:
            self.spread(box, self.cell_area)
            key = self.bin_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            self.groups[key][cell_group(name)] += 1
            self.pins[key] += pins

    # Leave out bins that rows barely reach, such as those over a halo, where a cell or two reads as 100%
    def utilization(self, key):
        if self.row_area[key] < self.least_rows * self.bin_size ** 2:
            return None
        return 100.0 * self.cell_area[key] / self.row_area[key]

    def in_top(self, x):
        return x < self.top_width

    def in_north_strip(self, x, y):
        if self.in_top(x):
            return y >= self.regfile_top
        return y >= self.north_edge

    def near_pins(self, x, y):
        reach = self.reach
        for macro in self.regfiles:
            x0, y0, x1, y1 = macro.box
            edge = {"west": x0, "east": x1, "south": y0, "north": y1}[macro.side]
            if macro.side in ("west", "east"):
                if abs(x - edge) <= reach and y0 <= y <= y1:
                    return True
            elif abs(y - edge) <= reach and x0 <= x <= x1:
                return True
        return False

    def between_regfiles(self, x, y):
        if self.on_row(x, y):
            return False
        for first in self.regfiles:
            for second in self.regfiles:
                a, b = first.box, second.box
                if a[2] <= x <= b[0] and max(a[1], b[1]) <= y <= min(a[3], b[3]):
                    return True
                if a[3] <= y <= b[1] and max(a[0], b[0]) <= x <= min(a[2], b[2]):
                    return True
        return False

    def near_corner(self, x, y):
        reach = self.reach
        for macro in self.regfiles:
            x0, y0, x1, y1 = macro.box
            for cx, east in ((x0, ""), (x1, "east")):
                for cy, north in ((y0, "south"), (y1, "north")):
                    if abs(x - cx) <= reach and abs(y - cy) <= reach:
                        return f"{macro.name} {north}{east or 'west'}"
        return None

    def classify(self, violation):
        x, y = violation.x, violation.y
        if self.near_pins(x, y):
            return "pin side"
        if self.between_regfiles(x, y):
            return "gap between macros"
        corner = self.near_corner(x, y)
        if corner:
            violation.corner = corner
            return "macro corner"
        if any(inside(macro.box, x, y) for macro in self.regfiles):
            return "over a register file"
        if self.in_north_strip(x, y):
            return "north strip"
        if any(inside(block.box, x, y) for block in self.blocks):
            return "over a slice"
        if self.in_top(x):
            key = self.bin_of(x, y)
            share = self.utilization(key)
            if share is None:
                return "logic, few rows"
            violation.bin = key
            return f"logic, {utilization_label(share)}"
        if y < self.corridor_top:
            return "corridor"
        return "channel"

    # Bins that reach into the top region below its north strip
    def logic_bins(self):
        keys = []
        columns = int((self.top_width - self.die[0]) // self.bin_size) + 1
        lines = int((self.regfile_top - self.die[1]) // self.bin_size) + 1
        for column in range(columns):
            for line in range(lines):
                x = self.die[0] + column * self.bin_size
                y = self.die[1] + line * self.bin_size
                if x < self.top_width and y < self.regfile_top and self.utilization((column, line)) is not None:
                    keys.append((column, line))
        return keys


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def utilization_label(share):
    for low, high, label in UTILIZATION_CLASSES:
        if low <= share < high:
            return label
    raise MapError(f"utilization {share} fits no class")


# Name a cell's group: two levels of a u_ hierarchy with indices starred, else the name's leading letters
def cell_group(name):
    name = name.replace("\\", "")
    if not name.startswith("u_"):
        return re.match(r"[A-Za-z]*", name).group(0) or name
    parts = name.split("$")[0].split(".")
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:2])


def names_clock(violation, clock_nets):
    return any(source.startswith("net:") and source[4:].replace("\\", "") in clock_nets
               for source in violation.sources)


# Tables

def print_table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    print()
    print(title)
    line = "  ".join(f"{header[k]:<{widths[0]}}" if k == 0 else f"{header[k]:>{widths[k]}}" for k in range(len(header)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{row[k]:<{widths[0]}}" if k == 0 else f"{row[k]:>{widths[k]}}" for k in range(len(row))))


def tally(violations, key, floorplan):
    counts = collections.OrderedDict()
    for violation in violations:
        entry = counts.setdefault(key(violation), [0, 0, 0, 0])
        entry[0] += 1
        if floorplan.in_top(violation.x):
            entry[1] += 1
        if CLASS_GROUPS.get(violation.group) == "a":
            entry[2] += 1
        if violation.group.startswith("logic"):
            entry[3] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Bin the detailed router's violations by place in the floorplan.")
    parser.add_argument("--run", help="a top run's build folder (report, log and routed database inside)")
    parser.add_argument("--report", help="the router's violation report (5_route_drc.rpt)")
    parser.add_argument("--log", help="the router's log, whose last DRT-0199 count the report must match")
    parser.add_argument("--expect", type=int, help="the count the report must hold, in place of the log")
    parser.add_argument("--odb", help="the routed or placed database")
    parser.add_argument("--geometry", help="a geometry dump from scripts/route_violations.tcl, in place of --odb")
    parser.add_argument("--keep-geometry", help="write the geometry dump here")
    parser.add_argument("--design", default="sgu_top")
    parser.add_argument("--platform", default="asap7")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--block-master", default="sgu_slice", help="master of the hardened blocks")
    parser.add_argument("--top-width", type=float, help="width of the top region, um (default: from the database)")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size, um")
    parser.add_argument("--reach", type=float, default=2.0, help="reach of a pin edge and of a corner, um")
    parser.add_argument("--least-rows", type=float, default=0.25,
                        help="share of a bin that rows must cover for its utilization to count")
    parser.add_argument("--worst", type=int, default=10, help="bins listed in the worst-bin table")
    arguments = parser.parse_args()

    # Resolve the paths of a run folder
    if arguments.run:
        stage = (arguments.platform, arguments.design, arguments.variant)
        if not os.path.isdir(arguments.run):
            raise MapError(f"{arguments.run} is not a folder")
        arguments.report = arguments.report or os.path.join(arguments.run, "reports", *stage, "5_route_drc.rpt")
        if arguments.expect is None:
            arguments.log = arguments.log or os.path.join(arguments.run, "logs", *stage, "5_2_route.log")
        if not arguments.geometry:
            arguments.odb = arguments.odb or os.path.join(arguments.run, "results", *stage, "5_2_route.odb")
    if not arguments.report:
        raise MapError("no report given (--run or --report)")
    if arguments.log is None and arguments.expect is None:
        raise MapError("no count to check the report against (--run, --log or --expect)")
    if not arguments.odb and not arguments.geometry:
        raise MapError("no layout given (--run, --odb or --geometry)")

    # Read the report and check its count
    violations = read_report(arguments.report)
    say(f"read {len(violations)} violations from {arguments.report}")
    if arguments.expect is not None:
        expected, origin = arguments.expect, "--expect"
    else:
        expected, origin = read_logged_count(arguments.log), arguments.log
    if len(violations) != expected:
        raise MapError(f"{arguments.report} holds {len(violations)} violations, {origin} counts {expected}")
    say(f"count matches {origin}: {expected}")

    # Read the layout
    if arguments.geometry:
        geometry = read_geometry(arguments.geometry)
    else:
        with tempfile.TemporaryDirectory() as folder:
            target = arguments.keep_geometry or os.path.join(folder, "geometry.txt")
            extract_geometry(arguments.odb, target)
            geometry = read_geometry(target)
    if geometry.design != arguments.design:
        raise MapError(f"the layout holds {geometry.design}, not {arguments.design}")
    floorplan = Floorplan(geometry, arguments.block_master, arguments.bin, arguments.reach, arguments.top_width,
                          arguments.least_rows)
    say(f"layout {geometry.design}: die {geometry.die[2] - geometry.die[0]:.3f} x "
        f"{geometry.die[3] - geometry.die[1]:.3f} um, top region {floorplan.top_width:.3f} um wide, "
        f"{len(floorplan.regfiles)} register files, {len(floorplan.blocks)} {arguments.block_master}")
    for macro in floorplan.regfiles:
        say(f"  {macro.name.replace(chr(92), '')} {macro.master} {macro.orient} "
            f"at ({macro.box[0]:.3f} {macro.box[1]:.3f}), pins {macro.side}")

    # Classify every violation
    for violation in violations:
        violation.group = floorplan.classify(violation)
    top_count = sum(1 for violation in violations if floorplan.in_top(violation.x))

    # Class table
    by_class = tally(violations, lambda violation: violation.group, floorplan)
    rows = []
    for name in CLASSES:
        entry = by_class.get(name, [0, 0, 0, 0])
        tag = CLASS_GROUPS.get(name, "c" if name.startswith("logic") else "f" if name == "elsewhere" else "")
        rows.append([name, tag, entry[0], entry[1]])
    rows.append(["total", "", len(violations), top_count])
    print_table(f"Violations by class (pin reach {arguments.reach:g} um, {arguments.bin:g} um bins)",
                ["class", "", "die", "top region"], rows)

    # Layer and type tables
    for title, key in (("Violations by layer", lambda violation: violation.layer),
                       ("Violations by type", lambda violation: violation.kind)):
        counts = tally(violations, key, floorplan)
        rows = [[name] + entry for name, entry in sorted(counts.items(), key=lambda item: -item[1][0])]
        rows.append(["total", len(violations), top_count,
                     sum(entry[2] for entry in counts.values()), sum(entry[3] for entry in counts.values())])
        print_table(title, ["", "die", "top region", "pin side, gaps", "logic"], rows)

    # Logic bins by the group that holds most of their cells
    per_bin = collections.Counter(violation.bin for violation in violations if violation.bin is not None)
    bins = floorplan.logic_bins()
    stray = sum(count for key, count in per_bin.items() if key not in bins)
    if stray:
        raise MapError(f"{stray} logic violations fall in bins outside the top region's logic bins")
    clocked = collections.Counter(violation.bin for violation in violations
                                  if violation.bin is not None and names_clock(violation, geometry.clock_nets))
    leaders = collections.defaultdict(lambda: [set(), 0])
    for key in bins:
        group = (floorplan.groups[key].most_common(1) or [("-", 0)])[0][0]
        leaders[group][0].add(key)
        leaders[group][1] += per_bin[key]
    ranked = sorted(leaders.items(), key=lambda item: -item[1][1])
    rows = []
    for group, (keys, count) in ranked[:arguments.worst]:
        density = sum(floorplan.pins[key] for key in keys) / sum(floorplan.row_area[key] for key in keys)
        clock = sum(clocked[key] for key in keys)
        rows.append([group.replace("\\", ""), len(keys), count, f"{count / len(keys):.1f}",
                     f"{sum(floorplan.utilization(key) for key in keys) / len(keys):.0f}%", f"{density:.1f}",
                     f"{100.0 * clock / count:.0f}%" if count else "-"])
    print_table("Top region logic violations by the group with most cells in their bin",
                ["group", "bins", "violations", "per bin", "utilization", "pins per um2", "clock net"], rows)

    # Logic bins by utilization, those the leading group holds apart
    leader, (leader_bins, _count) = ranked[0]
    rows = []
    for low, high, label in UTILIZATION_CLASSES:
        row = [label]
        led = [key for key in bins if key in leader_bins]
        for keys in (bins, led, [key for key in bins if key not in leader_bins]):
            keys = [key for key in keys if low <= floorplan.utilization(key) < high]
            count = sum(per_bin[key] for key in keys)
            row += [len(keys), count, f"{count / len(keys):.1f}" if keys else "-"]
        rows.append(row)
    print_table(f"Top region logic bins ({arguments.bin:g} um) by cell utilization of the row area; "
                f"bins led by {leader.replace(chr(92), '')} and the others",
                ["utilization", "bins", "violations", "per bin", "led", "violations", "per bin",
                 "other", "violations", "per bin"], rows)

    # Corners
    corners = collections.Counter(violation.corner for violation in violations if violation.corner)
    if corners:
        rows = [[name.replace("\\", ""), count] for name, count in corners.most_common()]
        print_table("Macro corners", ["corner", "violations"], rows)

    # Worst bins
    whole = collections.Counter(floorplan.bin_of(violation.x, violation.y) for violation in violations)
    pins = collections.Counter(floorplan.bin_of(violation.x, violation.y) for violation in violations
                               if CLASS_GROUPS.get(violation.group) == "a")
    rows = []
    for key, count in whole.most_common(arguments.worst):
        share = floorplan.utilization(key)
        group, members = (floorplan.groups[key].most_common(1) or [("-", 0)])[0]
        total = sum(floorplan.groups[key].values())
        x0 = floorplan.die[0] + key[0] * arguments.bin
        y0 = floorplan.die[1] + key[1] * arguments.bin
        rows.append([f"x {x0:g}-{x0 + arguments.bin:g}, y {y0:g}-{y0 + arguments.bin:g}", count, pins[key],
                     "-" if share is None else f"{share:.0f}%", total,
                     f"{group} ({members})"])
    print_table("Worst bins", ["bin, um", "violations", "pin side, gaps", "utilization", "cells", "most cells in"],
                rows)

    print()
    say(f"total {len(violations)} violations, {top_count} in the top region (x < {floorplan.top_width:.3f} um)")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        say(f"ERROR {error}")
        sys.exit(1)
