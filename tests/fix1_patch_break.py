# ============================================================================
# fix1_patch_break.py: faulty copies of a reload check patch
# ============================================================================
# Usage: fix1_patch_break.py MODE IN.json OUT.json
#   swap   exchanges the nets of the first two connections of spare inputs
#          to existing nets that lie on different cells and differ (two of
#          the check's signals change places between two gates)
#   tie    leaves out the first connection of a spare input to an existing
#          net (that input stays on its tie-low net)
# Writes OUT.json for make fix-patch-function-broken, which must see
# tests/fix1_function.py fail on it.

import json
import sys

NAME = "fix1-patch-break"


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 4:
        fail("usage: fix1_patch_break.py MODE IN.json OUT.json")
    mode, source, target = argv[1:]
    patch = json.load(open(source))
    new_nets = set(patch.get("new_nets", []))
    inputs = [index for index, entry in enumerate(patch["connect"])
              if entry["inst"].startswith("spare_") and isinstance(entry["net"], str)
              and entry["net"] not in new_nets]
    if mode == "swap":
        first = inputs[0] if inputs else None
        second = next((index for index in inputs[1:]
                       if patch["connect"][index]["net"] != patch["connect"][first]["net"]
                       and patch["connect"][index]["inst"] != patch["connect"][first]["inst"]), None)
        if second is None:
            fail("no two spare inputs on different existing nets")
        a, b = patch["connect"][first], patch["connect"][second]
        a["net"], b["net"] = b["net"], a["net"]
        print(f"{NAME}: {a['inst']}/{a['pin']} now on {a['net']}, {b['inst']}/{b['pin']} on {b['net']}")
    elif mode == "tie":
        if not inputs:
            fail("no spare input on an existing net")
        entry = patch["connect"].pop(inputs[0])
        print(f"{NAME}: {entry['inst']}/{entry['pin']} left on its tie net, not on {entry['net']}")
    else:
        fail(f"unknown mode {mode}")
    with open(target, "w") as out:
        json.dump(patch, out, indent=1)
        out.write("\n")


if __name__ == "__main__":
    main(sys.argv)
