# ============================================================================
# clock_power_break.py: a broken copy of a sign-off run's power output
# ============================================================================
# Usage: clock_power_break.py power|group SIGNOFF_DIR NETWORK.tsv OUT_DIR
# Copies report.json, power/instances.tsv, power/clocks.log and
# activity/activity.tcl of a sign-off run into OUT_DIR, then breaks the copy for make clock-power-broken:
#   power  doubles the power of the first clock buffer of NETWORK.tsv
#   group  leaves that buffer out of the clock group of clocks.log
# Exits 1 if a file is missing or the buffer is not found.

import os
import shutil
import sys


def fail(message):
    sys.exit(f"clock_power_break: {message}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("power", "group"):
        fail("usage: clock_power_break.py power|group SIGNOFF_DIR NETWORK.tsv OUT_DIR")
    mode, signoff_dir, network, out_dir = sys.argv[1:]
    os.makedirs(os.path.join(out_dir, "power"), exist_ok=True)
    os.makedirs(os.path.join(out_dir, "activity"), exist_ok=True)
    for name in ("report.json", "power/instances.tsv", "power/clocks.log", "activity/activity.tcl"):
        try:
            shutil.copy(os.path.join(signoff_dir, name), os.path.join(out_dir, name))
        except OSError as error:
            fail(f"cannot copy {name}: {error}")
    buffer = None
    for line in open(network):
        fields = line.split("\t")
        if fields[0] == "buffer":
            buffer = fields[1].replace("\\", "")
            break
    if buffer is None:
        fail(f"no clock buffer in {network}")

    if mode == "power":
        path = os.path.join(out_dir, "power", "instances.tsv")
        lines = open(path).read().splitlines()
        changed = 0
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == buffer:
                fields[2:6] = [str(2 * float(value)) for value in fields[2:6]]
                lines[number] = "\t".join(fields)
                changed += 1
        if changed != 1:
            fail(f"{buffer} is in {path} {changed} times")
        open(path, "w").write("\n".join(lines) + "\n")
    else:
        path = os.path.join(out_dir, "power", "clocks.log")
        lines = open(path).read().splitlines()
        kept = [line for line in lines if line != f"GROUP clock {buffer}"]
        if len(kept) != len(lines) - 1:
            fail(f"{buffer} is not in the clock group of {path}")
        open(path, "w").write("\n".join(kept) + "\n")
    print(f"clock_power_break: {mode}: {buffer} in {out_dir}")


main()
