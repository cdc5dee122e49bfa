#!/usr/bin/env python3
"""Per-stream transaction comparison of the current RTL against a release.

Usage (from the repository root):
  tests/txn_compare.py --design design.json --name base --out build/txn/base \\
      --fixed-run "+test=random +seed=1 +txn_beats=500"
  tests/txn_compare.py --design design.json --name broken --out build/txn/broken \\
      --break payload:5 --break header:start,end --break tail:aud1,177 --expect-fail
  tests/txn_compare.py --design design_q1k.json --name q1k --out build/txn/q1k \\
      --ref HEAD --ref-name lmx_fix1 --ref-design design_fix1.json --depth-define LMX_MACROS_512 \\
      --fixed-run "+test=random +seed=1 +txn_beats=500"

Two simulations of the present bench (tb/lmx_tb.sv) run every run of the
description's bench plusargs and every fixed-count run (--fixed-run, each
with +txn_beats=N), each with +txn (the bench prints every link
word as it transfers and every stream beat as it is accepted, on lines that
begin with "- txn") and +max_failures=MAX_FAILURES (a failing check of the
bench does not end the run):
  reference  the reference commit's RTL, its own file list from the
             description of the same name at that commit, files read with
             git show into OUT/ref/; the defines must be those of the current
             description (the same function)
  current    the current RTL of the description; with --break, a faulty copy
             of it in OUT/current_N/ (never in rtl/), the fault planted in
             the top or in the module named by --break-module
With --ref-design, the reference is another level of the same function:
its description of that name at the reference commit gives its files, top,
macros and defines (LMX_RELOAD_CHECK for lmx_fix1), and the current
description gives the bench, its data and the runs. The two descriptions'
defines may differ only by those named with --depth-define (LMX_MACROS_512,
which selects lmx_q1k's 512-word macros, depths and register fields in the
RTL and the bench); every other define must be in both.
Each simulation has its own sources, PHY and credit-return model reacting to
its own handshakes, from the same seed. Each is run by tb/run_bench.sh
verilator, unchanged, on a generated description OUT/txn_*_NAME.json, whose
name sets its bench folder build/bench/txn_*_NAME/verilator.

The bench's transactions are grouped by epoch (the resets of the run,
counted from 1), stream and kind (link words, accepted beats). A link word
is compared whole: stream, sequence, start, end, frame mark, error, fill and
payload (LMX interface specification, section 4); a beat by its data, keep,
last and user bits as they reach the port. In every group the two lists are
compared up to the shorter one (prefix). Where the reference's list is one
whole part of the model's vectors for that stream (tests/cases/lmx_index.hex:
the source ran to the end of its part, or every word of the part was sent),
its length is fixed by the vectors, not by time, and the current list must
have the same length (full). Both simulations must see the same number of
epochs, every run must compare at least one link word, and every run must
end at the bench's $finish.

Fixed-count runs (make txn-compare: +test=random with seeds 1, 2 and 3 and
+txn_beats=500): the bench stops every source after exactly N accepted beats
(or at the end of its part), and its drain lets each source run to that
count and every word of those beats leave, with the link always ready and
the credits returned at once, before the run ends. The number of words is
then fixed by the vectors, so every group of these runs is compared in full:
same length and content. In the reference's run each stream must show N beats
(or a whole part), and both benches must pass, else the script fails (the
drain did not end).

Full and prefix, by run (bench of commit 38561fa, both functions): each
fixed-count run compares 2,108 words (vid0 297, vid1 316, vid2 318, vid3
322, eth 301, aud0 189, aud1 178, ctl 187) and 4,000 beats (500 a stream),
all in full. The random runs of the description take every beat of the
mixed part and send every word of it on vid0 to eth and ctl, and on aud1
(seeds 2 and 3): those groups are full; the other audio streams' groups are
prefixes, since the episodes end when the coverage goals are met. +test=sched +first=4 +last=8 ends with a case on the mixed part that
drains it on vid0 to eth, and one epoch of +test=errors sends the whole
mixed part on eth: those groups are full. Every other group of the
description's runs is a prefix: the workload, sched, credit, errors,
registers, reset and reload runs stop their sources after a number of
cycles (stop_source and the drain) or at the end of a scheduling case, and
a reload in mid-traffic (base function, +test=credit and +test=reload) sets
the number of words sent, so the two lists may end at different counts.

Left out (what, runs, reason):

  ==================== ======== ==============================================
  what                 runs     reason
  ==================== ======== ==============================================
  edge of a transfer   all      release 1.4's head stage, output FIFO,
                                registered returns and refill move the link
                                words and stream ready outputs in time
                                (design review, section 9.1); the edge is
                                printed for the report of a difference only
  register read data   all      counters, CREDIT_COUNT_N, CREDIT_ERROR and
                                STATUS read in mid-traffic follow the grants,
                                returns and read side (design review, section
                                9.1); no register read is a transaction here
  count of words and   see      where a source stops after a number of cycles,
  beats past the       above    or a reload in mid-traffic loads a count
  shorter list                  (specification, sections 3.5 and 6.2), the
                                lists are compared as prefixes only; the
                                fixed-count runs compare every list in full
  ==================== ======== ==============================================

No header field is left out. The sequence number counts the stream's words
since reset (specification, section 4), fill and flags follow the bytes,
tlast and tuser of the beats (section 3.2), and the error flag follows an
injection, which hits the next codeword that the stream's encoder writes
after the arm (section 6.2): the bench arms each one only while its stream's
source waits before the named beat (+test=errors), so the codeword hit is
fixed. A run that arms an injection in mid-traffic of its stream makes the
error flag and the hit payload depend on time: such a run gets an entry in
EXCLUDE (test name, items: header fields, "payload", "words" or "beats";
reason), which masks those bits or leaves that kind out.

Faulty copies (--break, make txn-compare-broken): payload:BIT inverts a
payload bit of link_data; header:A,B exchanges two header fields;
tail:STREAM,K keeps the stream's words from word K of each reset on off the
link (link_valid low for them, while the design still sees phy_ready), so
that every list of the stream is a prefix of the correct one and only a
comparison in full can see it (on commit 38561fa, tail:aud1,177 fails 5 of
14 runs: the three fixed-count runs, 177 words against 178, and
+test=random +seed=2 and 3, whose aud1 group is a whole part of 216 words).

Writes OUT/runs.tsv (OUT/runs_N.tsv for the faulty copies): per run and
stream, summed over the run's epochs, the words and beats compared, of which
in full groups; OUT/differences.txt on a difference. Prints "txn-compare:
PASS: ..." or "txn-compare: FAIL: ..."; a difference is reported as
"txn-compare: FAIL: transactions differ ...". With --expect-fail, passes only
when every faulty copy fails with that message. Anything that can't be read
fails.
"""

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lockstep  # noqa: E402  (the bench's test names, plusargs left out)
from lockstep import run_name  # noqa: E402  (the bench script's run names)

