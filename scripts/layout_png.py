"""Picture of a routed level for the run records: the GDS drawn by KLayout.

Usage: layout_png.py GDS LYP PNG WIDTH_PX
The kit's layer properties give the colours. Only the routing layers M4 to
M7 (GDS layers 40 to 70, datatype 0) are drawn, solid, so that the wiring
above the cells shows; the picture keeps the die's aspect ratio.
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gds, lyp, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.load_layer_props(lyp)
    shown = {40, 50, 60, 70}
    it = view.begin_layers()
    while not it.at_end():
        props = it.current().dup()
        visible = props.source_layer in shown and props.source_datatype == 0
        props.visible = visible
        if visible:
            props.dither_pattern = 0
        view.set_layer_properties(it, props)
        it.next()
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(0).cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height} px of {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
