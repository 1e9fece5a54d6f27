import os
import re
import sys

import klayout.db as db

design = "tbd_integrator"
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The SRAM's GDS holds a few bit-cell placeholders that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def main(def_file, gds_file):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    memories = os.path.join(kit, "libs.ref", "sg13g2_sram")

    # LEF paths are absolute, because KLayout counts relative ones from the DEF's folder
    # and would drop every via without an error.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [
        os.path.join(cells, "lef", "sg13g2_tech.lef"),
        os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
        os.path.join(memories, "lef", sram + ".lef"),
    ]

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"{def_file} has no cell {design}")

    # cell views from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for stream in [os.path.join(cells, "gds", "sg13g2_stdcell.gds"),
                   os.path.join(memories, "gds", sram + ".gds")]:
        layout.read(stream)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(design).copy_tree(top)

    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and not allowed_empty.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed in {design}")
            errors += 1
    if errors:
        sys.exit(f"{errors} faults in the stream, {gds_file} not written")

    output.write(gds_file)
    print(f"wrote {gds_file} with {output.cells()} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
