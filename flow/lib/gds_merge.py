"""GDS of a routed block from its DEF, with the kit's cell layouts placed as instances."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(technology_file):
    """The LEF/DEF layer map of the platform's KLayout technology, as KLayout reads it."""
    tree = ElementTree.parse(technology_file)
    text = tree.getroot().findtext("reader-options/lefdef/layer-map")
    if not text:
        raise SystemExit(f"{technology_file}: no LEF/DEF layer map")
    return db.LayerMap.from_string(text.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are given in full, because the technology's own count from the DEF's folder.
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = lefdef_layer_map(args.tech)
    config.create_other_layers = False
    config.dbu = 0.00025
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cells
    config.macro_resolution_mode = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.produce_via_geometry = True
    config.produce_special_routing = True
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file}: no cell {args.top}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    # A placed cell without a layout would leave a hole in the GDS.
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()
    )
    if empty:
        raise SystemExit(f"cells without a layout: {', '.join(empty)}")

    layout.write(args.out)
    print(f"{args.out}: {top.name}, {sum(1 for _ in top.each_inst())} instances of {len(list(top.each_child_cell()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
