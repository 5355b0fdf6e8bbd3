#!/usr/bin/env python3
"""Stream the routed partition to GDS with the kit's cell layouts.

The register file has no layout in the kit, so its cell stays empty and sign-off takes it as a black box.
"""
import os
import re
import sys

import klayout.db as db

BLACK_BOXES = re.compile(r"fakeregfile_.*")


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    lefs = os.environ["LEF_FILES"].split()
    cell_layouts = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor) for flavor in ("L", "R", "SL")]

    # The kit's technology file names its LEF relative to the DEF's folder, so the LEFs are given by full path.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # cells from the DEF keep only their names, and take the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_layouts:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)

    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and cell.name != top.name and not BLACK_BOXES.fullmatch(cell.name)]
    if empty:
        print("cells without a layout: %s" % " ".join(sorted(empty)[:20]))
        return 1
    merged.write(gds_file)
    print("wrote %s, %d cells" % (gds_file, merged.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
