#!/usr/bin/env python3
"""Lockstep of the current RTL against a reference release on the bench.

Usage (from the repository root):
  tests/lockstep.py --design design.json --ref d66b583 --out build/lockstep/base
  tests/lockstep.py ... --break rtl/lmx_in_skid.sv:u_head_gate:spare_valid --expect-fail

Writes into OUT:
  ref/      the reference commit's RTL files (its own file list, from the
            description of the same name at that commit), every module
            renamed with the prefix ref_
  current/  the current RTL files of the description, the top renamed
            dut_<top>; with --break, one clock gate's enable has one term
            dropped (FILE:INSTANCE:TERM, the term as written in the enable
            expression or in the assign that defines the enable signal)
  lmx_lockstep.sv  a module named like the top with the top's parameters
            and ports: it instantiates both, drives the outputs from the
            current RTL and compares every output bit of the outputs that
            --compare names (shell patterns, all by default) at each falling
            edge of the first clock of the description, once the reset has
            been seen active; the reference keeps its own parameter defaults
            (the release as built); on a difference it prints
            "BENCH FAIL lockstep: <output> current <v> <ref name> <v> at <t>"
            and calls $error; a final block prints
            "- lockstep: N cycles compared"
  lockstep_<name>.json  a copy of the description with these files (the
            defines kept), the name unique so that the bench folders of the
            two functions do not collide
then runs tb/run_bench.sh verilator on it, unchanged, and reads its results.

Passes (exit 0) when every run of the description's plusargs passed and
compared at least one cycle; with --expect-fail, passes only when the build
succeeded, the bench failed and at least one run failed with the lockstep
message. Anything that can't be read fails.
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rtl_gates  # noqa: E402

REF_PREFIX = "ref_"
DUT_PREFIX = "dut_"
SCRIPT = "tests/lockstep.py"


def fail(message):
    print(f"lockstep: FAIL: {message}")
    sys.exit(1)


def git_show(ref, path):
    r = subprocess.run(["git", "show", f"{ref}:{path}"], capture_output=True, text=True)
    if r.returncode != 0:
        fail(f"git show {ref}:{path}: {r.stderr.strip()}")
    return r.stdout


def test_name(plusargs):
    """The +test= name of a run's plusargs (the bench's default: workload)."""
    m = re.search(r"(?:^|\s)\+test=(\S+)", plusargs)
    return m.group(1) if m else "workload"


def leave_out(design, flags, script):
    """The description with the bench plusargs +FLAG of the names given
    taken out of every run, each change named on a line; a name that no run
    has fails, so that a mistyped name leaves nothing out unseen."""
    if not flags:
        return design
    plusargs = design["bench"]["plusargs"]
    kept = []
    for a in plusargs:
        words = a.split()
        left = [w for w in words if w.lstrip("+").split("=")[0] in flags]
        if left:
            print(f"{script}: left out: {' '.join(left)} of run {run_name(a)}")
        kept.append(" ".join(w for w in words if w not in left))
    for flag in flags:
        if not any(w.lstrip("+").split("=")[0] == flag for a in plusargs for w in a.split()):
            print(f"{script}: FAIL: --leave-out {flag}: no run of the description has +{flag}")
            sys.exit(1)
    design = dict(design)
    design["bench"] = dict(design["bench"])
    design["bench"]["plusargs"] = kept
    return design


def run_name(args):
    """The run's name as tb/run_bench.sh forms it from the plusargs."""
    name = re.sub(r"^\+", "", args)
    return re.sub(r" \+", ",", name)


