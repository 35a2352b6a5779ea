import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, each over the ones before it: title, GDS layer and datatype, frame and fill colour, and stipple
# (KLayout's dither index). Diffusion shows where cells are, since fill cells are hidden. M8 and M9 carry only the
# power mesh, which would hide everything below, so they are left out.
LAYERS = [
    ("active", 11, 0, 0x56604f, 0x56604f, 0),
    ("M2", 20, 0, 0x1d2b45, 0x1d2b45, 0),
    ("M3", 30, 0, 0x2b2545, 0x2b2545, 0),
    ("M4", 40, 0, 0x3f9a55, 0x3f9a55, 0),
    ("M5", 50, 0, 0x8a6230, 0x8a6230, 0),
    ("M6", 60, 0, 0x2e6f86, 0x2e6f86, 0),
    ("M7", 70, 0, 0x9a4a9a, 0x9a4a9a, 0),
    ("SRAM outlines", 1000, 0, 0xffe14d, 0x000000, 0),
    ("die and partition outlines", 235, 0, 0xffffff, None, None),
]
OUTLINE_LAYER = (1000, 0)


def macro_sizes(paths):
    """Sizes of the block macros in microns, from their LEF."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.MULTILINE):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not size:
                raise ValueError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise ValueError("no block macro in " + " ".join(paths))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="PNG picture of a routed GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of macros whose GDS cells are empty")
    parser.add_argument("--output", required=True)
    parser.add_argument("--height", type=int, default=1560)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if top is None:
        raise ValueError(f"{arguments.gds}: no top cell")

    # SRAM OUTLINES
    # The kit's SRAM and register-file cells are empty in the GDS, so each gets its LEF outline on a layer of its own.
    outline = layout.layer(*OUTLINE_LAYER)
    drawn = 0
    for name, (width, height) in macro_sizes(arguments.lef).items():
        cell = layout.cell(name)
        if cell is None:
            continue
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))
        drawn += 1
    if not drawn:
        raise ValueError(f"{arguments.gds}: none of the macros in the LEF")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for title, number, datatype, frame, fill, stipple in LAYERS:
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = title
        properties.frame_color = frame
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = stipple
        properties.width = 2 if number in (235, OUTLINE_LAYER[0]) else 1
        view.insert_layer(view.end_layers(), properties)
    # Fill and decap cells cover every free site, so they are hidden.
    for cell in layout.each_cell():
        if re.match(r"(FILLER|DECAP)", cell.name):
            view.hide_cell(cell.cell_index(), index)
    view.max_hier()

    box = top.dbbox().enlarged(2.0, 2.0)
    width = round(arguments.height * box.width() / box.height())
    view.save_image_with_options(arguments.output, width, arguments.height, 0, 4, 0, box, False)
    print(f"picture: {top.name}, {width} x {arguments.height} px, {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit(f"picture: {error}")
