#!/usr/bin/env python3
# ============================================================================
# macro_timing.py: the SRAM macros' clock to output and input setup, from
# their Liberty
# ============================================================================
# Usage: macro_timing.py LIB... ; prints, for each macro and output pin
# group, the range of the rising_edge arcs' cell_rise/cell_fall table values
# (clock to output), and of the setup_rising constraints of the input pins,
# in ns as the Liberty gives them (no derate). Stops with an error when a
# file holds no such arc.
import re
import sys


def groups(text, keyword):
    """Yield (name, body) of each 'keyword (name) { ... }' group at any depth."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        i = match.end()
        while depth and i < len(text):
            if text[i] == '{':
                depth += 1
            elif text[i] == '}':
                depth -= 1
            i += 1
        yield match.group(1), text[match.end():i - 1]


def table_values(body, kind):
    values = []
    for _, table in groups(body, kind):
        m = re.search(r'values\s*\((.*?)\)\s*;', table, re.S)
        if m:
            values += [float(v) for v in re.findall(r'[-+0-9.eE]+', m.group(1).replace('\\', ' '))]
    return values


def main(paths):
    found = 0
    for path in paths:
        text = open(path).read()
        for cell, cell_body in groups(text, r'\bcell'):
            outputs = {}
            setups = {}
            for pin, pin_body in list(groups(cell_body, r'\bpin')) + list(groups(cell_body, r'\bbus')):
                base = re.sub(r'\[\d+\]$', '', pin)
                for _, timing in groups(pin_body, r'\btiming'):
                    kind = re.search(r'timing_type\s*:\s*"?(\w+)', timing)
                    related = re.search(r'related_pin\s*:\s*"?(\w+)', timing)
                    if not kind:
                        continue
                    if kind.group(1) == 'rising_edge':
                        outputs.setdefault((base, related.group(1)), []).extend(
                            table_values(timing, 'cell_rise') + table_values(timing, 'cell_fall'))
                    elif kind.group(1) == 'setup_rising':
                        setups.setdefault((base, related.group(1)), []).extend(
                            table_values(timing, 'rise_constraint') + table_values(timing, 'fall_constraint'))
            for (pin, clock), values in sorted(outputs.items()):
                if values:
                    found += 1
                    print(f"{cell:36s} {clock:6s} -> {pin:10s} clock to output {min(values):6.3f} to {max(values):6.3f} ns")
            for (pin, clock), values in sorted(setups.items()):
                if values:
                    print(f"{cell:36s} {pin:10s} setup to {clock:6s}       {min(values):6.3f} to {max(values):6.3f} ns")
    if not found:
        sys.exit("macro_timing.py: no clock-to-output arc found")


if __name__ == '__main__':
    if len(sys.argv) < 2:
        sys.exit("usage: macro_timing.py LIB...")
    main(sys.argv[1:])
