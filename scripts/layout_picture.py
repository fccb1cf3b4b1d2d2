#!/usr/bin/env python3
"""Small PNG of a placed fpn_corrector layout, drawn from its DEF with KLayout."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--size", type=int, default=800, help="width of the picture in pixels")
    parser.add_argument("--wires", action="store_true",
                        help="draw the routed wires and cell frames only, not the cells' insides")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        sys.exit(f"missing LEF: {', '.join(missing)}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Cells are drawn from their LEF views, since no GDS is loaded.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    config.produce_obstructions = True
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    if args.wires:
        view.max_hier_levels = 1
    else:
        view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")

    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, int(args.size * box.height() / box.width()))
    view.save_image(args.png_file, args.size, height)
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