def plant_break(text, path, spec):
    """Drop one term of one clock gate's enable; returns text and a note."""
    parts = spec.split(":")
    if len(parts) != 3:
        fail(f"break '{spec}' is not FILE:INSTANCE:TERM")
    file_, instance, term = parts
    if os.path.normpath(file_) != os.path.normpath(path):
        return text, None
    found = [g for g in rtl_gates.gates(path, text) if g.instance == instance]
    if len(found) != 1:
        fail(f"break: {len(found)} clock gates named {instance} in {path}")
    gate = found[0]
    want = "".join(rtl_gates.strip_parens(term).split())
    nodes = [n for n, _ in gate.expr.droppable() if "".join(rtl_gates.strip_parens(n.text).split()) == want]
    if len(nodes) != 1:
        terms = ", ".join(n.text for n, _ in gate.expr.droppable()) or "none"
        fail(f"break: term '{term}' found {len(nodes)} times in the enable of {instance} (terms: {terms})")
    new = gate.expr.render(nodes[0])
    note = f"{path} {instance}: enable {gate.expr.render()} changed to {new}"
    return text[:gate.en_start + 1] + new + text[gate.en_end:], note


def wrapper(top, params, ports, ref_ports, clock, reset, active, ref_name, design, compare):
    ref_port_names = {p["name"]: p for p in ref_ports}
    for p in ports:
        r = ref_port_names.get(p["name"])
        if r is None:
            fail(f"port {p['name']} of the current top is not a port of the reference")
        if r["dir"] != p["dir"] or r["type"] != p["type"]:
            fail(f"port {p['name']} is '{p['dir']} {p['type']}' now and '{r['dir']} {r['type']}' in the reference")
    extra = set(ref_port_names) - {p["name"] for p in ports}
    if extra:
        fail(f"reference ports missing now: {', '.join(sorted(extra))}")
    names = [p["name"] for p in ports]
    if clock not in names or reset not in names:
        fail(f"clock {clock} or reset {reset} is not a port of {top}")
    all_outputs = [p for p in ports if p["dir"] == "output"]
    if not all_outputs:
        fail("the top has no outputs")
    for pattern in compare:
        if not any(fnmatch.fnmatchcase(p["name"], pattern) for p in all_outputs):
            fail(f"--compare pattern {pattern} matches no output of {top}")
    outputs = [p for p in all_outputs if any(fnmatch.fnmatchcase(p["name"], pattern) for pattern in compare)]
    retired = [p["name"] for p in all_outputs if p not in outputs]
    if any(p["dir"] == "inout" for p in ports):
        fail("inout ports are not handled")
    level = "1'b0" if active == "low" else "1'b1"
    width = max(len(p["name"]) for p in ports)
    out = []
    out.append(f"// Generated by {SCRIPT} from {design}: the current {top} (u_current) in lockstep")
    out.append(f"// with {ref_name} (u_release); outputs come from the current RTL.")
    if retired:
        out.append(f"// Not compared: {', '.join(retired)}.")
    out.append("")
    if params:
        out.append(f"module {top} #(")
        out.append(",\n".join(f"  parameter {p['type']} {p['name']} = {p['default']}".replace("  parameter  ", "  parameter ")
                              for p in params))
        out.append(") (")
    else:
        out.append(f"module {top} (")
    out.append(",\n".join(f"  {p['dir']:<6} {p['type']} {p['name']}" for p in ports))
    out.append(");")
    out.append("")
    for p in all_outputs:
        out.append(f"  {p['type']} lockstep_current_{p['name']};")
        out.append(f"  {p['type']} lockstep_release_{p['name']};")
    out.append("")
    pmap = ", ".join(f".{p['name']} ({p['name']})" for p in params)
    for module, inst, side in ((DUT_PREFIX + top, "u_current", "current"), (REF_PREFIX + top, "u_release", "release")):
        overrides = params and side == "current"
        out.append(f"  {module}" + (f" #({pmap})" if overrides else "") + f" {inst} (")
        conns = []
        for p in ports:
            sig = p["name"] if p["dir"] == "input" else f"lockstep_{side}_{p['name']}"
            conns.append(f"    .{p['name']:<{width}} ({sig})")
        out.append(",\n".join(conns))
        out.append("  );")
        out.append("")
    for p in all_outputs:
        out.append(f"  assign {p['name']} = lockstep_current_{p['name']};")
    out.append("")
    out.append("  // Compared at each falling edge of the first clock, from the first one")
    out.append("  // that sees the reset active; inputs change at rising edges or a quarter")
    out.append("  // period behind them, and no other clock changes at this edge.")
    out.append("  longint unsigned lockstep_cycles = 0;")
    out.append("  bit              lockstep_armed  = 1'b0;")
    out.append("  bit              lockstep_differ;")
    out.append("")
    out.append(f"  always @(negedge {clock}) begin")
    out.append("    if (lockstep_armed) begin")
    out.append("      lockstep_differ = 1'b0;")
    for p in outputs:
        n = p["name"]
        out.append(f"      if (lockstep_current_{n} !== lockstep_release_{n}) begin")
        out.append(f"        $display(\"BENCH FAIL lockstep: {n} current %h {ref_name} %h at %0t\",")
        out.append(f"                 lockstep_current_{n}, lockstep_release_{n}, $time);")
        out.append("        lockstep_differ = 1'b1;")
        out.append("      end")
    out.append("      lockstep_cycles = lockstep_cycles + 1;")
    out.append("      if (lockstep_differ) begin")
    out.append(f"        $error(\"lockstep: the current RTL differs from {ref_name}\");")
    out.append("      end")
    out.append(f"    end else if ({reset} === {level}) begin")
    out.append("      lockstep_armed = 1'b1;")
    out.append("    end")
    out.append("  end")
    out.append("")
    out.append("  final begin")
    out.append("    $display(\"- lockstep: %0d cycles compared\", lockstep_cycles);")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def generate(args):
    design = leave_out(json.load(open(args.design)), args.leave_out, "lockstep")
    top = design["top"]
    ref_design = json.loads(git_show(args.ref, args.design))
    if ref_design["top"] != top:
        fail(f"top {ref_design['top']} at {args.ref}, {top} now")
    for key in ("defines",):
        if (ref_design.get(key) or []) != (design.get(key) or []) or \
           (ref_design["bench"].get(key) or []) != (design["bench"].get(key) or []):
            fail(f"the {key} of {args.design} differ from {args.ref}'s: not the same function")
    out = args.out
    for sub in ("ref", "current"):
        os.makedirs(os.path.join(out, sub), exist_ok=True)

    # reference: every module renamed
    ref_texts = {path: git_show(args.ref, path) for path in ref_design["files"]}
    ref_modules = []
    for path, text in ref_texts.items():
        ref_modules += [name for name, _ in rtl_gates.modules(rtl_gates.mask(text))]
    if len(set(ref_modules)) != len(ref_modules):
        fail("a module is declared twice in the reference")
    ref_files = []
    ref_top_text = None
    for path, text in ref_texts.items():
        try:
            renamed = rtl_gates.rename_modules(text, ref_modules, REF_PREFIX)
        except rtl_gates.ParseError as e:
            fail(f"{args.ref}:{path}: {e}")
        dest = os.path.join(out, "ref", os.path.basename(path))
        with open(dest, "w") as f:
            f.write(f"// Generated by {SCRIPT}: {path} at {args.ref}, modules renamed {REF_PREFIX}*\n")
            f.write(renamed)
        ref_files.append(dest)
        if top in [n for n, _ in rtl_gates.modules(rtl_gates.mask(text))]:
            ref_top_text = text
    if ref_top_text is None:
        fail(f"top {top} not found at {args.ref}")

    # current: the top renamed, the planted fault if any
    cur_files = []
    cur_top_text = None
    notes = []
    cur_modules = []
    for path in design["files"]:
        text = open(path).read()
        names = [n for n, _ in rtl_gates.modules(rtl_gates.mask(text))]
        cur_modules += names
        if args.break_:
            text, note = plant_break(text, path, args.break_)
            if note:
                notes.append(note)
        if top in names:
            cur_top_text = open(path).read()
            try:
                text = rtl_gates.rename_modules(text, [top], DUT_PREFIX)
            except rtl_gates.ParseError as e:
                fail(f"{path}: {e}")
        dest = os.path.join(out, "current", os.path.basename(path))
        with open(dest, "w") as f:
            what = "the top renamed " + DUT_PREFIX + top if top in names else "unchanged"
            f.write(f"// Generated by {SCRIPT}: {path} of the working tree, {what}"
                    + (f"; fault planted: {notes[-1]}" if args.break_ and notes and path in notes[-1] else "")
                    + "\n")
            f.write(text)
        cur_files.append(dest)
    if cur_top_text is None:
        fail(f"top {top} not found in {args.design}'s files")
    if args.break_ and not notes:
        fail(f"break: file of '{args.break_}' is not in {args.design}'s files")
    clash = {REF_PREFIX + m for m in ref_modules} & set(cur_modules)
    if clash:
        fail(f"module names clash: {', '.join(sorted(clash))}")
    if top in [m for m in cur_modules if m != top] or DUT_PREFIX + top in cur_modules:
        fail(f"module {DUT_PREFIX + top} already declared")

    params, ports = rtl_gates.top_interface(cur_top_text, top)
    _, ref_ports = rtl_gates.top_interface(ref_top_text, top)
    clock = design["clocks"][0]["port"]
    wrap = wrapper(top, params, ports, ref_ports, clock, design["reset"]["port"],
                   design["reset"]["active"], args.ref_name, args.design, args.compare.split(","))
    wrap_path = os.path.join(out, "lmx_lockstep.sv")
    with open(wrap_path, "w") as f:
        f.write(wrap)

    desc = dict(design)
    desc["files"] = ref_files + cur_files + [wrap_path]
    desc["generated_by"] = f"{SCRIPT} from {args.design} and {args.ref}"
    json_path = os.path.join(out, f"lockstep_{args.name}.json")
    with open(json_path, "w") as f:
        json.dump(desc, f, indent=2)
        f.write("\n")
    compared = [p for p in ports if p["dir"] == "output"
                and any(fnmatch.fnmatchcase(p["name"], pattern) for pattern in args.compare.split(","))]
    outputs = len(compared)
    bits = 0
    for p in compared:
        if True:
            m = re.search(r"\[(\d+):(\d+)\]", p["type"])
            bits += abs(int(m.group(1)) - int(m.group(2))) + 1 if m else 1
    print(f"lockstep: generated {json_path}: {len(ref_files)} reference files, {len(cur_files)} current files, "
          f"{outputs} outputs ({bits} bits) compared at the falling edge of {clock}")
    for note in notes:
        print(f"lockstep: fault planted: {note}")
    return design, json_path


