# ============================================================================
# layout_image.py : PNG of a placed or routed DEF through KLayout
# ============================================================================
# Usage: $PYTHON_EXE layout_image.py DESIGN.def OUT.png LEF...

import sys

import klayout.db as db
import klayout.lay as lay


def main(def_path, png_path, lefs):
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(png_path, 1200, 600)
    print(f"layout_image: {png_path}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: layout_image.py DESIGN.def OUT.png LEF...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
