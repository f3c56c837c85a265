#!/usr/bin/env python3
# Clock insertion delay and skew over both levels
import argparse
import math
import os
import sys

COLUMNS = ["clock", "level", "kind", "pin", "early_ps", "late_ps"]
CLOCKS = ("clk", "pclk")


class CheckError(Exception):
    pass


def say(message):
    print(f"clock-skew: {message}", flush=True)


def read_arrivals(path, levels):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    sinks = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path} has the header {header}, not {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path} line {number} has {len(fields)} fields: {line.strip()!r}")
            sink = dict(zip(COLUMNS, fields))
            if sink["clock"] not in CLOCKS or sink["level"] not in levels or sink["kind"] not in ("flop", "sram"):
                raise CheckError(f"{path} line {number} is not a clock sink of this design: {line.strip()!r}")
            for side in ("early_ps", "late_ps"):
                try:
                    sink[side] = float(sink[side])
                except ValueError:
                    raise CheckError(f"{path} line {number}: {side} is not a number: {sink[side]!r}")
                if not math.isfinite(sink[side]):
                    raise CheckError(f"{path} line {number}: {side} is {sink[side]}")
            sinks.append(sink)
    return sinks


def judge_corner(corner, sinks, levels, insertion_limit, skew_limit):
    failures = []
    for clock in CLOCKS:
        clocked = [sink for sink in sinks if sink["clock"] == clock]
        if not clocked:
            raise CheckError(f"{corner}: no sink of {clock}")

        # Each level and kind, so that a missing level shows
        for level in levels:
            for kind in ("flop", "sram"):
                group = [sink["late_ps"] for sink in clocked if sink["level"] == level and sink["kind"] == kind]
                if group:
                    say(f"{corner} {clock}: {level:9} {kind:4} {len(group):6} pins, late arrival {min(group):7.1f} to {max(group):7.1f} ps")
        if clock == "clk":
            empty = [level for level in levels if not any(sink["level"] == level for sink in clocked)]
            if empty:
                raise CheckError(f"{corner}: clk reaches no sink in {', '.join(empty)}")

        # Insertion is the latest late arrival, skew the spread of late arrivals
        latest = max(clocked, key=lambda sink: sink["late_ps"])
        earliest = min(clocked, key=lambda sink: sink["late_ps"])
        skew = latest["late_ps"] - earliest["late_ps"]
        early_spread = max(sink["early_ps"] for sink in clocked) - min(sink["early_ps"] for sink in clocked)
        insertion_verdict = "pass" if latest["late_ps"] <= insertion_limit else "FAIL"
        skew_verdict = "pass" if skew <= skew_limit else "FAIL"
        say(f"{corner} {clock}: {len(clocked)} sinks, insertion {latest['late_ps']:.1f} ps (at most {insertion_limit:g}) "
            f"{insertion_verdict}, skew {skew:.1f} ps (at most {skew_limit:g}) {skew_verdict}; early arrivals spread {early_spread:.1f} ps")
        say(f"{corner} {clock}: latest  {latest['late_ps']:7.1f} ps at {latest['pin']}")
        say(f"{corner} {clock}: earliest {earliest['late_ps']:7.1f} ps at {earliest['pin']}")
        if insertion_verdict == "FAIL":
            failures.append(f"{corner} {clock}: insertion {latest['late_ps']:.1f} ps at {latest['pin']}")
        if skew_verdict == "FAIL":
            failures.append(f"{corner} {clock}: skew {skew:.1f} ps from {earliest['pin']} to {latest['pin']}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew from the flat func sessions")
    parser.add_argument("--build", required=True, help="folder of the func sessions, one sub-folder a corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    arguments = parser.parse_args()
    failures = []
    try:
        for corner in arguments.corners:
            path = os.path.join(arguments.build, corner, "clock_arrivals.tsv")
            say(f"{corner}: reading {path}")
            sinks = read_arrivals(path, arguments.levels)
            failures += judge_corner(corner, sinks, arguments.levels, arguments.insertion_limit, arguments.skew_limit)
    except CheckError as error:
        say(f"FAIL, {error}")
        return 1
    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS, insertion and skew are within the limits at every corner")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
