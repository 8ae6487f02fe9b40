"""Render a GDS to a PNG picture of the whole layout.

Usage: python layout_picture.py LAYOUT.gds OUT.png [WIDTH]

Reads the GDS with KLayout's Python module, shows every layer with the
kit's layer properties where they are given in KLAYOUT_LYP, and saves one
picture of the full extent. Written for the project's run records.
"""
import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py LAYOUT.gds OUT.png [WIDTH]")
    gds, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
    view = lay.LayoutView()
    view.load_layout(gds, True)
    lyp = os.environ.get("KLAYOUT_LYP")
    if lyp:
        view.load_layer_props(lyp)
    view.max_hier()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(out, width, height)
    print(f"layout_picture: wrote {out} ({width}x{height})")


if __name__ == "__main__":
    main()
