"""Parsing helpers for the lockstep and enable mutant checks.

Reads SystemVerilog source text as the RTL is written (one module per file,
ANSI port lists, clock gates behind the lmx_clkgate wrapper) and finds:
module declarations and instantiations, the top level's parameters and
ports, every lmx_clkgate instance with its enable connection, the
definition of an enable signal (an assign, or a single blocking assignment
in an always_comb), and the AND/OR term tree of an enable expression.

Every parse error raises ParseError: the checks that use it fail on it.
"""

import re

GATE_MODULE = "lmx_clkgate"


class ParseError(Exception):
    pass


def mask(text):
    """Return text of the same length with comments and strings blanked."""
    out = list(text)
    i = 0
    n = len(text)
    while i < n:
        if text.startswith("//", i):
            j = text.find("\n", i)
            j = n if j < 0 else j
            for k in range(i, j):
                out[k] = " "
            i = j
        elif text.startswith("/*", i):
            j = text.find("*/", i + 2)
            if j < 0:
                raise ParseError("unterminated block comment")
            for k in range(i, j + 2):
                if out[k] != "\n":
                    out[k] = " "
            i = j + 2
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            for k in range(i + 1, min(j, n)):
                out[k] = " "
            i = j + 1
        else:
            i += 1
    return "".join(out)