def evaluate(args, design, json_path, status, seconds):
    bench = os.path.join("build", "bench", os.path.splitext(os.path.basename(json_path))[0], "verilator")
    build_log = os.path.join(bench, "logs", "build.log")
    if not os.path.isfile(build_log):
        fail(f"no build log {build_log}")
    moddup = [line for line in open(build_log) if "MODDUP" in line or "Duplicate declaration of module" in line]
    if moddup:
        fail(f"a module is declared twice in the lockstep build: {moddup[0].strip()}")
    results_path = os.path.join(bench, "results.txt")
    if not os.path.isfile(results_path):
        fail(f"the bench wrote no results ({results_path}): the build failed?")
    results = {}
    for line in open(results_path):
        m = re.match(r"(PASS|FAIL) (\S+)", line)
        if not m:
            fail(f"unread result line: {line.strip()}")
        if m.group(2) in results:
            fail(f"run {m.group(2)} reported twice")
        results[m.group(2)] = m.group(1)
    expected = [run_name(a) for a in design["bench"]["plusargs"]]
    rows = []
    total = 0
    lockstep_fails = []
    for name in expected:
        if name not in results:
            fail(f"run {name} was not run")
        log = os.path.join(bench, "logs", f"{name}.log")
        if not os.path.isfile(log):
            fail(f"no log for run {name}")
        text = open(log).read()
        counts = re.findall(r"^- lockstep: (\d+) cycles compared$", text, re.M)
        first = re.search(r"^BENCH FAIL lockstep: .*$", text, re.M)
        if first:
            lockstep_fails.append((name, first.group(0)))
        cycles = int(counts[-1]) if counts else None
        if results[name] == "PASS":
            if cycles is None:
                fail(f"run {name} passed but printed no compared-cycle count")
            if cycles == 0:
                fail(f"run {name} passed but compared no cycle")
        total += cycles or 0
        rows.append((name, results[name], "none" if cycles is None else str(cycles),
                     first.group(0) if first else ""))
    extra = set(results) - set(expected)
    if extra:
        fail(f"runs not in {args.design}: {', '.join(sorted(extra))}")
    with open(os.path.join(args.out, "runs.tsv"), "w") as f:
        f.write(f"# generated by {SCRIPT}: runs of {json_path}\n")
        f.write("run\tresult\tcycles_compared\tfirst_lockstep_failure\n")
        for r in rows:
            f.write("\t".join(r) + "\n")
    passed = sum(1 for r in rows if r[1] == "PASS")
    for r in rows:
        print(f"  {r[1]} {r[0]:<28} {r[2]:>8} cycles  {r[3]}")
    summary = (f"{args.name}: {passed} of {len(expected)} runs passed, {total} cycles compared "
               f"against {args.ref_name} ({args.ref}), bench {seconds:.0f} s")
    if args.expect_fail:
        if status == 0 or passed == len(expected):
            fail(f"planted fault not caught: {summary}")
        if not lockstep_fails:
            fail(f"the bench failed but not with the lockstep message: {summary}")
        print(f"lockstep: PASS (fault caught): {summary}; {len(lockstep_fails)} runs failed with the lockstep "
              f"message, first: {lockstep_fails[0][0]}: {lockstep_fails[0][1]}")
        return
    if status != 0 or passed != len(expected):
        fail(summary)
    if total == 0:
        fail(f"no cycle compared: {summary}")
    print(f"lockstep: PASS: {summary}")


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--design", default="design.json")
    ap.add_argument("--ref", default="d66b583")
    ap.add_argument("--ref-name", default="release 1.2")
    ap.add_argument("--out", required=True)
    ap.add_argument("--name", required=True, help="unique name of the description (bench folder)")
    ap.add_argument("--break", dest="break_", default="")
    ap.add_argument("--expect-fail", action="store_true")
    ap.add_argument("--jobs", default="4")
    ap.add_argument("--leave-out", action="append", default=[],
                    help="a bench plusarg (+NAME) taken out of every run for the comparison (the caller gives the reason)")
    ap.add_argument("--compare", default="*",
                    help="comma-separated shell patterns of the outputs compared (default: all)")
    args = ap.parse_args()
    if not os.path.isfile("tb/run_bench.sh"):
        fail("run from the repository root")
    try:
        design, json_path = generate(args)
    except rtl_gates.ParseError as e:
        fail(str(e))
    env = dict(os.environ, BENCH_DESIGN=json_path, JOBS=args.jobs)
    start = time.time()
    r = subprocess.run(["tb/run_bench.sh", "verilator"], env=env, capture_output=True, text=True)
    seconds = time.time() - start
    with open(os.path.join(args.out, "bench.log"), "w") as f:
        f.write(r.stdout + r.stderr)
    if "build failed" in r.stdout:
        print(r.stdout[-3000:])
        fail("the lockstep build failed")
    evaluate(args, design, json_path, r.returncode, seconds)


if __name__ == "__main__":
    main()
