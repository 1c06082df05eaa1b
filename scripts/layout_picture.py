# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DEF PNG [WIDTH_PX]")
    def_path = sys.argv[1]
    png_path = sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # Read the placement with the technology, cell and macro views
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    ]
    for path in lefs + [def_path]:
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} is missing")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)

    # Draw it with the kit's layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_path, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.max_hier()
    box = layout.top_cell().dbbox()
    view.zoom_box(box)
    height_px = int(width_px * box.height() / box.width())
    view.save_image(png_path, width_px, height_px)
    print(f"wrote {png_path} ({width_px} x {height_px})")


if __name__ == "__main__":
    main()
