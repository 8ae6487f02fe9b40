"""Layout comparison of the ECO revision with its base"""

import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
DIODE = re.compile(r"^sg13g2_antenna")


def statements(path, section):
    """Yield each statement of one DEF section as a single string"""
    inside = False
    parts = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith(section + " "):
                    inside = True
                continue
            if text.startswith("END " + section):
                return
            parts.append(text)
            if text.endswith(";"):
                statement = " ".join(parts)
                parts = []
                if statement.startswith("- "):
                    yield statement
    raise SystemExit(f"compare: no complete {section} section in {path}")


def components(path):
    cells = {}
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], place.groups()[1:] if place else None)
    print(f"compare: {len(cells)} components in {path}")
    return cells


def nets(path, section):
    routes = {}
    for statement in statements(path, section):
        name = statement.split()[1]
        routing = statement.find("+ ROUTED")
        clock = "+ USE CLOCK" in statement
        routes[name] = (clock, statement[routing:] if routing >= 0 else "")
    print(f"compare: {len(routes)} nets in {path}")
    return routes


def pins(path):
    shapes = {}
    for statement in statements(path, "PINS"):
        name = statement.split()[1]
        shapes[name] = re.sub(r"^- \S+ \+ NET \S+", "", statement)
    return shapes


def kind(master):
    if FILL.match(master):
        return "fill"
    if DIODE.match(master):
        return "diode"
    return "logic"


def main():
    base_def, eco_def = sys.argv[1:3]
    base_cells = components(base_def)
    eco_cells = components(eco_def)
    counts = {}
    changed = []

    def count(change, name, master):
        key = (kind(master), change)
        counts[key] = counts.get(key, 0) + 1
        if kind(master) != "fill":
            changed.append(f"  {change:8s} {name} {master}")

    for name, (master, place) in eco_cells.items():
        if name not in base_cells:
            count("added", name, master)
        elif base_cells[name][0] != master:
            count("resized", name, f"{base_cells[name][0]} to {master}")
        elif base_cells[name][1] != place:
            count("moved", name, master)
    for name, (master, place) in base_cells.items():
        if name not in eco_cells:
            count("removed", name, master)
    print("compare: changed cells by kind")
    total = 0
    for group in ("logic", "diode", "fill"):
        row = [counts.get((group, change), 0) for change in ("added", "removed", "resized", "moved")]
        print("compare: %-6s added %5d  removed %5d  resized %5d  moved %5d" % (group, *row))
        if group != "fill":
            total += sum(row)
    print(f"compare: {total} standard cells changed, fill not counted")
    for line in changed[:200]:
        print(line)

    base_nets = nets(base_def, "NETS")
    eco_nets = nets(eco_def, "NETS")
    rerouted = [name for name, route in eco_nets.items() if base_nets.get(name) != route]
    clocks = [name for name in rerouted if eco_nets[name][0]]
    clock_total = sum(1 for route in base_nets.values() if route[0])
    print(f"compare: {len(rerouted)} signal and clock nets new or with new wires")
    print(f"compare: {len(clocks)} of {clock_total} clock nets with new wires")
    for name in clocks:
        print(f"  clock net {name}")

    base_pins = pins(base_def)
    eco_pins = pins(eco_def)
    moved = [name for name in eco_pins if base_pins.get(name) != eco_pins[name]]
    print(f"compare: {len(moved)} pins moved: {' '.join(moved)}")


if __name__ == "__main__":
    main()
