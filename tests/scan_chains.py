# ============================================================================
# scan_chains.py: scan chains of a flat netlist, traced port to port
# ============================================================================
# Follows each scan_in[k] through buffers and delay cells to the SCD pin of
# the next scan flip-flop, and on from its Q, until scan_out[k]. Writes the
# chain lengths as plusargs for the flush bench and fails on a chain that
# does not reach its output, an inverted link or a scan flip-flop left out.
# The spare cells (flow/spares.py, spare_g<NN>_<type>_<k>) stay out of the
# chains: it fails if a chain passes through one, and if a flip-flop is
# neither a scan flip-flop nor a spare.

import os
import re
import sys

CHAINS       = 8
SCAN_FLOP    = re.compile(r"sg13g2_sdf")
FLOP         = re.compile(r"sg13g2_s?df")
SPARE        = re.compile(r"spare_g\d+_[a-z0-9]+_\d+$")
PASS_CELL    = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER     = re.compile(r"sg13g2_inv")
INSTANCE     = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION   = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and loads of each net."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body.strip())}
        instances[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK"):
                loads.setdefault(net, []).append((net_name(name), pin))
    return instances, loads


def next_links(net, instances, loads, inverted=False, seen=None, passed=None):
    """SCD pins and scan outputs reached from a net, through buffers and inverters, which go into passed."""
    seen = set() if seen is None else seen
    passed = [] if passed is None else passed
    if net in seen:
        return []
    seen.add(net)
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inverted))
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "SCD":
            found.append(("flop", name, inverted))
        elif PASS_CELL.match(master) and "X" in pins:
            passed.append(name)
            found += next_links(pins["X"], instances, loads, inverted, seen, passed)
        elif INVERTER.match(master) and "Y" in pins:
            passed.append(name)
            found += next_links(pins["Y"], instances, loads, not inverted, seen, passed)
    return found


def trace(instances, loads):
    """Each chain as its list of flip-flops, and the faults found on the way."""
    chains = {}
    faults = []
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        chain = []
        while True:
            passed = []
            links = next_links(net, instances, loads, passed=passed)
            spares = [name for name in passed if SPARE.match(name)]
            if spares:
                faults.append(f"chain {k}: passes through the spare cell {spares[0]}")
            flops = [link for link in links if link[0] == "flop"]
            ports = [link for link in links if link[0] == "port"]
            if any(link[2] for link in links):
                faults.append(f"chain {k}: inverted link behind {net}")
            if len(flops) > 1:
                faults.append(f"chain {k}: {net} feeds {len(flops)} scan inputs")
            if flops and ports:
                faults.append(f"chain {k}: {net} feeds a scan input and {ports[0][1]}")
            if ports and not flops:
                if ports[0][1] != f"scan_out[{k}]":
                    faults.append(f"chain {k}: ends on {ports[0][1]}")
                break
            if not flops:
                faults.append(f"chain {k}: open behind {net} after {len(chain)} flip-flops")
                break
            name = flops[0][1]
            if name in chain:
                faults.append(f"chain {k}: loop at {name}")
                break
            chain.append(name)
            net = instances[name][1].get("Q", "")
        chains[k] = chain
    return chains, faults


def main():
    netlist, plusargs = sys.argv[1:3]
    if not os.path.isfile(netlist):
        sys.exit(f"scan-chains: FAIL: no netlist {netlist}")
    instances, loads = read_netlist(netlist)
    chains, faults = trace(instances, loads)
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    stitched = set()
    for chain in chains.values():
        stitched.update(chain)
    left_out = sorted(flops - stitched)
    if left_out:
        faults.append(f"{len(left_out)} scan flip-flops in no chain, such as {left_out[0]}")
    spares_in = sorted(name for name in stitched if SPARE.match(name))
    if spares_in:
        faults.append(f"{len(spares_in)} spare cells in a chain, such as {spares_in[0]}")
    plain = sorted(name for name, (master, _) in instances.items() if FLOP.match(master) and not SCAN_FLOP.match(master))
    strangers = [name for name in plain if not SPARE.match(name)]
    if strangers:
        faults.append(f"{len(strangers)} flip-flops are neither scan flip-flops nor spares, such as {strangers[0]}")
    print(f"scan-chains: {len(stitched)} of {len(flops)} scan flip-flops in {CHAINS} chains; "
          f"{len(plain) - len(strangers)} spare flip-flops in none")
    with open(plusargs, "w") as handle:
        for k, chain in chains.items():
            handle.write(f"+length{k}={len(chain)}\n")
    for fault in faults:
        print(f"scan-chains: FAIL: {fault}")
    sys.exit(1 if faults or not flops else 0)


if __name__ == "__main__":
    main()
