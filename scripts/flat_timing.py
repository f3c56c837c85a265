#!/usr/bin/env python3
# Flat timing sessions and summary
import argparse
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FIGURES = ("mode", "corner", "cells", "spef_files", "unannotated_drivers", "unclocked_pins",
           "setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints",
           "hold_wns_ps", "hold_tns_ps", "hold_failing_endpoints")

# Warnings that the kit's Liberty, a flat read of the top's SDC and the open bus outputs of slice 3 always give
KNOWN_WARNINGS = (
    (re.compile(r"^Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.$"), "liberty"),
    (re.compile(r"^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box for \S+\.$"), "physical"),
    (re.compile(r"^Warning 1010: No common period was found between clocks clk and pclk\.$"), "period"),
    (re.compile(r"^Warning 1551: \S+ line \d+, 'u_slice\d/[\w\[\]]+' is not a valid endpoint\.$"), "dropped"),
    (re.compile(r"^Warning 1655: \S+\.spef line \d+, (bout_\w+) not connected to net u_slice3/\1\.$"), "open"),
)


class CheckError(Exception):
    pass


def say(message):
    print(f"flat-timing: {message}", flush=True)


def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in FIGURES:
                raise CheckError(f"{path} line {number} is not a known figure: {line.strip()!r}")
            figures[fields[0]] = fields[1]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    for name in FIGURES[2:]:
        try:
            figures[name] = float(figures[name])
        except ValueError:
            raise CheckError(f"{path}: {name} is not a number: {figures[name]!r}")
        if not math.isfinite(figures[name]):
            raise CheckError(f"{path}: {name} is {figures[name]}")
    return figures


# One sta session for a mode and a corner

