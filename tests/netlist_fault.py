# ============================================================================
# netlist_fault.py: netlist copy with one output port bit tied to a constant
# ============================================================================
# The cell that drives the port bit loses its output connection, and a tie
# cell of the kit drives the port bit instead. Output pins are read from the
# kit's Verilog models. The workload bench on the copy must fail.

import os
import re
import sys

from scan_chains import CONNECTION, INSTANCE, net_name

KIT_MODELS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog",
                          "sg13g2_stdcell.v")
MODULE     = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", re.M | re.S)
OUTPUT     = re.compile(r"^\s*output\s+([^;]+);", re.M)
TIE_CELLS  = {"0": ("sg13g2_tielo", "L_LO"), "1": ("sg13g2_tiehi", "L_HI")}


def output_pins(path):
    """Output pin names of each cell of the kit."""
    with open(path) as handle:
        text = handle.read()
    outputs = {}
    for name, body in MODULE.findall(text):
        outputs[name] = {pin.strip() for line in OUTPUT.findall(body) for pin in line.split(",")}
    return outputs


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in TIE_CELLS:
        sys.exit("usage: netlist_fault.py SOURCE TARGET PORT_BIT 0|1")
    source, target, port, value = sys.argv[1:5]
    outputs = output_pins(KIT_MODELS)
    with open(source) as handle:
        text = handle.read()

    # The one cell output on the port bit's net
    drivers = []
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        for pin in CONNECTION.finditer(match.group(3)):
            if pin.group(1) in outputs.get(master, ()) and net_name(pin.group(2)) == port:
                drivers.append((match, pin))
    if len(drivers) != 1:
        sys.exit(f"netlist_fault: {len(drivers)} cell outputs drive {port}, expected 1")
    match, pin = drivers[0]
    master, instance = match.group(1), net_name(match.group(2))

    # Output left open, tie cell on the port bit
    start = match.start(3) + pin.start(2)
    end = match.start(3) + pin.end(2)
    text = text[:start] + text[end:]
    tie_master, tie_pin = TIE_CELLS[value]
    tie = f" {tie_master} fault_tie ({'.' + tie_pin}({port}));\n"
    position = text.rindex("endmodule")
    text = text[:position] + tie + text[position:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"netlist-fault: {port} tied to {value} by {tie_master} fault_tie; output {pin.group(1)} of {instance} "
          f"({master}) left open")


if __name__ == "__main__":
    main()