def close_paren(masked, start):
    """Index of the parenthesis that closes the one at masked[start]."""
    if masked[start] != "(":
        raise ParseError(f"expected '(' at offset {start}")
    depth = 0
    for i in range(start, len(masked)):
        if masked[i] == "(":
            depth += 1
        elif masked[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    raise ParseError(f"unbalanced parenthesis from offset {start}")


def modules(masked):
    """Names of the modules declared in a file, in order, with offsets."""
    return [(m.group(1), m.start()) for m in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)", masked)]


def header_end(masked, module_offset):
    """Offset just behind the ';' that ends a module header."""
    depth = 0
    for i in range(module_offset, len(masked)):
        c = masked[i]
        if c == "(":
            depth += 1
        elif c == ")":
            depth -= 1
        elif c == ";" and depth == 0:
            return i + 1
    raise ParseError("module header without ';'")


def instantiation_sites(masked, name):
    """Offsets of the module name where a line instantiates it."""
    pattern = re.compile(r"^[ \t]*(" + re.escape(name) + r")\b(?=\s*(#|[A-Za-z_]))", re.M)
    return [m.start(1) for m in pattern.finditer(masked)]


def word_sites(masked, name):
    return [m.start() for m in re.finditer(r"(?<![\w$.])" + re.escape(name) + r"(?![\w$])", masked)]


def rename_modules(text, names, prefix):
    """Rename the declarations and instantiations of the given modules.

    Fails when a module name occurs anywhere else in the code (outside
    comments and strings): such a use would keep its old meaning.
    """
    masked = mask(text)
    edits = []
    for name in names:
        sites = set()
        for m in re.finditer(r"\bmodule\s+(" + re.escape(name) + r")\b", masked):
            sites.add(m.start(1))
        sites.update(instantiation_sites(masked, name))
        others = [s for s in word_sites(masked, name) if s not in sites]
        if others:
            line = masked.count("\n", 0, others[0]) + 1
            raise ParseError(f"module name {name} used at line {line} outside a declaration or instantiation")
        edits.extend(sites)
    for offset in sorted(edits, reverse=True):
        text = text[:offset] + prefix + text[offset:]
    return text


def split_top(text, op):
    """Split text at the binary operator op at depth 0.

    op is one of '||', '&&', '|', '^', '&'. A single operator never matches
    part of a doubled one; a unary reduction (an operator after another
    operator or an opening bracket) and the forms |=, ~|, ~&, ~^, ^~ do not
    split. Returns None when a '?' appears at depth 0.
    """
    parts = []
    depth = 0
    last = 0
    i = 0
    prev = ""  # last non-blank character at depth 0 before i
    n = len(text)
    single = len(op) == 1
    while i < n:
        c = text[i]
        if c in "([{":
            depth += 1
        elif c in ")]}":
            depth -= 1
        elif depth == 0 and c == "?":
            return None
        elif depth == 0 and c in "|&^":
            width = 1
            while i + width < n and text[i + width] == c:
                width += 1
            token = text[i:i + width]
            after = text[i + width:i + width + 1]
            binary = prev != "" and (prev.isalnum() or prev in "_)]}'$")
            if token == op and binary and after not in ("=", "~") and not (single and prev == "~"):
                parts.append(text[last:i])
                last = i + width
            prev = c
            i += width
            continue
        if not c.isspace():
            prev = c if depth == 0 else "x"
        i += 1
    parts.append(text[last:])
    return parts


def strip_parens(text):
    t = text.strip()
    while t.startswith("(") and close_paren(t, 0) == len(t) - 1:
        t = t[1:-1].strip()
    return t


class Term:
    """A node of an enable expression: a leaf or an AND/OR of terms."""

    def __init__(self, text):
        self.text = " ".join(text.split())
        self.op = None
        self.terms = []
        inner = strip_parens(text)
        # lowest precedence first; an exclusive OR is kept as one term
        for op in ("||", "&&", "|", "^", "&"):
            parts = split_top(inner, op)
            if parts is None:
                break
            if len(parts) > 1:
                if any(not p.strip() for p in parts):
                    raise ParseError(f"empty term in '{self.text}'")
                if op != "^":
                    self.op = op
                    self.terms = [Term(p) for p in parts]
                break

    def render(self, drop=None):
        """Expression text with the node `drop` removed from its parent."""
        if self.op is None:
            inner = strip_parens(self.text)
            return inner if re.fullmatch(r"[~!]?[\w$'.\[\]]+", inner) else "(" + inner + ")"
        kept = [t for t in self.terms if t is not drop]
        if not kept:
            raise ParseError("dropping the only term")
        if len(kept) == 1:
            return kept[0].render(drop)
        return "(" + f" {self.op} ".join(t.render(drop) for t in kept) + ")"

    def droppable(self):
        """Every node below the root: (node, parent operator)."""
        out = []
        for t in self.terms:
            out.append((t, self.op))
            out.extend(t.droppable())
        return out


class Gate:
    def __init__(self, path, module, instance, occurrence, en_start, en_end, en_text, masked):
        self.path = path
        self.module = module
        self.instance = instance if occurrence == 0 else f"{instance}#{occurrence}"
        self.en_start = en_start  # offset of '(' of the .en connection
        self.en_end = en_end      # offset of its ')'
        self.en_text = " ".join(en_text.split())
        self.definition = None    # (kind, text) of the enable signal's definition
        self.expr = Term(en_text)
        self.find_definition(masked)

    def find_definition(self, masked):
        en = strip_parens(self.en_text)
        m = re.fullmatch(r"([A-Za-z_]\w*)(?:\s*\[\s*([A-Za-z_]\w*|\d+)\s*\])?", en)
        if not m:
            return
        name, index = m.group(1), m.group(2)
        found = []
        for a in re.finditer(r"\bassign\s+" + re.escape(name) + r"\s*=(?!=)([^;]*);", masked):
            found.append(("assign", a.group(1), None))
        for a in re.finditer(r"^[ \t]*" + re.escape(name) + r"\s*(?:\[\s*([A-Za-z_]\w*)\s*\])?\s*=(?!=)([^;]*);",
                             masked, re.M):
            found.append(("always_comb", a.group(2), a.group(1)))
        if len(found) != 1:
            return
        kind, rhs, var = found[0]
        if (var is None) != (index is None):
            return
        if var is not None and var != index:
            rhs = re.sub(r"(?<![\w$])" + re.escape(var) + r"(?![\w$])", index, rhs)
        self.definition = (kind, " ".join(rhs.split()))
        self.expr = Term(rhs)

    def label(self):
        return f"{self.path}:{self.instance}"


def gates(path, text):
    """Every lmx_clkgate instance of a file."""
    masked = mask(text)
    mods = modules(masked)
    seen = {}
    out = []
    pattern = re.compile(r"(?<![\w$])" + GATE_MODULE + r"\s+(?:#\s*\(|([A-Za-z_]\w*)\s*\()")
    for m in pattern.finditer(masked):
        before = masked[:m.start()].rstrip()
        if before.endswith("module"):
            continue
        if m.group(1) is None:
            raise ParseError(f"{path}: parameterized {GATE_MODULE} instance not handled")
        instance = m.group(1)
        open_ = m.end() - 1
        close = close_paren(masked, open_)
        body = masked[open_:close + 1]
        en = re.search(r"\.en\s*\(", body)
        if not en:
            raise ParseError(f"{path}: {instance} has no .en connection")
        en_open = open_ + en.end() - 1
        en_close = close_paren(masked, en_open)
        owner = [name for name, off in mods if off < m.start()]
        if not owner:
            raise ParseError(f"{path}: {instance} outside a module")
        occurrence = seen.get(instance, 0)
        seen[instance] = occurrence + 1
        out.append(Gate(path, owner[-1], instance, occurrence, en_open, en_close,
                        masked[en_open + 1:en_close], masked))
    return out


def top_interface(text, top):
    """Parameters and ports of the top module: lists of declaration dicts."""
    masked = mask(text)
    m = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", masked)
    if not m:
        raise ParseError(f"module {top} not found")
    i = m.end()
    params = []
    rest = masked[i:].lstrip()
    i = len(masked) - len(rest)
    if rest.startswith("#"):
        p_open = masked.index("(", i)
        p_close = close_paren(masked, p_open)
        for item in split_commas(masked[p_open + 1:p_close]):
            # A local parameter of the list (lmx's REGION_W) is no setting
            # of the module: an instance can't override it
            if re.match(r"\s*localparam\b", item):
                continue
            pm = re.fullmatch(r"(?:parameter\s+)?(.*?)\b([A-Za-z_]\w*)\s*=\s*(.+)", item, re.S)
            if not pm:
                raise ParseError(f"parameter not parsed: {item}")
            params.append({"type": " ".join(pm.group(1).split()), "name": pm.group(2),
                           "default": " ".join(pm.group(3).split())})
        i = p_close + 1
    ports_open = masked.index("(", i)
    ports_close = close_paren(masked, ports_open)
    if not masked[ports_close + 1:].lstrip().startswith(";"):
        raise ParseError("port list not followed by ';'")
    ports = []
    current = None
    for item in split_commas(masked[ports_open + 1:ports_close]):
        words = " ".join(item.split())
        pm = re.fullmatch(r"(input|output|inout)\s*(.*?)\s*([A-Za-z_]\w*)", words)
        if pm:
            direction, kind = pm.group(1), pm.group(2)
            if kind == "" or kind.startswith("["):
                kind = ("logic " + kind).strip()
            current = (direction, kind)
            ports.append({"dir": direction, "type": kind, "name": pm.group(3)})
        elif re.fullmatch(r"[A-Za-z_]\w*", words) and current:
            ports.append({"dir": current[0], "type": current[1], "name": words})
        else:
            raise ParseError(f"port not parsed: {words}")
    if not ports:
        raise ParseError(f"module {top} has no ports")
    return params, ports


def split_commas(text):
    parts = []
    depth = 0
    last = 0
    for i, c in enumerate(text):
        if c in "([{":
            depth += 1
        elif c in ")]}":
            depth -= 1
        elif c == "," and depth == 0:
            parts.append(text[last:i])
            last = i + 1
    parts.append(text[last:])
    return [p.strip() for p in parts if p.strip()]
