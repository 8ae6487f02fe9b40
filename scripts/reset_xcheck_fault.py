"""Netlist with one uninitialised flop"""

import re
import sys

netlist_path, fault_path, port = sys.argv[1:4]
text = open(netlist_path).read()

instance_pattern = re.compile(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.S)

# Map every driven net to its cell
drivers = {}
for match in instance_pattern.finditer(text):
    cell, name, pins = match.group(1), match.group(2), match.group(3)
    connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
    for pin in ("X", "Y", "Q"):
        if pin in connections:
            drivers[connections[pin]] = (cell, name, connections, match)

# Walk back from the port through buffers to its flop
net = port
while True:
    if net not in drivers:
        sys.exit(f"reset_xcheck_fault: no cell drives {net}")
    cell, name, connections, match = drivers[net]
    print(f"reset_xcheck_fault: {net} is driven by {cell} {name.strip()}")
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        net = connections["A"]
        continue
    if re.match(r"sg13g2_s?dfrbp", cell):
        break
    sys.exit(f"reset_xcheck_fault: {port} comes from logic, not from a flop")

# Tie off its reset and let it hold its own value
statement = match.group(0)
faulty = re.sub(r"\.RESET_B\((.*?)\)", ".RESET_B(1'b1)", statement, flags=re.S)
faulty = re.sub(r"\.D\((.*?)\)", f".D({connections['Q']} )", faulty, flags=re.S)
if faulty == statement:
    sys.exit("reset_xcheck_fault: the flop was not changed")
with open(fault_path, "w") as fault_file:
    fault_file.write(text[:match.start()] + faulty + text[match.end():])
print(f"reset_xcheck_fault: {name.strip()} now has no reset and holds its value, written to {fault_path}")