SCRIPT = "tests/txn_compare.py"
MAX_FAILURES = 1000000
PLUSARGS = f"+txn +max_failures={MAX_FAILURES}"
DIFFER = "transactions differ"

# (test name pattern, items, reason): items are header fields of FIELDS,
# "payload", or "words" or "beats" for a whole kind; none at present
EXCLUDE = []

# layout of the model's index file (model/lmx_model.py, the bench's
# INDEX_STRIDE): per stream and part, beat base, beats, word base, words
INDEX_LAYOUT = "per stream and part: beat base, beats, word base, words"
INDEX_STRIDE = 16
INDEX_PARTS = 3

KIND_NAME = {"w": "word", "b": "beat"}
STREAM_NAMES = ["vid0", "vid1", "vid2", "vid3", "eth", "aud0", "aud1", "ctl"]

# header fields of a link word (specification, section 4): name -> (high, low)
FIELDS = {
    "stream": (63, 61),
    "sequence": (60, 55),
    "start": (54, 54),
    "end": (53, 53),
    "mark": (52, 52),
    "error": (51, 51),
    "fill": (50, 48),
}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def git_show(ref, path):
    r = subprocess.run(["git", "show", f"{ref}:{path}"], capture_output=True, text=True)
    if r.returncode != 0:
        fail(f"git show {ref}:{path}: {r.stderr.strip()}")
    return r.stdout


def ref_label(ref):
    """The reference as given, with its commit where it is a name such as HEAD."""
    r = subprocess.run(["git", "rev-parse", "--short", f"{ref}^{{commit}}"], capture_output=True, text=True)
    if r.returncode != 0:
        fail(f"git rev-parse {ref}: {r.stderr.strip()}")
    commit = r.stdout.strip()
    return ref if commit.startswith(ref) else f"{ref}, commit {commit}"


def test_of(plusargs):
    return lockstep.test_name(plusargs)


# ----------------------------------------------------------------------------
# Faulty copies of the top level
# ----------------------------------------------------------------------------

