#!/usr/bin/env python3
"""Compares two GDS files of one top layer by layer.

    gds_layers.py START.gds ECO.gds TOP_CELL

The top cell's own shapes (its routing) are compared by XOR on each layer,
and its placed cells by name and placement. A cell placed in one file and
not the other changes every layer that the cell draws on, so those layers
are listed as changed through cells. The last line is LAYERS CHANGED
followed by the changed layers, or LAYERS UNCHANGED.
"""
import sys

import klayout.db as db


def placements(cell):
    found = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.dcplx_trans))
        found[key] = found.get(key, 0) + 1
    return found


def drawn_layers(layout, cell):
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_path, eco_path, top = sys.argv[1:]
    layouts = []
    for path in (start_path, eco_path):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(top) is None:
            sys.exit(f"{path}: no cell {top}")
        layouts.append(layout)

    # PLACED CELLS
    start_cells = placements(layouts[0].cell(top))
    eco_cells = placements(layouts[1].cell(top))
    removed = {key: count for key, count in start_cells.items() if eco_cells.get(key, 0) < count}
    added = {key: count for key, count in eco_cells.items() if start_cells.get(key, 0) < count}
    through_cells = set()
    for layout, keys in ((layouts[0], removed), (layouts[1], added)):
        for name, _ in keys:
            through_cells |= drawn_layers(layout, layout.cell(name))
    print(f"placed cells and vias: {sum(start_cells.values())} in the start, {sum(eco_cells.values())} in the ECO; "
          f"{len(removed)} placements only in the start, {len(added)} only in the ECO")

    # TOP-LEVEL SHAPES
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    dbu = layouts[0].dbu
    changed = []
    print(f"{'layer':>9} {'start um2':>14} {'eco um2':>14} {'differs um2':>12} {'polygons':>9} {'by cells':>8}")
    for layer, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.cell(top).shapes(index)))
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        by_cells = (layer, datatype) in through_cells
        print(f"{layer:>6}/{datatype:<2} {regions[0].area() * dbu * dbu:14.3f} {regions[1].area() * dbu * dbu:14.3f} "
              f"{difference.area() * dbu * dbu:12.4f} {polygons:9d} {'yes' if by_cells else 'no':>8}")
        if polygons or by_cells:
            changed.append(f"{layer}/{datatype}")
    if changed:
        print("LAYERS CHANGED " + " ".join(changed))
    else:
        print("LAYERS UNCHANGED")


if __name__ == "__main__":
    main()