def session(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    inputs = [("SDC", arguments.sdc), ("slice netlist", arguments.slice_netlist),
              ("top netlist", arguments.top_netlist)]
    if arguments.top_spef != "none":
        inputs += [("slice SPEF", arguments.slice_spef), ("top SPEF", arguments.top_spef)]
    missing = [f"{what} {path} is missing" for what, path in inputs if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"{arguments.mode} {arguments.corner}: " + "; ".join(missing))
    for name in ("figures.tsv", "clock_arrivals.tsv", "dropped.txt", "bus_stages.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    environment = dict(os.environ,
                       FLAT_MODE=arguments.mode, FLAT_CORNER=arguments.corner, FLAT_OUT=out,
                       FLAT_SDC=arguments.sdc, FLAT_SLICE_NETLIST=arguments.slice_netlist,
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_SLICE_SPEF=arguments.slice_spef,
                       FLAT_TOP_SPEF=arguments.top_spef, FLAT_SLICES=" ".join(arguments.slices),
                       FLAT_MACROS=" ".join(arguments.macros), FLAT_PATHS=str(arguments.paths),
                       FLAT_SCRIPTS=HERE)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "flat_timing.tcl")]
    log_path = os.path.join(out, "sta.log")
    say(f"{arguments.mode} {arguments.corner}: sta, log in {log_path}")
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       env=environment, text=True)
        except OSError as error:
            raise CheckError(f"sta cannot start: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("flat-timing:"):
                print(line, end="", flush=True)
        status = process.wait()
    if status != 0:
        raise CheckError(f"{arguments.mode} {arguments.corner}: sta ended with status {status}, see {log_path}")

    # Sort every warning and error in the log
    dropped, unknown = [], []
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not re.match(r"^(Warning|Error)\b", line):
                continue
            kind = next((kind for pattern, kind in KNOWN_WARNINGS if pattern.match(line)), None)
            if kind is None:
                unknown.append(line)
            elif kind == "dropped":
                dropped.append(line)
    with open(os.path.join(out, "dropped.txt"), "w") as stream:
        stream.writelines(f"{line}\n" for line in dropped)
    if dropped:
        say(f"{arguments.mode} {arguments.corner}: {len(dropped)} SDC lines name slice pins, "
            "which are no endpoints in a flat run, see dropped.txt")
    if unknown:
        for line in unknown[:10]:
            say(f"{arguments.mode} {arguments.corner}: {line}")
        raise CheckError(f"{arguments.mode} {arguments.corner}: {len(unknown)} unexpected warnings or errors in {log_path}")
    read_figures(os.path.join(out, "figures.tsv"))
    if arguments.mode == "func" and not os.path.isfile(os.path.join(out, "clock_arrivals.tsv")):
        raise CheckError(f"func {arguments.corner}: no clock arrivals were written")
    if not os.path.isfile(os.path.join(out, "bus_stages.tsv")):
        raise CheckError(f"{arguments.mode} {arguments.corner}: no bus stage slacks were written")
    say(f"{arguments.mode} {arguments.corner}: session complete")


# Summary over every session

def summary(arguments):
    rows, failures = [], []
    for mode in arguments.modes:
        for corner in arguments.corners:
            folder = os.path.join(arguments.build, mode, corner)
            figures = read_figures(os.path.join(folder, "figures.tsv"))
            if (figures["mode"], figures["corner"]) != (mode, corner):
                raise CheckError(f"{folder}/figures.tsv is for {figures['mode']} {figures['corner']}")
            rows.append(figures)
            label = f"{mode} {corner}"
            if figures["spef_files"] == 0:
                failures.append(f"{label}: timed without parasitics")
            if figures["unannotated_drivers"] > 0:
                failures.append(f"{label}: {figures['unannotated_drivers']:.0f} drivers have no parasitics")
            if figures["unclocked_pins"] > 0:
                failures.append(f"{label}: {figures['unclocked_pins']:.0f} register or macro clock pins have no clock")
            if figures["setup_wns_ps"] < 0:
                failures.append(f"{label}: setup WNS {figures['setup_wns_ps']:.1f} ps")
            if figures["hold_wns_ps"] < 0:
                failures.append(f"{label}: hold WNS {figures['hold_wns_ps']:.1f} ps")

    header = ("mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing", "SPEF files")
    lines = ["Flat timing of sgu_top with its sgu_slice instances, slack in ps", "",
             "  ".join(f"{text:>10}" for text in header)]
    for figures in rows:
        values = (figures["mode"], figures["corner"],
                  f"{figures['setup_wns_ps']:.1f}", f"{figures['setup_tns_ps']:.1f}",
                  f"{figures['setup_failing_endpoints']:.0f}",
                  f"{figures['hold_wns_ps']:.1f}", f"{figures['hold_tns_ps']:.1f}",
                  f"{figures['hold_failing_endpoints']:.0f}", f"{figures['spef_files']:.0f}")
        lines.append("  ".join(f"{text:>10}" for text in values))
    lines.append("")

    # Exceptions to slice pins, which the top's SDC names and a flat run cannot apply
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.build, mode, corner, "dropped.txt")
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
            with open(path) as stream:
                dropped = [line.strip() for line in stream if line.strip()]
            if dropped:
                lines.append(f"{mode} {corner}: {len(dropped)} SDC lines name slice pins and are not applied, see {path}")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("flat timing: " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Flat timing of both levels in OpenSTA")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("session")
    run.add_argument("--mode", required=True)
    run.add_argument("--corner", required=True)
    run.add_argument("--sdc", required=True)
    run.add_argument("--slice-netlist", required=True)
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--slice-spef", required=True)
    run.add_argument("--top-spef", required=True)
    run.add_argument("--slices", nargs="+", required=True)
    run.add_argument("--macros", nargs="+", required=True)
    run.add_argument("--paths", type=int, default=20)
    run.add_argument("--out", required=True)
    table = commands.add_parser("summary")
    table.add_argument("--build", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "session":
            session(arguments)
            return 0
        return summary(arguments)
    except CheckError as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