def plant_tail(text, top, spec, arg):
    """Route the top's link_valid through a fault that ends one stream early.

    From word K of each reset on (rst_n low clears the count), the stream's
    words still leave the design at phy_ready, but link_valid stays low for
    them: the link shows the first K words only. Every list of that stream
    is then a prefix of the correct one."""
    names = arg.split(",")
    if len(names) != 2 or names[0] not in STREAM_NAMES or not names[1].isdigit():
        fail(f"break '{spec}': tail:STREAM,WORDS expected (stream one of {', '.join(STREAM_NAMES)})")
    stream = STREAM_NAMES.index(names[0])
    kept = int(names[1])
    sites = list(re.finditer(r"\.link_valid(\s*)\(\s*link_valid\s*\)", text))
    if len(sites) != 1:
        fail(f"break: {len(sites)} connections '.link_valid (link_valid)' in module {top}")
    for port in ("clk", "rst_n", "phy_ready", "link_data"):
        if not re.search(rf"^\s*(input|output)\s+logic\b[^;]*?\b{port}\s*,?\s*$", text, re.M):
            fail(f"break '{spec}': port {port} not found in module {top}")
    note = f"{names[0]}'s words from word {kept} of each reset on taken from the design but not shown on the link"
    insert = ("  // fault planted by " + SCRIPT + ": " + note + "\n"
              "  logic        txn_fault_valid;\n"
              "  logic [15:0] txn_fault_words;\n"
              "  logic        txn_fault_stream;\n"
              f"  assign txn_fault_stream = link_data[63:61] == 3'd{stream};\n"
              "  always_ff @(posedge clk or negedge rst_n) begin\n"
              "    if (!rst_n) begin\n"
              "      txn_fault_words <= 16'd0;\n"
              "    end else if (txn_fault_valid && phy_ready && txn_fault_stream && txn_fault_words != 16'hFFFF) begin\n"
              "      txn_fault_words <= txn_fault_words + 16'd1;\n"
              "    end\n"
              "  end\n"
              f"  assign link_valid = txn_fault_valid && !(txn_fault_stream && txn_fault_words >= 16'd{kept});\n\n")
    return insert, sites[0], f".link_valid{sites[0].group(1)}(txn_fault_valid)", note


def plant_break(text, top, spec):
    """Route the top's link_data or link_valid through one fault; returns text and a note."""
    kind, _, arg = spec.partition(":")
    if kind == "tail":
        insert, site, connection, note = plant_tail(text, top, spec, arg)
        return plant_at(text, top, site, insert, connection), note
    sites = list(re.finditer(r"\.link_data(\s*)\(\s*link_data\s*\)", text))
    if len(sites) != 1:
        fail(f"break: {len(sites)} connections '.link_data (link_data)' in module {top}")
    if kind == "payload":
        if not arg.isdigit() or int(arg) > 47:
            fail(f"break '{spec}': payload bit 0 to 47 expected")
        bit = int(arg)
        expr = f"txn_fault_data ^ 64'h{1 << bit:016X}"
        note = f"payload bit {bit} of link_data inverted"
    elif kind == "header":
        names = arg.split(",")
        if len(names) != 2 or any(n not in FIELDS for n in names):
            fail(f"break '{spec}': two of {', '.join(FIELDS)} expected")
        (ah, al), (bh, bl) = FIELDS[names[0]], FIELDS[names[1]]
        if ah - al != bh - bl:
            fail(f"break '{spec}': fields of different widths")
        # source bit of each output bit, high to low, the two fields exchanged
        source = list(range(64))
        for offset in range(ah - al + 1):
            source[al + offset], source[bl + offset] = bl + offset, al + offset
        parts = []
        bit = 63
        while bit >= 0:
            low = bit
            while low > 0 and source[low - 1] == source[low] - 1:
                low -= 1
            parts.append(f"txn_fault_data[{source[bit]}:{source[low]}]")
            bit = low - 1
        expr = "{" + ", ".join(parts) + "}"
        note = f"header fields {names[0]} and {names[1]} of link_data exchanged"
    else:
        fail(f"break '{spec}' is not payload:BIT, header:FIELD,FIELD or tail:STREAM,WORDS")
    insert = ("  // fault planted by " + SCRIPT + ": " + note + "\n"
              "  logic [63:0] txn_fault_data;\n"
              f"  assign link_data = {expr};\n\n")
    return plant_at(text, top, sites[0], insert, f".link_data{sites[0].group(1)}(txn_fault_data)"), note


def plant_at(text, top, site, insert, connection):
    """The fault's lines above the instance that holds the connection at site, which becomes connection."""
    # the instance: its first line, above the connection
    heads = list(re.finditer(r"^[ \t]*\w+\s+(?:#\s*\(.*\)\s*)?\w+\s*\(\s*$", text[:site.start()], re.M))
    if not heads:
        fail(f"break: no instance found above '{site.group(0)}' in module {top}")
    head = heads[-1].start()
    return text[:head] + insert + text[head:site.start()] + connection + text[site.end():]


