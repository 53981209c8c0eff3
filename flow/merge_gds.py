import argparse
import os
import sys

import klayout.db as db

# the kit streams pins on datatype 251 and metal on datatype 0
PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block-gds", nargs="*", default=[])
    parser.add_argument("--black-boxes", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # layer map from the kit's technology file; the LEF paths are made absolute, since the technology
    # file counts them from the DEF's folder and a DEF read from elsewhere would lose its vias
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.layout, options)
    top = layout.cell(arguments.top)

    # the cells as the DEF reader drew them from their LEF give way to the kit's own layouts;
    # the vias that it made from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # a hardened block brings its own layout, whose children are the kit's cells, taken by name, and the
    # block's vias and black boxes, copied where the level has none of that name
    for path in arguments.block_gds:
        block_layout = db.Layout()
        block_layout.read(path)
        for block_cell in block_layout.top_cells():
            target = layout.cell(block_cell.name)
            if target is None:
                continue
            target.clear()
            for index in block_layout.layer_indexes():
                if not block_cell.shapes(index).is_empty():
                    target.shapes(layout.layer(block_layout.get_info(index))).insert(block_cell.shapes(index))
            for instance in block_cell.each_inst():
                child = layout.cell(instance.cell.name)
                if child is None:
                    child = layout.create_cell(instance.cell.name)
                    child.copy_tree(instance.cell)
                array = instance.cell_inst.dup()
                array.cell_index = child.cell_index()
                target.insert(array)

    # the design alone, without the kit's cells that it does not place
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # the SRAMs have no layout in the kit and stay black boxes; any other empty cell is a fault
    missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in arguments.black_boxes]
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
        sys.exit(1)

    # the DEF's pins lie on the pin datatype alone; a copy on the drawing datatype lets the wires of the
    # level above, which end on the abstract's pin shapes, join them in metal
    for index in list(merged.layer_indexes()):
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE or merged_top.shapes(index).is_empty():
            continue
        drawing = merged.layer(info.layer, DRAWING_DATATYPE)
        merged_top.shapes(drawing).insert(merged_top.shapes(index))
        print(f"pins on {info.layer}/{PIN_DATATYPE}: {merged_top.shapes(index).size()} copied to {info.layer}/{DRAWING_DATATYPE}")

    merged.write(arguments.output)
    print(f"wrote {arguments.output}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
