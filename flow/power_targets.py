# ============================================================================
# power_targets.py: the power targets of the levels against the sign-off
# ============================================================================
# Usage: power_targets.py UNGATED.txt UNGATED_LIMIT_MW LEVEL REPORT.json LIMIT_MW [LEVEL REPORT.json LIMIT_MW ...]
#
# The sign-off command measures the workload's power (figure power_mw of
# each level's report.json) but holds it to no bar; the targets are the
# specification's (LMX design specification, section 7.4, and for the
# 160 MHz grade the LMX architecture plan, section 12): at most LIMIT_MW
# for each level in each grade, each configuration's report giving the
# power at its grade's period, and at most UNGATED_LIMIT_MW for the registers
# that no clock gate serves, spare flip-flops apart, as flow/clock_power.py
# (make clock-power) gives them in the head line of UNGATED.txt. Prints one
# line for each target and exits 1 when one is missed, or when a file is
# missing or a figure can't be read.

import json
import re
import sys

HEAD = re.compile(r"^Registers that no clock gate serves, .*: (\d+) bits, ([0-9.]+) mW of ")


def fail(message):
    print(f"power-targets: FAIL: {message}")
    sys.exit(1)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: {text!r} is not a number")


def main(argv):
    if len(argv) < 6 or (len(argv) - 3) % 3:
        fail("usage: power_targets.py UNGATED.txt UNGATED_LIMIT_MW LEVEL REPORT.json LIMIT_MW ...")
    missed = 0
    ungated_path, ungated_limit = argv[1], number(argv[2], "ungated limit")
    try:
        lines = open(ungated_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {ungated_path}: {error}")
    heads = [HEAD.match(line) for line in lines]
    heads = [match for match in heads if match]
    if len(heads) != 1:
        fail(f"{ungated_path}: {len(heads)} head lines of the ungated registers, not 1")
    bits, ungated_mw = int(heads[0].group(1)), number(heads[0].group(2), "ungated power")
    verdict = "PASS" if ungated_mw <= ungated_limit else "FAIL"
    missed += verdict == "FAIL"
    print(f"{verdict} registers without a clock gate, spare flip-flops apart: {bits} bits, {ungated_mw:.3f} mW "
          f"(at most {ungated_limit:.2f} mW; {ungated_path})")
    for index in range(3, len(argv), 3):
        level, path = argv[index], argv[index + 1]
        limit = number(argv[index + 2], f"{level} limit")
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        figures = report.get("figures") or {}
        if "power_mw" not in figures:
            fail(f"{path} has no figure power_mw")
        power = number(str(figures["power_mw"]), f"{level} power_mw")
        verdict = "PASS" if power <= limit else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict} {level}: {power:.2f} mW in the workload (at most {limit:.2f} mW; {path})")
    if missed:
        print(f"power-targets: FAIL: {missed} target(s) missed")
        return 1
    print("power-targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
