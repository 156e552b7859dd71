#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the platform's layer map, the standard cells' own layouts placed as instances."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the standard cells")
    parser.add_argument("--top", default="kgen", help="name of the top cell")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def reader_options(tech_file, lef_files):
    """The platform's LEF/DEF reader settings, with the LEFs given here in place of its relative paths."""
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options.dup()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options, technology.dbu


def layer_map_size(tech_file):
    root = ElementTree.parse(tech_file).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    return text.count(":")


def main():
    arguments = read_arguments()
    options, dbu = reader_options(arguments.tech, arguments.lef)
    if layer_map_size(arguments.tech) == 0:
        sys.exit(f"gds_merge: no LEF/DEF layer map in {arguments.tech}")

    layout = db.Layout()
    layout.dbu = dbu
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: read {arguments.def_file}: top {top.name}, {layout.cells()} cells")

    # Standard cells take their layout from the kit's GDS. The SRAMs, which no GDS has, keep the
    # LEF abstract and stay black boxes.
    library_cells = {}
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, (library, cell))

    replaced = 0
    unreplaced = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.upper().startswith("VIA"):
            continue
        found = library_cells.get(cell.name)
        if found is None:
            unreplaced.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(found[1])
        replaced += 1

    placed = {instance.cell.name for instance in top.each_inst()}
    macros = sorted(name for name in unreplaced if name.startswith("fakeram"))
    missing = sorted(name for name in unreplaced if name in placed and not name.startswith("fakeram"))
    print(f"gds_merge: {replaced} cells from the kit's GDS, black boxes: {', '.join(macros) or 'none'}")
    if missing:
        sys.exit(f"gds_merge: placed cells without a layout: {', '.join(missing[:20])}")

    top.name = arguments.top
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    layout.write(arguments.output, writer)
    print(f"gds_merge: wrote {arguments.output}")


if __name__ == "__main__":
    main()
