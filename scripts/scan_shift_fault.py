"""Netlist with one scan chain link cut"""

import re
import sys

netlist_path, fault_path = sys.argv[1:3]
text = open(netlist_path).read()

instance_pattern = re.compile(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.S)

# Map every driven net to its cell
drivers = {}
buffer_inputs = {}
flops = []
for match in instance_pattern.finditer(text):
    cell, pins = match.group(1), match.group(3)
    connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
    for pin in ("X", "Y", "Q"):
        if pin in connections:
            drivers[connections[pin]] = cell
    if re.match(r"sg13g2_(buf|dlygate)", cell) and "X" in connections:
        buffer_inputs[connections["X"]] = connections["A"]
    if re.match(r"sg13g2_s?dfrbp", cell) and "SCD" in connections:
        flops.append((match, connections))


def from_flop(net):
    while net in buffer_inputs:
        net = buffer_inputs[net]
    return net in drivers and re.match(r"sg13g2_s?dfrbp", drivers[net])


# Pick the middle flop whose scan input comes from another flop
linked = [(match, connections) for match, connections in flops if from_flop(connections["SCD"])]
if not linked:
    sys.exit("scan_shift_fault: no flop has its scan input from another flop")
match, connections = linked[len(linked) // 2]

# Tie its scan input low
statement = match.group(0)
faulty = re.sub(r"\.SCD\((.*?)\)", ".SCD(1'b0)", statement, flags=re.S)
with open(fault_path, "w") as fault_file:
    fault_file.write(text[:match.start()] + faulty + text[match.end():])
print(f"scan_shift_fault: {len(linked)} of {len(flops)} scan flops are fed by a flop")
print(f"scan_shift_fault: SCD of {match.group(2).strip()} (from {connections['SCD']}) tied low, written to {fault_path}")
