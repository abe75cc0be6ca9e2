# Streams a routed DEF to GDS and merges the layouts of its cells and blocks into it.
# Run as: klayout -zz -r scripts/def2gds.py -rd tech=LYT -rd map=MAP -rd lefs="..." -rd def=DEF
#         -rd top=NAME -rd cells="GDS ..." -rd out=GDS
import re
import sys

import pya


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    # Pins go on the drawn and pin datatypes and their labels on the text datatype, as
    # the layer map gives them; the LEF files are named in full, since the technology
    # would look for them beside the DEF.
    config.map_file = map_file
    config.lef_files = lef_files.split()
    config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"def2gds: no cell {top_name} in {def_file}")
        return 1

    # The DEF reader leaves the cells as abstracts; their layouts come from the GDS files.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_files.split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        # The SRAM layouts hold a few empty corner and edge cells of their own.
        if cell.is_empty() and not cell.name.startswith("VIA_") and not re.fullmatch(allow_empty, cell.name):
            print(f"def2gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"def2gds: cell {cell.name} is not placed")
            errors += 1
    # No time stamp, so that the same layout always gives the same file
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(out_file, save)
    print(f"def2gds: wrote {out_file} with {merged.cells()} cells")
    return 1 if errors else 0


tech_file = globals().get("tech")
map_file = globals().get("map")
lef_files = globals().get("lefs", "")
def_file = globals().get("def")
top_name = globals().get("top")
cell_files = globals().get("cells", "")
out_file = globals().get("out")
allow_empty = globals().get("allow_empty", "RM_IHPSG13_1P_BITKIT_16x2_.*")
sys.exit(main())
