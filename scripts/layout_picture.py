# Layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    definition, picture = sys.argv[1], sys.argv[2]
    extra_lefs = [os.path.abspath(path) for path in sys.argv[3:]]
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

    # Read the kit's views with the DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    for size in ("256x16", "256x32", "256x64"):
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"))
    config.lef_files = lefs + extra_lefs
    config.read_lef_with_def = False
    print(f"picture: reading {definition}")

    # Draw outlines and pins only, which keeps the picture readable at this size
    view = lay.LayoutView()
    view.load_layout(definition, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(picture, 800, 400)
    print(f"picture: wrote {picture}")

main()
