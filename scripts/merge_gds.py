#!/usr/bin/env python3
# GDS of the routed block

import argparse
import shutil
import sys
from pathlib import Path

import klayout.db as db

# GDS layer and datatype of each routing and cut layer of sky130
ROUTING_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUT_LAYERS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
DRAWING = 20
PIN = 16
LABEL = 5
CUT = 44
BOUNDARY = (235, 4)


def write_layer_map(path):
    lines = []
    for name, number in ROUTING_LAYERS.items():
        lines.append(f"{name} NET,SPNET,VIA,FILL {number} {DRAWING}")
        lines.append(f"{name} PIN,LEFPIN {number} {PIN}")
        lines.append(f"NAME {name}/PIN {number} {LABEL}")
    for name, number in CUT_LAYERS.items():
        lines.append(f"{name} VIA,NET,SPNET {number} {CUT}")
    lines.append(f"DIEAREA ALL {BOUNDARY[0]} {BOUNDARY[1]}")
    path.write_text("\n".join(lines) + "\n")


def copy_pins_to_drawing(layout, cell):
    """Copy the pin shapes of a cell onto drawing metal, so that wires that end on a pin touch metal."""
    copied = 0
    for number in ROUTING_LAYERS.values():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        shapes = cell.shapes(pin_layer)
        copied += shapes.size()
        cell.shapes(drawing_layer).insert(shapes)
    return copied


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="cell and macro LEF files")
    parser.add_argument("--gds", action="append", default=[], type=Path, help="standard cell GDS")
    parser.add_argument("--macro-gds", action="append", default=[], type=Path, help="macro GDS, copied and graded")
    parser.add_argument("--work", required=True, type=Path, help="folder for run-time copies")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    for path in [arguments.def_file, arguments.tech_lef, *arguments.lef, *arguments.gds, *arguments.macro_gds]:
        if not path.is_file():
            print(f"merge_gds: error: {path} not found", file=sys.stderr)
            return 1

    # Copy each macro GDS and put its pins on drawing metal
    macro_copies = []
    for source in arguments.macro_gds:
        target = arguments.work / source.name
        shutil.copyfile(source, target)
        macro = db.Layout()
        macro.read(str(target))
        copied = sum(copy_pins_to_drawing(macro, cell) for cell in macro.each_cell())
        macro.write(str(target))
        macro_copies.append(target)
        print(f"merge_gds: {target.name}: {copied} pin shapes copied from datatype {PIN} to {DRAWING}")

    # Read the DEF with empty cells in place of the LEF views
    map_file = arguments.work / "layers.map"
    write_layer_map(map_file)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(map_file.resolve())
    config.lef_files = [str(path.resolve()) for path in [arguments.tech_lef, *arguments.lef]]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.create_other_layers = False
    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.top_cell()
    print(f"merge_gds: {arguments.def_file.name}: top cell {top.name}, {top.child_instances()} instances")

    # Fill the empty cells from the cell layouts
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for path in [*arguments.gds, *macro_copies]:
        layout.read(str(path))
        print(f"merge_gds: read {path.name}")
    copied = copy_pins_to_drawing(layout, top)
    print(f"merge_gds: {top.name}: {copied} pin shapes copied from datatype {PIN} to {DRAWING}")

    # Drop library cells that the block does not use
    removed = 0
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
            removed += 1
    empty = sorted(name for name in placed if layout.cell(name).is_empty() and layout.cell(name).child_instances() == 0)
    if empty:
        print(f"merge_gds: error: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}", file=sys.stderr)
        return 1
    print(f"merge_gds: {removed} unused library cells left out, {len(placed)} cells placed")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out))
    print(f"merge_gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