# ----------------------------------------------------------------------------
# Descriptions and runs
# ----------------------------------------------------------------------------

def all_runs(design, fixed_runs):
    """The description's runs and the fixed-count runs, in that order."""
    return list(design["bench"]["plusargs"]) + list(fixed_runs)


def beat_count_of(plusargs):
    """N of +txn_beats=N, or None."""
    m = re.search(r"(?:^|\s)\+txn_beats=(\d+)(?:\s|$)", plusargs)
    return int(m.group(1)) if m else None


def describe(design, files, label, source, out, name, fixed_runs):
    desc = dict(design)
    desc["files"] = files
    desc["bench"] = dict(design["bench"])
    desc["bench"]["plusargs"] = [f"{p} {PLUSARGS}" for p in all_runs(design, fixed_runs)]
    desc["generated_by"] = f"{SCRIPT}: {label} from {source}"
    path = os.path.join(out, f"txn_{name}.json")
    with open(path, "w") as f:
        json.dump(desc, f, indent=2)
        f.write("\n")
    return path


def reference(args, design, out):
    ref_path = args.ref_design or args.design
    ref_design = json.loads(git_show(args.ref, ref_path))
    if not args.ref_design and ref_design["top"] != design["top"]:
        fail(f"top {ref_design['top']} at {args.ref}, {design['top']} now")
    # the same function: equal defines, but for the depth defines of another level
    depth = set(args.depth_defines)
    for scope, ref_scope in ((design, ref_design), (design["bench"], ref_design["bench"])):
        defines = set(scope.get("defines") or [])
        ref_defines = set(ref_scope.get("defines") or [])
        if defines - depth != ref_defines - depth:
            fail(f"the defines of {args.design} ({', '.join(sorted(defines)) or 'none'}) differ from those of "
                 f"{ref_path} at {args.ref} ({', '.join(sorted(ref_defines)) or 'none'}) by more than the depth "
                 f"defines ({', '.join(sorted(depth)) or 'none'}): not the same function")
    os.makedirs(os.path.join(out, "ref"), exist_ok=True)
    files = []
    if len({os.path.basename(p) for p in ref_design["files"]}) != len(ref_design["files"]):
        fail(f"two files of {ref_path} at {args.ref} share a name")
    for path in ref_design["files"]:
        dest = os.path.join(out, "ref", os.path.basename(path))
        with open(dest, "w") as f:
            f.write(f"// Generated by {SCRIPT}: {path} at {args.ref}\n")
            f.write(git_show(args.ref, path))
        files.append(dest)
    if not args.ref_design:
        # the present bench, the reference's own defines (checked equal above)
        return describe(design, files, f"{args.ref}'s RTL ({args.ref_name})", f"{args.design} at {args.ref}",
                        out, f"ref_{args.name}", args.fixed_runs)
    # another level: its own top, defines and macros, with the present bench,
    # its data and the current description's runs
    level = dict(design)
    for key in ("top", "defines", "macros"):
        level[key] = ref_design.get(key)
    level["bench"] = dict(design["bench"])
    level["bench"]["defines"] = ref_design["bench"].get("defines")
    return describe(level, files, f"{args.ref}'s RTL ({args.ref_name})",
                    f"{ref_path} at {args.ref}, runs of {args.design}", out, f"ref_{args.name}", args.fixed_runs)


def current(args, design, out, index, spec):
    if not spec:
        return (describe(design, list(design["files"]), "the current RTL", args.design, out, f"cur_{args.name}",
                         args.fixed_runs), None)
    folder = os.path.join(out, f"current_{index}")
    os.makedirs(folder, exist_ok=True)
    if len({os.path.basename(p) for p in design["files"]}) != len(design["files"]):
        fail(f"two files of {args.design} share a name")
    top = args.break_module or design["top"]
    files = []
    note = None
    for path in design["files"]:
        text = open(path).read()
        if re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M):
            text, note = plant_break(text, top, spec)
            head = f"// Generated by {SCRIPT}: {path} of the working tree; fault planted: {note}\n"
        else:
            head = f"// Generated by {SCRIPT}: {path} of the working tree, unchanged\n"
        dest = os.path.join(folder, os.path.basename(path))
        with open(dest, "w") as f:
            f.write(head + text)
        files.append(dest)
    if note is None:
        fail(f"break: module {top} not found in {args.design}'s files")
    path = describe(design, files, f"the current RTL with a fault ({note})", args.design, out,
                    f"cur_{args.name}_{index}", args.fixed_runs)
    return path, note


