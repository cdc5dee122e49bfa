#!/usr/bin/env python3
"""Mutants on the enables of the clock gates, run on the bench.

Usage (from the repository root):
  tests/enable_mutants.py --design design.json --name base --out build/enable_mutants/base

Finds every lmx_clkgate instance in the RTL files of the description (and
fails on a clock gate in an rtl/ file that the description does not list),
and plants on its enable connection:
  stuck-at 0, stuck-at 1 (the gate held open), inverted, and, where the
  enable is an AND/OR of terms (in the connection itself, or in the single
  assign or always_comb assignment that defines the enable signal in the
  same file), each term dropped at every level of the expression.
A mutant in a module applies to every instance of that module and, in a
generate loop, to every generated gate.
--only N,N,... plants and runs only the listed mutants, numbered as in the
full list (tests/plant_mutants.py plants single mutants with it).

One Verilator build: an instrumented copy of the files that hold clock
gates, where each enable connection selects its mutant by a variable that an
initial block reads from +mutant=N (0: none), and a description (a copy of
the description with these files, plusargs extended with +mutant=0) run
once by tb/run_bench.sh verilator unchanged: that builds and runs the
no-mutant case, which must pass. Every mutant then runs every run of the
description with +mutant=N on the same binary, called with the arguments
that tb/run_bench.sh uses (read from the script), with the same pass rule
(the last line not beginning 'FIGURE ' or '- ' is BENCH PASS and no BENCH
FAIL is printed). A mutant is killed when any run fails (a watchdog stop, a
missing BENCH PASS or a time-out counts as a failure).

Writes OUT/mutants.tsv and OUT/summary.txt. Exits 1 when it can't run, when
a run of the no-mutant case fails or when a run's log can't be read; a
surviving mutant is listed, not an error.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtl_gates  # noqa: E402
import lockstep  # noqa: E402

SCRIPT = "tests/enable_mutants.py"
SELECT = "enable_mutant_id"


def fail(message):
    print(f"enable-mutants: FAIL: {message}")
    sys.exit(1)


def bench_command():
    """Arguments and clock period with which tb/run_bench.sh calls the binary."""
    text = open("tb/run_bench.sh").read()
    m = re.search(r'^\s*"\$build/obj/lmx_tb" (.*?) \$args \+period_ns=\$period_ns', text, re.M)
    p = re.search(r"^period_ns=(\S+)$", text, re.M)
    if not m or not p:
        fail("tb/run_bench.sh's call of the built bench not found: the run rule can't be copied")
    return m.group(1).split(), p.group(1)


def run_passed(log_text):
    lines = [line for line in log_text.splitlines()
             if line.strip() and not line.startswith("FIGURE ") and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    return last == "BENCH PASS" and "BENCH FAIL" not in log_text


def first_failure(log_text):
    m = re.search(r"^BENCH FAIL.*$", log_text, re.M)
    if m:
        return m.group(0)
    lines = [line for line in log_text.splitlines()
             if line.strip() and not line.startswith("FIGURE ") and not line.startswith("- ")]
    return ("last line: " + lines[-1]) if lines else "empty log"


def collect(design, break_spec):
    files = [f for f in design["files"]]
    listed = {os.path.normpath(f) for f in files}
    for path in sorted(glob.glob("rtl/*.sv")):
        if os.path.normpath(path) not in listed:
            text = open(path).read()
            if rtl_gates.gates(path, text):
                fail(f"{path} holds clock gates but is not a file of the description")
    texts = {}
    gates = []
    for path in files:
        text = open(path).read()
        if break_spec:
            text, _ = lockstep.plant_break(text, path, break_spec)
        texts[path] = text
        gates += rtl_gates.gates(path, text)
    if not gates:
        fail("no clock gate found")
    return texts, gates


def mutants_of(gates):
    out = []  # (id, gate, change, expression)
    n = 0
    for g in gates:
        base = "(" + rtl_gates.strip_parens(g.en_text) + ")"
        for change, expr in (("stuck-at 0", "1'b0"), ("stuck-at 1", "1'b1"), ("inverted", f"~{base}")):
            n += 1
            out.append((n, g, change, expr))
        for node, op in g.expr.droppable():
            n += 1
            kind = {"|": "OR", "||": "OR", "&": "AND", "&&": "AND"}[op]
            out.append((n, g, f"{kind} term {node.text} dropped: {g.expr.render(node)}", g.expr.render(node)))
    return out


def select(mutants, only):
    """The mutants whose numbers are listed in only (numbers as in the full list)."""
    if not only:
        return mutants
    ids = set()
    for part in only.split(","):
        if not re.fullmatch(r"\d+", part.strip()):
            fail(f"--only: '{part}' is not a mutant number")
        ids.add(int(part))
    known = {m[0] for m in mutants}
    unknown = sorted(ids - known)
    if unknown:
        fail(f"--only: no mutant {', '.join(map(str, unknown))} (1 to {len(mutants)})")
    return [m for m in mutants if m[0] in ids]


def instrument(texts, gates, mutants, out_dir):
    by_file = {}
    chosen = {id(m[1]) for m in mutants}
    for g in gates:
        if id(g) in chosen:
            by_file.setdefault(g.path, []).append(g)
    written = {}
    for path, file_gates in by_file.items():
        text = texts[path]
        masked = rtl_gates.mask(text)
        edits = []  # (start, end, replacement)
        for g in file_gates:
            chain = "(" + rtl_gates.strip_parens(g.en_text) + ")"
            for mid, mg, _, expr in reversed([m for m in mutants if m[1] is g]):
                chain = f"({SELECT} == {mid}) ? {expr} :\n               {chain}"
            edits.append((g.en_start + 1, g.en_end, chain))
        mods = {g.module for g in file_gates}
        for name, offset in rtl_gates.modules(masked):
            if name in mods:
                end = rtl_gates.header_end(masked, offset)
                decl = (f"\n\n  // {SCRIPT}: the enable mutant of this run, +mutant=N (0: none)\n"
                        f"  int {SELECT};\n"
                        f"  initial begin\n"
                        f"    if (!$value$plusargs(\"mutant=%d\", {SELECT})) begin\n"
                        f"      {SELECT} = 0;\n"
                        f"    end\n"
                        f"  end\n")
                edits.append((end, end, decl))
        for start, end, new in sorted(edits, key=lambda e: e[0], reverse=True):
            text = text[:start] + new + text[end:]
        dest = os.path.join(out_dir, "rtl", os.path.basename(path))
        os.makedirs(os.path.dirname(dest), exist_ok=True)
        with open(dest, "w") as f:
            f.write(f"// Generated by {SCRIPT}: {path} with its clock gate enables selected by +mutant=N\n")
            f.write(text)
        written[path] = dest
    # files changed only by a planted fault, without gates of their own
    for path, text in texts.items():
        if path not in written and text != open(path).read():
            dest = os.path.join(out_dir, "rtl", os.path.basename(path))
            os.makedirs(os.path.dirname(dest), exist_ok=True)
            with open(dest, "w") as f:
                f.write(f"// Generated by {SCRIPT}: {path} with a planted fault\n")
                f.write(text)
            written[path] = dest
    return written


def run_one(binary, pre, period, args, mutant, log_dir, timeout):
    name = lockstep.run_name(args)
    log = os.path.join(log_dir, f"m{mutant}", f"{name}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    cmd = [binary] + pre + args.split() + [f"+mutant={mutant}", f"+period_ns={period}"]
    try:
        with open(log, "w") as f:
            subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return mutant, name, False, f"time-out after {timeout} s"
    try:
        text = open(log, errors="replace").read()
    except OSError as e:
        raise RuntimeError(f"log of mutant {mutant} run {name} unreadable: {e}")
    if not text.strip():
        raise RuntimeError(f"log of mutant {mutant} run {name} is empty")
    ok = run_passed(text)
    return mutant, name, ok, "" if ok else first_failure(text)


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--design", default="design.json")
    ap.add_argument("--name", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--timeout", type=int, default=300, help="seconds per run")
    ap.add_argument("--break", dest="break_", default="", help="FILE:INSTANCE:TERM planted in every build")
    ap.add_argument("--only", default="", help="mutant numbers N,N,... to plant and run (default: all)")
    args = ap.parse_args()
    if not os.path.isfile("tb/run_bench.sh"):
        fail("run from the repository root")
    start = time.time()
    design = json.load(open(args.design))
    pre, period = bench_command()
    try:
        texts, gates = collect(design, args.break_)
        mutants = select(mutants_of(gates), args.only)
        os.makedirs(args.out, exist_ok=True)
        written = instrument(texts, gates, mutants, args.out)
    except rtl_gates.ParseError as e:
        fail(str(e))

    desc = dict(design)
    desc["files"] = [written.get(f, f) for f in design["files"]]
    desc["bench"] = dict(design["bench"])
    desc["bench"]["plusargs"] = [a + " +mutant=0" for a in design["bench"]["plusargs"]]
    desc["generated_by"] = f"{SCRIPT} from {args.design}"
    json_name = f"enable_mutants_{args.name}"
    json_path = os.path.join(args.out, json_name + ".json")
    with open(json_path, "w") as f:
        json.dump(desc, f, indent=2)
        f.write("\n")
    print(f"enable-mutants: {args.name}: {len(gates)} clock gates, {len(mutants)} mutants; "
          f"building {json_path} with tb/run_bench.sh")

    # build and the no-mutant case through the locked script
    env = dict(os.environ, BENCH_DESIGN=json_path, JOBS=str(args.jobs))
    r = subprocess.run(["tb/run_bench.sh", "verilator"], env=env, capture_output=True, text=True)
    with open(os.path.join(args.out, "bench_mutant0.log"), "w") as f:
        f.write(r.stdout + r.stderr)
    build_seconds = time.time() - start
    bench = os.path.join("build", "bench", json_name, "verilator")
    binary = os.path.join(bench, "obj", "lmx_tb")
    if "build failed" in r.stdout or not os.access(binary, os.X_OK):
        print(r.stdout[-3000:])
        fail("the instrumented build failed")
    results = {}
    results_path = os.path.join(bench, "results.txt")
    if not os.path.isfile(results_path):
        fail("no results of the no-mutant case")
    for line in open(results_path):
        m = re.match(r"(PASS|FAIL) (\S+)", line)
        if not m:
            fail(f"unread result line: {line.strip()}")
        results[m.group(2)] = (m.group(1), line.strip())
    expected = [lockstep.run_name(a) for a in desc["bench"]["plusargs"]]
    missing = [n for n in expected if n not in results]
    if missing:
        fail(f"no-mutant runs not run: {', '.join(missing)}")
    failed0 = [results[n][1] for n in expected if results[n][0] != "PASS"]
    if failed0 or r.returncode != 0:
        for line in failed0:
            print("  " + line)
        fail(f"the no-mutant case (+mutant=0) failed {len(failed0)} of {len(expected)} runs")
    print(f"enable-mutants: {args.name}: no-mutant case passed {len(expected)} of {len(expected)} runs "
          f"(build and runs {build_seconds:.0f} s)")

    # every mutant, every run, on the same binary
    runs = design["bench"]["plusargs"]
    log_dir = os.path.join(args.out, "logs")
    outcome = {m[0]: {} for m in mutants}
    run_start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, pre, period, a, m[0], log_dir, args.timeout)
                   for m in mutants for a in runs]
        for fut in concurrent.futures.as_completed(futures):
            try:
                mid, name, ok, why = fut.result()
            except RuntimeError as e:
                fail(str(e))
            outcome[mid][name] = (ok, why)
    run_seconds = time.time() - run_start

    names = [lockstep.run_name(a) for a in runs]
    rows = []
    killed = 0
    held_open = []
    survivors = []
    killed_open = []
    for mid, g, change, _ in mutants:
        res = outcome[mid]
        if set(res) != set(names):
            fail(f"mutant {mid}: runs missing")
        bad = [n for n in names if not res[n][0]]
        enable = g.en_text + (f" = {g.definition[1]}" if g.definition else "")
        if bad:
            killed += 1
            verdict = f"killed by {bad[0]}" + (f" (+{len(bad) - 1} more runs)" if len(bad) > 1 else "")
            detail = res[bad[0]][1]
            if change == "stuck-at 1":
                killed_open.append((mid, g.label()))
        else:
            detail = ""
            if change == "stuck-at 1":
                verdict = ("survived (gate held open: equivalent only where the register group holds its "
                           "value itself, which this script does not judge)")
                held_open.append((mid, g.label()))
            else:
                # terms are ANDs and ORs of leaves: dropping an AND term can only
                # add load cycles, dropping an OR term can only remove them
                kind = "enable widened" if change.startswith("AND") else "enable narrowed"
                verdict = f"survived ({kind})" if change[:3] in ("AND", "OR ") else "survived"
                survivors.append((mid, g.label(), change + (f" ({kind})" if change[:3] in ("AND", "OR ") else "")))
        rows.append((str(mid), g.path, g.instance, enable, change, verdict, f"{len(bad)}/{len(names)}", detail))

    tsv = os.path.join(args.out, "mutants.tsv")
    with open(tsv, "w") as f:
        f.write(f"# generated by {SCRIPT} from {args.design}: {len(mutants)} mutants, "
                f"runs {', '.join(names)}\n")
        f.write("id\tfile\tgate\tenable\tchange\tverdict\truns_failed\tfirst_failure\n")
        f.write(f"0\t-\t-\t-\tnone\tpassed all runs\t0/{len(names)}\t\n")
        for row in rows:
            f.write("\t".join(row) + "\n")
    lines = [f"enable-mutants: {args.name}: {len(mutants)} mutants on {len(gates)} clock gates "
             f"({len(names)} runs each): {killed} killed, {len(held_open)} stuck-at-1 survived (gate held open), "
             f"{len(survivors)} other survivors; mutant runs {run_seconds:.0f} s, total {time.time() - start:.0f} s"]
    for mid, label in held_open:
        lines.append(f"  held open, survived: mutant {mid} {label} stuck-at 1")
    for mid, label in killed_open:
        lines.append(f"  held open, killed: mutant {mid} {label} stuck-at 1 (the group relies on the gate to hold)")
    for mid, label, change in survivors:
        lines.append(f"  SURVIVOR: mutant {mid} {label} {change}")
    with open(os.path.join(args.out, "summary.txt"), "w") as f:
        f.write(f"# generated by {SCRIPT}\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"enable-mutants: table {tsv}")


if __name__ == "__main__":
    main()
