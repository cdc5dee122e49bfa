#!/usr/bin/env python3
"""Fifteen planted mutants, each run on the bench for each description.

Usage (from the repository root):
  tests/plant_mutants.py --out build/plant_mutants [--designs design.json,...] [--only 87,a] [--jobs 4]
  tests/plant_mutants.py --out DIR --designs D.json --only a --plant-only

The mutants:
  87, 90, 91     lmx_sched stream gate u_gate, an OR term of the enable's
                 clear term dropped (the numbers of make enable-mutants)
  106, 107, 109, 111, 112, 114, 117, 121
                 lmx_axil clock gate enables (the numbers of make
                 enable-mutants; section 9.3 of the design review gives
                 them as changing the function)
  a  lmx_settings: bit 18 of cap_less_rate_next stuck at 1
  b  lmx_head_decode: bit 0 of the syndrome stuck at 0 in its comparison
     with the column of bit 55 (0xE0) alone
  c  lmx_sched: bit 6 of bytes_high_more stuck at 1, planted in its
     assignment (line 235); its one reader is a candidate's byte count
     (line 264), so this is the sign-off's survivor there
  d  lmx_toggle_pulse: the toggle read as 1 in the pulse toggle ^ toggle_q,
     for the settings' toggle alone (u_setting_pulse of lmx_settings): a copy
     of the module, renamed lmx_toggle_pulse_setting, serves that instance,
     and the other toggle pulses keep the module as written

The enable mutants are planted by tests/enable_mutants.py's own code (its
--only selection): a copy of the file whose gate enable selects the mutant
by +mutant=N, which the description's plusargs then name. The other four are
a text change of a copy of the file; each change must match exactly once in
the text that the description lists (else the script fails).

For each description (design.json, design_fix1.json, design_s160.json,
design_fix1_s160.json by default) and each mutant, a copy of the
description lists the mutated copies (OUT/NAME/MUTANT/plant_NAME_MUTANT.json)
and tb/run_bench.sh, unchanged, builds and runs all its runs (JOBS=1, up to
--jobs descriptions at a time). A mutant is killed when a run fails. Writes
OUT/table.tsv (mutant, function, period, verdict, failing runs, first BENCH
FAIL line) and prints it. Exits 1 when a plant or a build fails or a run's
result is missing; a surviving mutant is listed, not an error. The bench's
objects of each mutant are removed after its runs; logs stay under
build/bench/plant_NAME_MUTANT/.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_mutants  # noqa: E402
import lockstep  # noqa: E402

SCRIPT = "tests/plant_mutants.py"
ENABLE_IDS = [87, 90, 91, 106, 107, 109, 111, 112, 114, 117, 121]

# Text mutants: (name, file, old text, new text, description)
TEXT_MUTANTS = [
    ("a", "lmx_settings.sv",
     "assign cap_less_rate_next           = {2'd0, token_cap_next, 8'd0} - {6'd0, token_rate_next};",
     "assign cap_less_rate_next           = ({2'd0, token_cap_next, 8'd0} - {6'd0, token_rate_next}) | 22'h040000;",
     "lmx_settings: cap_less_rate_next bit 18 stuck at 1"),
    ("b", "lmx_head_decode.sv",
     "match[j] = syndrome == COLUMN[j];",
     "match[j] = ((j == 55) ? {syndrome[7:1], 1'b0} : syndrome) == COLUMN[j];",
     "lmx_head_decode: syndrome bit 0 stuck at 0 in the comparison with column 55 (0xE0)"),
    ("c", "lmx_sched.sv",
     "bytes_high_more = tokens[19:11] + {4'd0, token_rate[15:11]} + 9'd1;",
     "bytes_high_more = (tokens[19:11] + {4'd0, token_rate[15:11]} + 9'd1) | 9'h040;",
     "lmx_sched: bytes_high_more bit 6 stuck at 1"),
]
# d: the settings' toggle pulse, two text changes
PULSE_FILE = "lmx_toggle_pulse.sv"
PULSE_CHANGES = [
    ("module lmx_toggle_pulse (", "module lmx_toggle_pulse_setting ("),
    ("assign pulse = toggle ^ toggle_q;", "assign pulse = 1'b1 ^ toggle_q;"),
]
PULSE_USE = ("lmx_settings.sv", "lmx_toggle_pulse u_setting_pulse (", "lmx_toggle_pulse_setting u_setting_pulse (")
PULSE_NOTE = "lmx_toggle_pulse: the settings' toggle read as 1 in toggle ^ toggle_q (u_setting_pulse alone)"

DEFAULT_DESIGNS = "design.json,design_fix1.json,design_s160.json,design_fix1_s160.json"


class PlantError(Exception):
    pass


def fail(message):
    print(f"plant-mutants: FAIL: {message}")
    sys.exit(1)


def design_name(path):
    base = os.path.basename(path)[:-len(".json")]
    return "base" if base == "design" else re.sub(r"^design_", "", base)


def function_of(design):
    defines = (design.get("defines") or []) + (design["bench"].get("defines") or [])
    return "fix1" if "LMX_RELOAD_CHECK" in defines else "base"


def period_of(design, default):
    periods = {re.search(r"\+period_ns=(\S+)", a).group(1) if "+period_ns=" in a else default
               for a in design["bench"]["plusargs"]}
    return ",".join(sorted(periods))


def listed(design, basename):
    """The path that the description lists for an RTL file of that name."""
    found = [f for f in design["files"] if os.path.basename(f) == basename]
    if len(found) != 1:
        raise PlantError(f"{len(found)} files named {basename} in the description")
    return found[0]


def replace_once(text, old, new, where):
    n = text.count(old)
    if n != 1:
        raise PlantError(f"{where}: '{old}' matched {n} times, expected exactly once")
    return text.replace(old, new)


def write_copy(path, source, note, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as f:
        f.write(f"// Generated by {SCRIPT}: {source} with {note}\n")
        f.write(text)


def plant(design, mutant, out_dir):
    """Description of one mutant: (files, plusarg suffix, description of the change)."""
    files = list(design["files"])
    if mutant.isdigit():
        mid = int(mutant)
        texts, gates = enable_mutants.collect(design, "")
        chosen = enable_mutants.select(enable_mutants.mutants_of(gates), str(mid))
        written = enable_mutants.instrument(texts, gates, chosen, out_dir)
        _, gate, change, _ = chosen[0]
        files = [written.get(f, f) for f in files]
        return files, f" +mutant={mid}", f"{gate.path} {gate.instance}: {change}"
    for name, basename, old, new, note in TEXT_MUTANTS:
        if name == mutant:
            source = listed(design, basename)
            text = replace_once(open(source).read(), old, new, source)
            dest = os.path.join(out_dir, "rtl", basename)
            write_copy(dest, source, note, text)
            return [dest if f == source else f for f in files], "", note
    if mutant == "d":
        source = listed(design, PULSE_FILE)
        text = open(source).read()
        for old, new in PULSE_CHANGES:
            text = replace_once(text, old, new, source)
        pulse = os.path.join(out_dir, "rtl", "lmx_toggle_pulse_setting.sv")
        write_copy(pulse, source, "the toggle read as 1 in the pulse, renamed for the settings' toggle", text)
        user = listed(design, PULSE_USE[0])
        text = replace_once(open(user).read(), PULSE_USE[1], PULSE_USE[2], user)
        dest = os.path.join(out_dir, "rtl", PULSE_USE[0])
        write_copy(dest, user, "u_setting_pulse on lmx_toggle_pulse_setting", text)
        files = [dest if f == user else f for f in files]
        files.insert(files.index(source) + 1, pulse)
        return files, "", PULSE_NOTE
    raise PlantError(f"no mutant '{mutant}'")


def first_fail(log):
    try:
        text = open(log, errors="replace").read()
    except OSError:
        return "log unreadable"
    m = re.search(r"^BENCH FAIL.*$", text, re.M)
    if m:
        return m.group(0)
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith("FIGURE ") and not line.startswith("- ")]
    return ("no BENCH FAIL; last line: " + lines[-1]) if lines else "empty log"


def run_mutant(json_path, expected, timeout):
    """Runs tb/run_bench.sh on one description; returns (failed runs, first failure)."""
    name = os.path.basename(json_path)[:-len(".json")]
    env = dict(os.environ, BENCH_DESIGN=json_path, JOBS="1")
    try:
        r = subprocess.run(["tb/run_bench.sh", "verilator"], env=env, capture_output=True, text=True,
                           timeout=timeout)
    except subprocess.TimeoutExpired:
        raise PlantError(f"{name}: tb/run_bench.sh still running after {timeout} s")
    bench = os.path.join("build", "bench", name, "verilator")
    if "build failed" in r.stdout:
        raise PlantError(f"{name}: the bench build failed:\n{r.stdout[-2000:]}")
    results = {}
    path = os.path.join(bench, "results.txt")
    if not os.path.isfile(path):
        raise PlantError(f"{name}: no results.txt")
    for line in open(path):
        m = re.match(r"(PASS|FAIL) (\S+)", line)
        if not m:
            raise PlantError(f"{name}: unread result line: {line.strip()}")
        results[m.group(2)] = m.group(1)
    missing = [n for n in expected if n not in results]
    if missing:
        raise PlantError(f"{name}: runs not run: {', '.join(missing)}")
    failed = [n for n in expected if results[n] != "PASS"]
    why = first_fail(os.path.join(bench, "logs", failed[0] + ".log")) if failed else ""
    shutil.rmtree(os.path.join(bench, "obj"), ignore_errors=True)
    return failed, why


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--designs", default=DEFAULT_DESIGNS, help="descriptions, comma-separated")
    ap.add_argument("--only", default="", help="mutants, comma-separated (default: all fifteen)")
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--timeout", type=int, default=900, help="seconds per description")
    ap.add_argument("--plant-only", action="store_true", help="write the descriptions, run nothing")
    args = ap.parse_args()
    if not os.path.isfile("tb/run_bench.sh"):
        fail("run from the repository root")
    if not 1 <= args.jobs <= 4:
        fail("--jobs is 1 to 4")
    mutants = [str(m) for m in ENABLE_IDS] + [m[0] for m in TEXT_MUTANTS] + ["d"]
    if args.only:
        wanted = [m.strip() for m in args.only.split(",")]
        unknown = [m for m in wanted if m not in mutants]
        if unknown:
            fail(f"--only: no mutant {', '.join(unknown)} (mutants: {', '.join(mutants)})")
        mutants = [m for m in mutants if m in wanted]
    _, default_period = enable_mutants.bench_command()
    start = time.time()

    # plant every mutant of every description first: a plant that fails stops all
    jobs = []  # (json path, description name, mutant, function, period, change, run names)
    for path in args.designs.split(","):
        if not os.path.isfile(path):
            fail(f"no description {path}")
        design = json.load(open(path))
        dname = design_name(path)
        for mutant in mutants:
            out_dir = os.path.join(args.out, dname, mutant)
            try:
                files, suffix, change = plant(design, mutant, out_dir)
            except PlantError as e:
                fail(f"{dname} mutant {mutant}: {e}")
            desc = dict(design)
            desc["files"] = files
            desc["bench"] = dict(design["bench"])
            desc["bench"]["plusargs"] = [a + suffix for a in design["bench"]["plusargs"]]
            desc["generated_by"] = f"{SCRIPT} from {path}: mutant {mutant}, {change}"
            json_path = os.path.join(out_dir, f"plant_{dname}_{mutant}.json")
            with open(json_path, "w") as f:
                json.dump(desc, f, indent=2)
                f.write("\n")
            names = [lockstep.run_name(a) for a in desc["bench"]["plusargs"]]
            jobs.append((json_path, dname, mutant, function_of(design), period_of(design, default_period),
                         change, names))
            print(f"plant-mutants: {dname} mutant {mutant}: {change} ({json_path})")
    if args.plant_only:
        print(f"plant-mutants: PASS: {len(jobs)} descriptions planted, none run")
        return

    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_mutant, j[0], j[6], args.timeout): j for j in jobs}
        for fut in concurrent.futures.as_completed(futures):
            j = futures[fut]
            try:
                outcome[j[0]] = fut.result()
            except PlantError as e:
                pool.shutdown(cancel_futures=True)
                fail(str(e))
            failed, _ = outcome[j[0]]
            print(f"plant-mutants: {j[1]} mutant {j[2]}: "
                  f"{'killed' if failed else 'survived'} ({len(failed)}/{len(j[6])} runs failed)", flush=True)

    rows = []
    for json_path, dname, mutant, function, period, change, names in jobs:
        failed, why = outcome[json_path]
        verdict = "killed" if failed else "survived"
        rows.append((mutant, change, dname, function, period, verdict,
                     f"{len(failed)}/{len(names)}" + (f" ({', '.join(failed)})" if failed else ""), why))
    table = os.path.join(args.out, "table.tsv")
    os.makedirs(args.out, exist_ok=True)
    with open(table, "w") as f:
        f.write(f"# generated by {SCRIPT}: {len(mutants)} mutants on {args.designs}\n")
        f.write("mutant\tchange\tdescription\tfunction\tperiod_ns\tverdict\tfailing_runs\tfirst_bench_fail\n")
        for row in rows:
            f.write("\t".join(row) + "\n")
    killed = sum(1 for r in rows if r[5] == "killed")
    for r in rows:
        print(f"{r[0]:>4} {r[2]:<10} {r[3]:<5} {r[4]:>6} {r[5]:<9} {r[6].split()[0]:<6} {r[7]}")
    print(f"plant-mutants: {killed} of {len(rows)} killed, {len(rows) - killed} survived "
          f"({time.time() - start:.0f} s); table {table}")


if __name__ == "__main__":
    main()