def bench_folder(json_path):
    """The folder in which tb/run_bench.sh runs a description."""
    return os.path.join("build", "bench", os.path.splitext(os.path.basename(json_path))[0], "verilator")


def run_bench(json_path, jobs, out, label):
    env = dict(os.environ, BENCH_DESIGN=json_path, JOBS=str(jobs))
    start = time.time()
    r = subprocess.run(["tb/run_bench.sh", "verilator"], env=env, capture_output=True, text=True)
    seconds = time.time() - start
    with open(os.path.join(out, f"bench_{label}.log"), "w") as f:
        f.write(r.stdout + r.stderr)
    if "build failed" in r.stdout:
        print(r.stdout[-3000:])
        fail(f"the {label} build failed ({json_path})")
    bench = bench_folder(json_path)
    results_path = os.path.join(bench, "results.txt")
    if not os.path.isfile(results_path):
        fail(f"the bench wrote no results ({results_path})")
    return bench, seconds


# ----------------------------------------------------------------------------
# Transactions
# ----------------------------------------------------------------------------

TXN = re.compile(r"^- txn (\d+) (\d+) ([wb]) (\d+) (.*) (\d+)$")
RESET = re.compile(r"^- txn (\d+) reset (\d+)$")
FINISH = re.compile(r"^- \S+: Verilog \$finish$")


def read_log(path, label):
    """Groups {(epoch, stream, kind): [(fields, edge)]}, epochs, bench verdict.

    The run must have ended at the bench's $finish (Verilator prints
    "- FILE:LINE: Verilog $finish"); the verdict is the pass rule of
    tb/run_bench.sh: BENCH PASS and no BENCH FAIL."""
    if not os.path.isfile(path):
        fail(f"no log {path} ({label})")
    groups = collections.defaultdict(list)
    epochs = 0
    finished = False
    passed = False
    failed = False
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("- txn "):
            m = TXN.match(line)
            if m:
                epoch, stream, kind, index = int(m.group(1)), int(m.group(2)), m.group(3), int(m.group(4))
                group = groups[(epoch, stream, kind)]
                if index != len(group) or epoch != epochs:
                    fail(f"{path}: {KIND_NAME[kind]} {index} of epoch {epoch} stream {stream} out of order")
                group.append((m.group(5), int(m.group(6))))
                continue
            m = RESET.match(line)
            if m and int(m.group(1)) == epochs + 1:
                epochs += 1
                continue
            fail(f"{path}: unread line: {line}")
        elif FINISH.match(line):
            finished = True
        elif line == "BENCH PASS":
            passed = True
        elif "BENCH FAIL" in line:
            failed = True
    if not finished:
        fail(f"{path}: the run did not end at the bench's $finish ({label}): crash or time-out")
    if epochs == 0:
        fail(f"{path}: no reset seen ({label}): was +txn read?")
    return groups, epochs, "PASS" if passed and not failed else "FAIL"


def read_hex(path):
    """{address: value} of a $readmemh file, and its first comment line."""
    if not os.path.isfile(path):
        fail(f"no vector file {path}")
    memory = {}
    address = 0
    header = ""
    for line in open(path):
        if line.startswith("//") and not header:
            header = line
        line = line.split("//")[0].strip()
        for token in line.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
                continue
            memory[address] = int(token, 16)
            address += 1
    return memory, header


def vector_parts(design):
    """Per stream, the parts of the model's vectors: (beat items, word items).

    Items are formatted as the bench prints them, so that a list can be
    matched against a whole part."""
    data = {os.path.basename(p): p for p in design["bench"].get("data") or []}
    for name in ("lmx_index.hex", "lmx_beats.hex", "lmx_words.hex"):
        if name not in data:
            fail(f"{name} is not among the bench's data files")
    index, header = read_hex(data["lmx_index.hex"])
    if INDEX_LAYOUT not in header:
        fail(f"{data['lmx_index.hex']}: layout not '{INDEX_LAYOUT}'")
    beats, _ = read_hex(data["lmx_beats.hex"])
    words, _ = read_hex(data["lmx_words.hex"])
    parts = {}
    for stream in range(8):
        narrow = stream >= 5
        parts[stream] = []
        for part in range(INDEX_PARTS):
            base = stream * INDEX_STRIDE + part * 4
            try:
                beat_base, beat_count, word_base, word_count = (index[base + i] for i in range(4))
                beat_items = []
                for i in range(beat_count):
                    e = beats[beat_base + i]
                    data_bits = e & ((1 << 32) - 1 if narrow else (1 << 64) - 1)
                    keep = (e >> 64) & (0xF if narrow else 0xFF)
                    user = 0 if narrow else (e >> 73) & 1
                    beat_items.append(f"{data_bits:016x} {keep:02x} {(e >> 72) & 1} {user}")
                word_items = [f"{words[word_base + i] & ((1 << 64) - 1):016x}" for i in range(word_count)]
            except KeyError as e:
                fail(f"vectors: address {e} missing (stream {stream}, part {part})")
            parts[stream].append((beat_items, word_items))
    return parts


