# ============================================================================
# signoff_excerpt.py: verdicts and worst paths of a sign-off run
# ============================================================================
# Usage: signoff_excerpt.py TITLE REPORT.json [REPORT.json ...]
# Prints, for each configuration, its verdict, the worst setup, hold,
# recovery, removal and output slack of each mode and corner with the path's ends, and the frozen check's
# items, from the sign-off command's report.json. Exits 1 if a report or one
# of those items is missing.

import json
import re
import sys


def fail(message):
    sys.exit(f"signoff_excerpt: {message}")


def main():
    if len(sys.argv) < 3:
        fail("usage: signoff_excerpt.py TITLE REPORT.json [REPORT.json ...]")
    print(f"# {sys.argv[1]}")
    print("# Written by flow/signoff_excerpt.py from build/signoff/*/report.json")
    for path in sys.argv[2:]:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"can't read {path}: {error}")
        checks = report["checks"]
        counts = {}
        for check in checks.values():
            counts[check["status"]] = counts.get(check["status"], 0) + 1
        release = "release bars" if report.get("release") else "working bars"
        print()
        print(f"== {report['name']}: SIGNOFF {report['verdict']} at the {release}, "
              f"{counts.get('pass', 0)} checks passed, {counts.get('n/a', 0)} not applicable, "
              f"{sum(n for status, n in counts.items() if status not in ('pass', 'n/a'))} other")
        slack_items = checks.get("slack", {}).get("items", [])
        rows = 0
        for item in slack_items:
            match = re.match(r"(setup|hold|recovery|removal|output_setup|output_hold)/(\w+)/(\S+)$", item["name"])
            if match is None:
                continue
            kind, mode, corner = match.groups()
            value, _, ends = item["text"].partition(" ns (at least 0), ")
            print(f"{mode:<6}{corner:<17}{kind:<13}{float(value):+8.3f} ns  {item['status']}  {ends}")
            rows += 1
        if rows == 0:
            fail(f"no setup or hold item in {path}")
        if "frozen" in checks and checks["frozen"]["status"] != "n/a":
            frozen = checks["frozen"]
            items = ", ".join(f"{item['name']} {item['status']}" for item in frozen.get("items", []))
            print(f"frozen: {items}")
        figures = report.get("figures", {})
        wanted = ["setup_slack_ns", "hold_slack_ns", "die_area_um2", "cell_area_um2", "power_mw",
                  "clock_latency_ns", "bench_ctrl_latency_cycles", "bench_grant_loop_cycles",
                  "eco_changed_cells", "cells_moved", "cells_resized", "cells_added"]
        print("figures: " + " ".join(f"{name}={figures[name]:g}" for name in wanted if name in figures))


main()
