#!/usr/bin/env python3
"""Layout picture of a placed or routed block

layout_picture.py DEF PNG [LEF ...]: reads the DEF with the kit's
technology, cell and SRAM LEFs and writes a small PNG of the whole block.
"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_1P_512x*_c2_bm_bist.lef")))

    # read the DEF with the LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    options.lefdef_config = config
    print(f"picture: reading {def_path}")

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(png, 1200, 420)
    print(f"picture: wrote {png}")


if __name__ == "__main__":
    main()
