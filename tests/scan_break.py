# ============================================================================
# scan_break.py: netlist copy with one scan chain link broken
# ============================================================================
# The flip-flop at the given place of a chain takes its scan input from the
# flip-flop two places up, so the one between drops out of the chain. The
# flush bench must fail on the copy.
# With the word spare after the place, the flip-flop takes its scan input
# through the first spare buffer (flow/spares.py) instead, and the chain
# trace (tests/scan_chains.py) must fail on the copy.

import re
import sys

from scan_chains import INSTANCE, read_netlist, trace, net_name


def pin_text(body, pin):
    match = re.search(r"\." + pin + r"\(\s*(.*?)\s*\)\s*(?=,|$)", body.strip(), re.S)
    if match is None:
        sys.exit(f"scan_break: no pin {pin}")
    return match.group(1)


def main():
    source, target, chain_text, place_text = sys.argv[1:5]
    through_spare = sys.argv[5:] == ["spare"]
    chain_index = int(chain_text)
    place = int(place_text)
    instances, loads = read_netlist(source)
    chains, faults = trace(instances, loads)
    if faults:
        sys.exit(f"scan_break: the source netlist has faults: {faults[0]}")
    chain = chains[chain_index]
    if not 2 <= place < len(chain):
        sys.exit(f"scan_break: place {place} outside chain {chain_index} of {len(chain)}")

    with open(source) as handle:
        text = handle.read()
    spans = {net_name(match.group(2)): match for match in INSTANCE.finditer(text)}
    upstream = spans[chain[place - 2]]
    victim = spans[chain[place]]
    if through_spare:
        spare = next((match for name, match in sorted(spans.items())
                      if re.match(r"spare_g\d+_buf_\d+$", name) and match.group(1).startswith("sg13g2_buf")), None)
        if spare is None:
            sys.exit("scan_break: no spare buffer in the netlist")
        link = pin_text(victim.group(3), "SCD")
        edits = [(victim, re.sub(r"\.SCD\(\s*.*?\s*\)", ".SCD(spare_chain_link)", victim.group(3), count=1, flags=re.S)),
                 (spare, f".A({link}{' ' if link.startswith(chr(92)) else ''}), .X(spare_chain_link)")]
        for match, body in sorted(edits, key=lambda edit: -edit[0].start(3)):
            text = text[:match.start(3)] + body + text[match.end(3):]
        with open(target, "w") as handle:
            handle.write(text)
        print(f"scan-break: chain {chain_index}: {chain[place]} takes its scan input through "
              f"{net_name(spare.group(2))}")
        return
    new_net = pin_text(upstream.group(3), "Q")
    if new_net.startswith("\\"):
        new_net += " "
    body = victim.group(3)
    old = re.search(r"\.SCD\(\s*(.*?)\s*\)", body, re.S)
    body = body[:old.start(1)] + new_net + body[old.end(1):]
    text = text[:victim.start(3)] + body + text[victim.end(3):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"scan-break: chain {chain_index}: {chain[place]} takes its scan input from {chain[place - 2]}, "
          f"{chain[place - 1]} drops out")


if __name__ == "__main__":
    main()
