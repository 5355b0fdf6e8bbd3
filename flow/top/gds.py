#!/usr/bin/env python3
"""Stream the routed top to GDS with the kit's cell layouts and the partitions' own GDS.

The register files inside the partitions have no layout in the kit, so their cells stay empty and sign-off
takes them as black boxes.
"""
import os
import re
import sys

import klayout.db as db

BLACK_BOXES = re.compile(r"fakeregfile_.*")


def main():
    def_file, part_gds, gds_file = sys.argv[1:4]
    platform = os.environ["PLATFORM_DIR"]
    lefs = os.environ["LEF_FILES"].split() + [os.environ["PART_LEF"]]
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
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # The partition's vias are renamed, since the top's DEF makes vias of the same names.
    partition = db.Layout()
    partition.read(part_gds)
    for cell in partition.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = "cmb_part_" + cell.name
    renamed = os.path.join(os.path.dirname(gds_file), "cmb_part.renamed.gds")
    partition.write(renamed)
    layout.read(renamed)

    # cells still empty take the kit's layouts
    kit = db.Layout()
    for path in cell_layouts:
        kit.read(path)
    for cell in layout.each_cell():
        if cell.is_empty() and cell.cell_index() != top.cell_index() and kit.has_cell(cell.name):
            cell.copy_shapes(kit.cell(cell.name))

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
