"""Picture of the final layout with the SRAMs, the keep-out and the pin bands marked.

Usage: $PYTHON_EXE scripts/layout_picture.py DEF GDS LEF_DIR OUT.png [START_DEF]

With START_DEF, the cells that an ECO added to that layout are marked too.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 600
HEIGHT = 1100

# Signal layers under the marks, and the power straps on M6 and M7 darker
WIRES = {30: 0x6a6a6a, 40: 0x5e5e5e, 50: 0x525252, 60: 0x2a2a2a, 70: 0x2a2a2a}

SRAM_LAYER = (1000, 0)
KEEPOUT_LAYER = (1001, 0)
PIN_LAYER = (1002, 0)
ECO_LAYER = (1003, 0)


def fail(message):
    print(f"layout_picture: {message}")
    sys.exit(1)


def macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        try:
            text = open(f"{lef_dir}/{name}.lef").read()
        except OSError:
            fail(f"no LEF for {name} in {lef_dir}")
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not match:
            fail(f"no SIZE in the LEF of {name}")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {path}")
    dbu = int(units.group(1))

    srams = re.findall(r"-\s+(\S+)\s+(fakeram_\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    blockages = re.findall(r"-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)

    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins_section:
        fail(f"no PINS section in {path}")
    pins = []
    for block in pins_section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        rect = re.search(r"LAYER \S+ \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not rect or not place:
            fail(f"pin {name} has no placed shape")
        x, y = int(place.group(1)), int(place.group(2))
        pins.append((name, x, y))
    if not srams:
        fail("no SRAM macro in the DEF")
    if len(blockages) != 1:
        fail(f"{len(blockages)} placement blockages in the DEF, expected the keep-out alone")
    return dbu, srams, blockages[0], pins


def placed_cells(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    cells = {}
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            section.group(2), re.M):
        cells[name] = (master, int(x), int(y))
    if len(cells) != int(section.group(1)):
        fail(f"read {len(cells)} placed cells of {section.group(1)} in {path}")
    return cells


# Fill, decap and tap cells are laid anew around every change, under new names, and are
# not the ECO's logic.
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: layout_picture.py DEF GDS LEF_DIR OUT.png [START_DEF]")
    def_path, gds_path, lef_dir, out_path = sys.argv[1:5]
    dbu, srams, keepout, pins = read_def(def_path)
    added = []
    if len(sys.argv) == 6:
        start = placed_cells(sys.argv[5])
        added = [(x, y) for name, (master, x, y) in placed_cells(def_path).items()
                 if name not in start and not master.startswith(PHYSICAL_ONLY)]
        if not added:
            fail(f"no cell of {def_path} is new against {sys.argv[5]}")
    sizes = macro_sizes(lef_dir, {master for _, master, *_ in srams})

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = layout.dbu * dbu  # DEF units per GDS unit

    def box(x1, y1, x2, y2):
        return db.Box(int(x1 / scale), int(y1 / scale), int(x2 / scale), int(y2 / scale))

    sram_layer = layout.layer(*SRAM_LAYER)
    for _, master, x, y, _ in srams:
        width, height = sizes[master]
        x, y = int(x), int(y)
        top.shapes(sram_layer).insert(box(x, y, x + width * dbu, y + height * dbu))

    top.shapes(layout.layer(*KEEPOUT_LAYER)).insert(box(*map(int, keepout)))

    # Pins are 32 nm wide, so each is drawn as a 1.5 um square at its place.
    pin_layer = layout.layer(*PIN_LAYER)
    half = int(0.75 * dbu)
    for _, x, y in pins:
        top.shapes(pin_layer).insert(box(x - half, y - half, x + half, y + half))

    # ECO cells are drawn as 1 um squares, since a cell is a fraction of a pixel.
    eco_layer = layout.layer(*ECO_LAYER)
    half = int(0.5 * dbu)
    for x, y in added:
        top.shapes(eco_layer).insert(box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    def add(layer, datatype, color, dither, frame=None):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = color
        props.frame_color = frame if frame is not None else color
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    for layer, color in WIRES.items():
        add(layer, 0, color, 0)
    add(*SRAM_LAYER, 0x2f6fd0, 0)
    add(*KEEPOUT_LAYER, 0xd03030, 5, 0xff4040)
    add(*PIN_LAYER, 0xf0c020, 0)
    add(*ECO_LAYER, 0x30e060, 0)

    view.max_hier()
    view.zoom_fit()
    view.save_image(out_path, WIDTH, HEIGHT)
    marked = f", {len(added)} ECO cells" if added else ""
    print(f"layout_picture: {len(srams)} SRAMs, {len(pins)} pins{marked}, written {out_path}")


if __name__ == "__main__":
    main()