def whole_part(items, stream, kind, parts):
    """True when the list is one whole part of the stream's vectors."""
    for beat_items, word_items in parts[stream]:
        part = beat_items if kind == "b" else word_items
        if part and len(part) == len(items) and all(a[0] == b for a, b in zip(items, part)):
            return True
    return False


def mask_of(test):
    """Bits of a link word left out, and the kinds left out whole, for a test."""
    bits = 0
    kinds = set()
    for pattern, what, _reason in EXCLUDE:
        if fnmatch.fnmatchcase(test, pattern):
            for item in what:
                if item in FIELDS:
                    high, low = FIELDS[item]
                    bits |= ((1 << (high - low + 1)) - 1) << low
                elif item == "payload":
                    bits |= (1 << 48) - 1
                elif item in ("words", "beats"):
                    kinds.add(item[0])
                else:
                    fail(f"EXCLUDE: unknown item {item}")
    return bits, kinds


def describe_item(kind, fields):
    if kind == "w":
        word = int(fields, 16)
        return (f"{fields} (seq {(word >> 55) & 63} start {(word >> 54) & 1} end {(word >> 53) & 1} "
                f"mark {(word >> 52) & 1} error {(word >> 51) & 1} fill {(word >> 48) & 7} "
                f"payload {word & ((1 << 48) - 1):012x})")
    data, keep, last, user = fields.split()
    return f"data {data} keep {keep} last {last} user {user}"


def same(kind, a, b, bits):
    if kind == "w" and bits:
        return int(a, 16) & ~bits == int(b, 16) & ~bits
    return a == b


def compare_run(test, cur, ref, ref_name, parts, beats=None):
    """Per stream and kind: [compared, compared in full groups, left out]; or the first difference.

    With beats (a fixed-count run, +txn_beats=N), every group is compared in
    full, and each beat list must hold N beats or one whole part of the
    vectors: else the bench did not stop its sources at the count."""
    cur_groups, cur_epochs, _ = cur
    ref_groups, ref_epochs, _ = ref
    if cur_epochs != ref_epochs:
        return None, f"{cur_epochs} epochs (resets) in the current RTL's run, {ref_epochs} in {ref_name}'s"
    bits, left_out = mask_of(test)
    counts = {(s, k): [0, 0, False] for s in range(8) for k in "wb"}
    for epoch in range(1, cur_epochs + 1):
        for stream in range(8):
            for kind in "wb":
                if kind in left_out:
                    counts[(stream, kind)][2] = True
                    continue
                a = cur_groups.get((epoch, stream, kind), [])
                b = ref_groups.get((epoch, stream, kind), [])
                full = beats is not None or whole_part(b, stream, kind, parts)
                # the reference's beats show that the bench stopped at the count
                # (a different count in the current RTL's run is a difference)
                if beats is not None and kind == "b" and len(b) != beats and not whole_part(b, stream, kind, parts):
                    fail(f"epoch {epoch} {STREAM_NAMES[stream]}: {len(b)} beats in {ref_name}'s run of {test} with "
                         f"+txn_beats={beats}, neither {beats} nor a whole part of the vectors")
                n = min(len(a), len(b))
                for i in range(n):
                    if not same(kind, a[i][0], b[i][0], bits):
                        return None, (f"epoch {epoch} {STREAM_NAMES[stream]} {KIND_NAME[kind]} {i}: "
                                      f"current {describe_item(kind, a[i][0])} at edge {a[i][1]}, "
                                      f"{ref_name} {describe_item(kind, b[i][0])} at edge {b[i][1]}")
                if full and len(a) != len(b):
                    how = f"+txn_beats={beats}, after the drain" if beats is not None else "a whole part of the vectors"
                    return None, (f"epoch {epoch} {STREAM_NAMES[stream]}: {len(a)} {KIND_NAME[kind]}s in the "
                                  f"current RTL's run, {len(b)} ({how}) in {ref_name}'s")
                counts[(stream, kind)][0] += n
                if full:
                    counts[(stream, kind)][1] += n
    return counts, None


