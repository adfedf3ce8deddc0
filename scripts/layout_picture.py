"""Renders a placed or routed DEF to a PNG with the kit's layer colours.

usage: $PYTHON_EXE scripts/layout_picture.py DEF OUT.png WIDTH_PX [LEF ...]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, out_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lefs = sys.argv[4:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_placement_blockages = True
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.load_layout(def_path, options, os.path.join(platform, "KLayout", "asap7.lyt"))
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
    view.save_image(out_path, width, height)
    if not os.path.exists(out_path) or os.path.getsize(out_path) == 0:
        sys.exit(f"no picture written to {out_path}")
    print(f"wrote {out_path} ({width} x {height})")


if __name__ == "__main__":
    main()
