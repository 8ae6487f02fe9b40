#!/usr/bin/env python3
"""LEF pin order"""

import re
import sys

DIRECTIONS = ("input", "output", "inout")


def port_bits(rtl_path):
    """Return the top module's port bits in port list order, buses from the MSB."""
    text = open(rtl_path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Find the ANSI port list after the module name and any imports
    header = re.search(r"\bmodule\s+(\w+)\s*(?:import\s+[\w:*,\s]+;\s*)*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"lef: no module header with a port list in {rtl_path}")
    module, port_list = header.group(1), header.group(2)

    bits = []
    width = None
    for item in port_list.split(","):
        words = item.split()
        if not words:
            sys.exit(f"lef: empty entry in the port list of {module}")

        # A new direction starts a new declaration
        if words[0] in DIRECTIONS:
            declaration = " ".join(words[:-1])
            ranges = re.findall(r"\[([^\]]*)\]", declaration)
            if len(ranges) > 1:
                sys.exit(f"lef: {module} has a port with more than one packed range: {item.strip()}")
            width = None
            if ranges:
                bounds = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", ranges[0])
                if not bounds:
                    sys.exit(f"lef: the range [{ranges[0]}] of {module} is not two numbers")
                width = (int(bounds.group(1)), int(bounds.group(2)))
        elif width is None and len(words) > 1:
            sys.exit(f"lef: cannot read the port entry '{item.strip()}' of {module}")

        name = words[-1]
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            sys.exit(f"lef: cannot read the port entry '{item.strip()}' of {module}")
        if width is None:
            bits.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return module, bits


def split_lef(lef_path):
    """Split a one-macro LEF into the text before the pins, the pin blocks and the rest."""
    lines = open(lef_path).read().splitlines(keepends=True)
    head, pins, tail = [], {}, []
    current = None
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if current is None and start:
            current = start.group(1)
            if current in pins:
                sys.exit(f"lef: pin {current} appears twice in {lef_path}")
            pins[current] = [line]
        elif current is not None:
            pins[current].append(line)
            if re.match(r"\s*END\s+" + re.escape(current) + r"\s*$", line):
                current = None
        elif pins:
            tail.append(line)
        else:
            head.append(line)
    if current is not None:
        sys.exit(f"lef: pin {current} has no END in {lef_path}")
    return head, pins, tail


def supply_pins(pins):
    return [name for name, block in pins.items() if re.search(r"\bUSE\s+(POWER|GROUND)\b", "".join(block))]


def expected_order(ports, pins, lef_path):
    supplies = supply_pins(pins)
    signals = [name for name in pins if name not in supplies]
    missing = [name for name in ports if name not in pins]
    extra = [name for name in signals if name not in ports]
    if missing or extra:
        sys.exit(f"lef: the pins of {lef_path} differ from the ports, missing {missing}, extra {extra}")
    return ports + supplies


def check(ports, lef_path):
    _, pins, _ = split_lef(lef_path)
    order = expected_order(ports, pins, lef_path)
    found = list(pins)
    for index, (want, have) in enumerate(zip(order, found)):
        if want != have:
            sys.exit(f"lef: FAIL, pin {index + 1} of {lef_path} is {have}, the team's pin order needs {want}")
    print(f"lef: {lef_path} holds {len(ports)} signal pins in the team's pin order, then {', '.join(order[len(ports):])}")


def read_order(order_path, rtl_ports):
    """Return the team's pin order, which must hold every port bit exactly once."""
    order = open(order_path).read().split()
    doubles = sorted({name for name in order if order.count(name) > 1})
    missing = [name for name in rtl_ports if name not in order]
    extra = [name for name in order if name not in rtl_ports]
    if doubles or missing or extra:
        sys.exit(f"lef: {order_path} does not hold each port bit once: twice {doubles}, missing {missing}, extra {extra}")
    return order


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: lef_pin_order.py RTL PIN_ORDER LEF [ORDERED_LEF]")
    rtl_path, order_path, lef_path = sys.argv[1:4]
    module, rtl_ports = port_bits(rtl_path)
    ports = read_order(order_path, rtl_ports)
    print(f"lef: {module} has {len(rtl_ports)} port bits in {rtl_path}, each once in {order_path}")

    # Check a LEF in place
    if len(sys.argv) == 4:
        check(ports, lef_path)
        return

    # Write the pin blocks in the team's order, supplies last, and check the result
    ordered_path = sys.argv[4]
    head, pins, tail = split_lef(lef_path)
    order = expected_order(ports, pins, lef_path)
    with open(ordered_path, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(pins[name])
        out.writelines(tail)
    print(f"lef: wrote {ordered_path}")
    check(ports, ordered_path)


if __name__ == "__main__":
    main()
