#!/usr/bin/env python3
# Static IR drop of both levels added
import argparse
import json
import math
import re
import sys

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.eE+-]+\)")


class CheckError(Exception):
    pass


def say(message):
    print(f"ir-sum: {message}", flush=True)


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError(f"{where} is not a number: {value!r}")
    return float(value)


# Read the worst drop and each rail's drop from a level's sign-off report
def level_drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CheckError(f"{path} cannot be read: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if report.get("top") != level:
        raise CheckError(f"{path} is the report of {report.get('top')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} has no ir check; it was not run")
    figure = check.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CheckError(f"{path}: the ir check ({check.get('status')}) gave no ir_drop_pct")
    worst = number(figure.get("value") if isinstance(figure, dict) else figure, f"{path} ir_drop_pct")
    rails = {}
    for item in check.get("items", []):
        match = DROP_ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if not text:
            raise CheckError(f"{path}: item {item.get('name')} has no drop figure: {item.get('text')!r}")
        rails[match.group(1)] = float(text.group(1))
    if not rails:
        raise CheckError(f"{path}: the ir check lists no rail")
    if abs(max(rails.values()) - worst) > 1e-3:
        raise CheckError(f"{path}: ir_drop_pct {worst:.4g} is not the worst rail {max(rails.values()):.4g}")
    say(f"{level}: worst drop {worst:.3f}% (ir check {check.get('status')}), "
        + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(rails.items())) + f", from {path}")
    return worst, rails


def main():
    parser = argparse.ArgumentParser(description="Adds the static IR drop of the slice and the top")
    parser.add_argument("--slice", required=True, help="the slice's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    arguments = parser.parse_args()
    try:
        slice_worst, slice_rails = level_drops(arguments.slice, "sgu_slice")
        top_worst, top_rails = level_drops(arguments.top, "sgu_top")
    except CheckError as error:
        say(f"FAIL, {error}")
        return 1

    # Each rail, where both levels name it
    for rail in sorted(set(slice_rails) & set(top_rails)):
        say(f"{rail}: {slice_rails[rail]:.3f}% + {top_rails[rail]:.3f}% = {slice_rails[rail] + top_rails[rail]:.3f}%")

    # The worst of each level, which bounds every rail
    total = slice_worst + top_worst
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    say(f"{verdict}, worst drops added {slice_worst:.3f}% + {top_worst:.3f}% = {total:.3f}% (at most {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