def results(bench):
    """Run names of the bench folder's last results."""
    path = os.path.join(bench, "results.txt")
    if not os.path.isfile(path):
        fail(f"no results {path}")
    names = set()
    for line in open(path):
        m = re.match(r"(PASS|FAIL) (\S+)", line)
        if not m:
            fail(f"{path}: unread result line: {line.strip()}")
        names.add(m.group(2))
    return names


def evaluate(args, design, parts, ref_bench, cur_bench, label):
    rows = []
    differ = []
    totals = [0, 0, 0, 0, 0]
    ran = {ref_bench: results(ref_bench), cur_bench: results(cur_bench)}
    for plusargs in all_runs(design, args.fixed_runs):
        name = run_name(f"{plusargs} {PLUSARGS}")
        short = run_name(plusargs)
        test = test_of(plusargs)
        beats = beat_count_of(plusargs)
        for bench, side in ((ref_bench, args.ref_name), (cur_bench, label)):
            if name not in ran[bench]:
                fail(f"run {short} was not run ({side}, {bench})")
        cur = read_log(os.path.join(cur_bench, "logs", f"{name}.log"), f"{label}, {short}")
        ref = read_log(os.path.join(ref_bench, "logs", f"{name}.log"), f"{args.ref_name}, {short}")
        counts, difference = compare_run(test, cur, ref, args.ref_name, parts, beats)
        if difference:
            differ.append((short, difference))
            rows.append((short, cur[2], ref[2], cur[1], None, difference))
            continue
        # a fixed-count run is whole only when its drain ended and the bench passed
        if beats is not None:
            for verdict, side in ((cur[2], label), (ref[2], args.ref_name)):
                if verdict != "PASS":
                    fail(f"run {short}: the bench failed ({side}), so its lists may not have been drained")
        words = sum(counts[(s, "w")][0] for s in range(8))
        if words == 0 and not any(counts[(s, "w")][2] for s in range(8)):
            fail(f"run {short}: no link word compared")
        totals[0] += words
        totals[1] += sum(counts[(s, "w")][1] for s in range(8))
        totals[2] += sum(counts[(s, "b")][0] for s in range(8))
        totals[3] += sum(counts[(s, "b")][1] for s in range(8))
        totals[4] += beats is not None
        rows.append((short, cur[2], ref[2], cur[1], counts, ""))
    return rows, differ, totals


def mode(c):
    if c[2]:
        return "left out"
    if c[0] == 0:
        return "none"
    return "full" if c[1] == c[0] else ("prefix" if c[1] == 0 else "full and prefix")


def write_table(path, rows, json_cur):
    with open(path, "w") as f:
        f.write(f"# generated by {SCRIPT}: runs of {json_cur}; per run and stream, summed over the run's epochs: "
                "items compared, of which in groups compared in full\n")
        f.write("run\tbench_current\tbench_reference\tepochs\tstream\twords\twords_full\twords_mode\t"
                "beats\tbeats_full\tbeats_mode\tdifference\n")
        for short, cur_verdict, ref_verdict, epochs, counts, difference in rows:
            if counts is None:
                f.write(f"{short}\t{cur_verdict}\t{ref_verdict}\t{epochs}\t-\t-\t-\t-\t-\t-\t-\t{difference}\n")
                continue
            for s in range(8):
                w, b = counts[(s, "w")], counts[(s, "b")]
                f.write(f"{short}\t{cur_verdict}\t{ref_verdict}\t{epochs}\t{STREAM_NAMES[s]}\t{w[0]}\t{w[1]}\t"
                        f"{mode(w)}\t{b[0]}\t{b[1]}\t{mode(b)}\t\n")


