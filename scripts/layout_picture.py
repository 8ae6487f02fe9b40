"""Layout picture"""

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

MACRO_PREFIX = "RM_IHPSG13_"
CELL_PREFIX = "sg13g2_"
FILLER_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
BOUNDARY = "prBoundary.boundary"

# Drawn layers, bottom first: number, fill, frame, dither pattern, frame width
FILLER = ((1000, 1), "#dde6ec", "#dde6ec", 0, 0)
LOGIC = ((1000, 2), "#3d6e8f", "#3d6e8f", 0, 0)
MACROS = ((1000, 3), "#f2cf6b", "#6b4c00", 0, 2)
DIE = ((1000, 4), "#000000", "#000000", 1, 2)
LABELS = ((1000, 5), "#000000", "#000000", 0, 2)


def fail(message):
    sys.exit(f"layout_picture: {message}")


def kit_layer(path, name):
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        if entry.findtext("name") == name and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            return int(layer), int(datatype)
    fail(f"{path} has no layer {name}")


def show(view, style):
    (layer, datatype), fill, frame, pattern, width = style
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


def main():
    if len(sys.argv) < 3:
        fail("usage: layout_picture.py LAYOUT.gds OUT.png [WIDTH]")
    gds, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    lyp = os.environ.get("KLAYOUT_LYP") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp")
    for path in (gds, lyp):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    boundary_number = kit_layer(lyp, BOUNDARY)

    # Read the GDS
    print(f"layout_picture: reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None:
        fail(f"{gds} has no single top cell")
    boundary = layout.layer(*boundary_number)
    macro_layer = layout.layer(*MACROS[0])
    logic_layer = layout.layer(*LOGIC[0])
    filler_layer = layout.layer(*FILLER[0])

    # Reduce each macro to its outline
    macro_cells = {instance.cell_index for instance in top.each_inst()
                   if instance.cell.name.startswith(MACRO_PREFIX)}
    for index in macro_cells:
        cell = layout.cell(index)
        box = cell.bbox(boundary)
        cell.prune_subcells()
        cell.clear_shapes()
        cell.shapes(macro_layer).insert(box)

    # Reduce each standard cell to its outline
    for cell in layout.each_cell():
        name = cell.name
        if cell.cell_index() in macro_cells or not name.startswith(CELL_PREFIX):
            continue
        box = cell.bbox(boundary)
        cell.clear_shapes()
        layer = filler_layer if name.startswith(FILLER_PREFIXES) else logic_layer
        cell.shapes(layer).insert(box)
    # Drop the wires and the supply grid
    # Only the outlines are drawn, so the Metal5 and TopMetal1 straps no
    # longer hide the cells and macros below them.
    die = top.dbbox()
    top.clear_shapes()

    # Count the cells and name the macros
    cells = {"macro": 0, "logic": 0, "filler": 0}
    labels = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(MACRO_PREFIX):
            kind = "macro"
            path = str(instance.property(1) or name)
            labels.append((path.replace(".u_macro", "").split(".")[-1], instance.bbox()))
        elif name.startswith(FILLER_PREFIXES):
            kind = "filler"
        elif name.startswith(CELL_PREFIX):
            kind = "logic"
        else:
            continue
        cells[kind] += 1
    if not labels:
        fail(f"{gds} has no {MACRO_PREFIX} instance")
    print(f"layout_picture: {cells['macro']} macros, {cells['logic']} logic cells, "
          f"{cells['filler']} filler cells")

    # Write the names in one size that fits every macro
    size = int(min(box.height() for _, box in labels) * 0.3)
    label_layer = layout.layer(*LABELS[0])
    for text, box in labels:
        label = db.Text(text, db.Trans(box.center()))
        label.size = size
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(label)

    # Mark the die
    top.shapes(layout.layer(*DIE[0])).insert(die.to_itype(layout.dbu))

    # Set up the view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", LABELS[1])
    view.show_layout(layout, False)
    view.clear_layers()
    for style in (FILLER, LOGIC, MACROS, DIE, LABELS):
        show(view, style)
    view.max_hier()

    # Save the whole die
    height = max(1, int(width * die.height() / die.width()))
    view.zoom_box(die.enlarged(die.width() * 0.002, die.width() * 0.002))
    print(f"layout_picture: drawing {width} x {height} pixels")
    view.save_image_with_options(out, width, height, 0, 2, 0, db.DBox(), False)
    if not os.path.isfile(out):
        fail(f"no picture written to {out}")
    print(f"layout_picture: wrote {out}")


if __name__ == "__main__":
    main()
