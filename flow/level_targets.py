#!/usr/bin/env python3
# ============================================================================
# level_targets.py: a level's own bars on its sign-off figures and its views
# ============================================================================
# Usage: level_targets.py --level NAME --report REPORT.json
#                         [--bar 'FIGURE >= VALUE' | --bar 'FIGURE <= VALUE'] ...
#                         [--views-log FUNC.log --views-hold-min NS]
#
# The sign-off command measures figures (report.json, "figures") against the
# locked limits; a level may have bars of its own that are tighter, such as
# lmx_q1k's setup margin, or that the limits do not hold, such as its cell
# area and power, set from its first full pass (flow/derivative.mk). Each
# --bar compares one figure of the report with a value. --views-log reads
# the hand-off views' functional timing (make handoff-read, the func part's
# log) and holds the worst hold slack of every corner to --views-hold-min.
# Prints one line per bar, PASS or FAIL, and exits 1 when a bar is missed,
# or when a file, a figure or a corner's line is missing or can't be read.

import argparse
import json
import re
import sys

BAR = re.compile(r"^\s*([a-z0-9_]+)\s*(<=|>=)\s*([-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*$")
VIEWS_LINE = re.compile(r"^handoff-read: \S+: .*: (slow|typ|fast) corner: worst setup ([-+]?[0-9.]+) ns "
                        r"\(TNS [-+]?[0-9.]+\), worst hold ([-+]?[0-9.]+) ns \(TNS [-+]?[0-9.]+\)$")
CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"level-targets: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bar", action="append", default=[])
    parser.add_argument("--views-log")
    parser.add_argument("--views-hold-min", type=float)
    args = parser.parse_args()
    if not args.bar and not args.views_log:
        fail("no bar given")
    if (args.views_log is None) != (args.views_hold_min is None):
        fail("--views-log and --views-hold-min go together")

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{args.report}: no figures")

    missed = 0
    for text in args.bar:
        match = BAR.match(text)
        if not match:
            fail(f"cannot read the bar '{text}'")
        name, relation, value = match.group(1), match.group(2), float(match.group(3))
        if name not in figures or not isinstance(figures[name], (int, float)):
            fail(f"{args.report}: no figure {name}")
        figure = float(figures[name])
        met = figure >= value if relation == ">=" else figure <= value
        missed += not met
        print(f"{'PASS' if met else 'FAIL'} {args.level}: {name} {figure:g} ({relation} {value:g}; {args.report})")

    if args.views_log:
        try:
            lines = open(args.views_log).read().splitlines()
        except OSError as error:
            fail(f"cannot read {args.views_log}: {error}")
        holds = {}
        for line in lines:
            match = VIEWS_LINE.match(line)
            if match:
                if match.group(1) in holds:
                    fail(f"{args.views_log}: two lines of the {match.group(1)} corner")
                holds[match.group(1)] = float(match.group(3))
        for corner in CORNERS:
            if corner not in holds:
                fail(f"{args.views_log}: no timing line of the {corner} corner")
            met = holds[corner] >= args.views_hold_min
            missed += not met
            print(f"{'PASS' if met else 'FAIL'} {args.level}: hand-off views, {corner} corner, worst hold "
                  f"{holds[corner]:+.3f} ns (>= {args.views_hold_min:+.3f}; {args.views_log})")

    if missed:
        print(f"level-targets: FAIL: {args.level}: {missed} bars missed")
        sys.exit(1)
    print(f"level-targets: PASS: {args.level}")


if __name__ == "__main__":
    main()