def print_rows(rows):
    for short, cur_verdict, ref_verdict, epochs, counts, difference in rows:
        if counts is None:
            print(f"  {short:<26} DIFFER: {difference}")
            continue
        words = sum(counts[(s, "w")][0] for s in range(8))
        beats = sum(counts[(s, "b")][0] for s in range(8))
        print(f"  {short:<26} {epochs:>2} epochs, {words:>5} words, {beats:>5} beats compared "
              f"(bench: current {cur_verdict}, reference {ref_verdict})")
        cells = []
        for s in range(8):
            w, b = counts[(s, "w")], counts[(s, "b")]
            cells.append(f"{STREAM_NAMES[s]} {w[0]}/{b[0]}" + ("" if not w[1] and not b[1] else f" ({w[1]}/{b[1]} full)"))
        print("    words/beats: " + ", ".join(cells))


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--design", default="design.json")
    ap.add_argument("--ref", default="f70e388")
    ap.add_argument("--ref-name", default="release 1.3")
    ap.add_argument("--ref-design", default=None,
                    help="the reference's description at --ref, when it is another level's (default: --design)")
    ap.add_argument("--depth-define", dest="depth_defines", action="append", default=[],
                    help="a define that only one of the two descriptions may set (queue depths, not function)")
    ap.add_argument("--break-module", default=None,
                    help="the module of the faulty copies' fault (default: the top)")
    ap.add_argument("--out", required=True)
    ap.add_argument("--name", required=True, help="unique name of the function (bench folders)")
    ap.add_argument("--break", dest="breaks", action="append", default=[],
                    help="payload:BIT or header:FIELD,FIELD, planted in a copy of the top level")
    ap.add_argument("--fixed-run", dest="fixed_runs", action="append", default=[],
                    help="plusargs of a run with +txn_beats=N, compared in full, besides the description's runs")
    ap.add_argument("--leave-out", action="append", default=[],
                    help="a bench plusarg (+NAME) taken out of every run for the comparison (the caller gives the reason)")
    ap.add_argument("--expect-fail", action="store_true")
    ap.add_argument("--jobs", default="4")
    ap.add_argument("--logs-only", action="store_true",
                    help="compare the logs of an earlier run of the same --name again, without building")
    args = ap.parse_args()
    try:
        if not os.path.isfile("tb/run_bench.sh"):
            fail("run from the repository root")
        if args.expect_fail and not args.breaks:
            fail("--expect-fail needs --break")
        for plusargs in args.fixed_runs:
            if not beat_count_of(plusargs) or beat_count_of(plusargs) <= 0:
                fail(f"--fixed-run '{plusargs}': +txn_beats=N with N above 0 expected")
        os.makedirs(args.out, exist_ok=True)
        design = lockstep.leave_out(json.load(open(args.design)), args.leave_out, "txn-compare")
        parts = vector_parts(design)
        ref_json = reference(args, design, args.out)
        if args.logs_only:
            ref_bench = bench_folder(ref_json)
        else:
            ref_bench, seconds = run_bench(ref_json, args.jobs, args.out, "reference")
            print(f"txn-compare: {args.name}: {args.ref_name} ({ref_label(args.ref)}) built and run on the present bench "
                  f"in {seconds:.0f} s")
        outcomes = []
        for index, spec in enumerate(args.breaks or [""]):
            cur_json, note = current(args, design, args.out, index, spec)
            label = f"current RTL with a fault ({note})" if note else "current RTL"
            if args.logs_only:
                cur_bench = bench_folder(cur_json)
            else:
                cur_bench, seconds = run_bench(cur_json, args.jobs, args.out, f"current_{index}")
                print(f"txn-compare: {args.name}: {label} built and run in {seconds:.0f} s")
            rows, differ, totals = evaluate(args, design, parts, ref_bench, cur_bench, label)
            print_rows(rows)
            write_table(os.path.join(args.out, f"runs_{index}.tsv" if spec else "runs.tsv"), rows, cur_json)
            if differ:
                with open(os.path.join(args.out, f"differences_{index}.txt" if spec else "differences.txt"), "w") as f:
                    for short, difference in differ:
                        f.write(f"{short}: {difference}\n")
            outcomes.append((note, rows, differ, totals))
        if args.expect_fail:
            for note, rows, differ, totals in outcomes:
                if not differ:
                    fail(f"fault not caught ({note}): {len(rows)} runs, {totals[0]} words and {totals[2]} beats "
                         f"agree with {args.ref_name}")
                print(f"txn-compare: {args.name}: fault caught ({note}): txn-compare: FAIL: {DIFFER} in "
                      f"{len(differ)} of {len(rows)} runs; first: {differ[0][0]}: {differ[0][1]}")
            print(f"txn-compare: PASS: {args.name}: every faulty copy ({len(outcomes)}) failed the comparison")
            return 0
        note, rows, differ, totals = outcomes[0]
        if differ:
            fail(f"{DIFFER} in {len(differ)} of {len(rows)} runs; first: {differ[0][0]}: {differ[0][1]}")
        print(f"txn-compare: PASS: {args.name}: {len(rows)} runs agree with {args.ref_name} ({ref_label(args.ref)}): "
              f"{totals[0]} words ({totals[1]} in full) and {totals[2]} beats ({totals[3]} in full) compared; "
              f"{totals[4]} fixed-count runs, every list in full")
        return 0
    except Failure as e:
        print(f"txn-compare: FAIL: {e}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
