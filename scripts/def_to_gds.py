import sys
from pathlib import Path

import pya


# def_file, output, tech_file, lef_files and gds_files come from klayout's -rd options
def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = str(Path(tech_file).parent / config.map_file)
    config.lef_files = lef_files.split()
    config.read_lef_with_def = False

    # the DEF, with abstracts of every cell, then each cell's own layout in place of its abstract
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    drawn = set()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in gds_files.split():
        probe = pya.Layout()
        probe.read(path)
        drawn |= {cell.name for cell in probe.each_cell()}
        layout.read(path, merge)

    # every placed cell must have come with a layout of its own; vias are drawn from the DEF
    missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"def_to_gds: no layout for {len(missing)} cells, such as {missing[0]}")

    # cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(output)
    print(f"def_to_gds: {output} with {len(placed)} kinds of cells under {top.name}")


main()
