import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} can't be read: {error}")
    return layout


def occurrences(layout, top):
    """How often each cell is placed under the top cell, arrays counted element by element."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and check its cells.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name of the one top cell")
    parser.add_argument("--cell", action="append", default=[], metavar="NAME=COUNT",
                        help="a cell that the top places COUNT times")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a block merged in, to match the top cell of its own GDS")
    arguments = parser.parse_args()

    layout = read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds}: {len(tops)} top cells ({', '.join(tops[:4])}), expected {arguments.top} alone")
    top = layout.top_cell()
    print(f"pass  {arguments.gds}: top cell {arguments.top}, {layout.cells()} cells, {layout.layers()} layers, "
          f"{own_shapes(layout, top)} shapes of its own")
    if layout.layers() == 0 or own_shapes(layout, top) == 0:
        fail(f"{arguments.gds}: no shapes in the top cell")

    placed = occurrences(layout, top)
    for item in arguments.cell:
        name, expected = item.split("=")
        if layout.cell(name) is None:
            fail(f"{arguments.gds}: no cell {name}")
        if placed.get(name, 0) != int(expected):
            fail(f"{arguments.gds}: cell {name} placed {placed.get(name, 0)} times, expected {expected}")
        shapes = own_shapes(layout, layout.cell(name))
        note = "" if shapes else " (no layout of its own, as in the kit)"
        print(f"pass  cell {name}: placed {expected} times, {shapes} shapes{note}")

    # A merged block must bring the whole layout of its own GDS: its shapes and its placements of every cell.
    for item in arguments.block:
        name, path = item.split("=")
        block = read(path)
        if [cell.name for cell in block.top_cells()] != [name]:
            fail(f"{path}: top cells {[cell.name for cell in block.top_cells()]}, expected {name} alone")
        merged = layout.cell(name)
        if merged is None:
            fail(f"{arguments.gds}: no cell {name}, so the block is not merged")
        expected = (own_shapes(block, block.top_cell()), occurrences(block, block.top_cell()))
        found = (own_shapes(layout, merged), occurrences(layout, merged))
        if found != expected:
            fail(f"{arguments.gds}: cell {name} has {found[0]} shapes and {sum(found[1].values())} cell placements, "
                 f"against {expected[0]} and {sum(expected[1].values())} in {path}")
        print(f"pass  cell {name}: merged, {found[0]} shapes and {sum(found[1].values()) - 1} cell placements, "
              f"as in {path}")


if __name__ == "__main__":
    main()
