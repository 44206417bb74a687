#!/usr/bin/env python3
"""Pictures of a placed DEF: the layout, and the cell density in 20 um bins.

    images.py KIT.tcl DESIGN.def LAYOUT.png DENSITY.png

Runs under the Python that has the klayout module ($PYTHON_EXE).
"""
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

BIN_UM = 20.0
SCALE = 4


def kit_lefs(kit_tcl):
    text = open(kit_tcl).read()
    single = [re.search(rf"set kit\({key}\) (\S+)", text).group(1) for key in ("tech_lef", "cell_lef")]
    macros = re.search(r"set kit\(macro_lefs\) \[list(.*?)\]", text, re.S).group(1)
    return single + macros.replace("\\", " ").split()


def read_def(kit_tcl, def_file):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = kit_lefs(kit_tcl)
    options.lefdef_config.produce_cell_outlines = True
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def save_layout(layout, png):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.zoom_fit()
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.save_image(png, 1800, 1100)


def ramp(value):
    # white (empty) through blue and green to red (full)
    stops = [(0.0, (255, 255, 255)), (0.3, (60, 90, 220)), (0.6, (60, 200, 80)), (0.85, (250, 200, 40)), (1.0, (220, 30, 30))]
    value = max(0.0, min(1.0, value))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(c for pixel in line for c in pixel) for line in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(), re.S | re.M):
            sizes[name] = db.DBox(0, 0, float(width), float(height))
    return sizes


def save_density(layout, sizes, png):
    top = layout.top_cell()
    box = top.dbbox()
    columns = int(box.width() / BIN_UM) + 1
    rows = int(box.height() / BIN_UM) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macro = [[False] * columns for _ in range(rows)]

    for inst in top.each_inst():
        cell = inst.cell
        if not cell.name.startswith(("sg13g2_", "RM_")) or cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        shape = inst.dcplx_trans * sizes[cell.name]
        is_macro = cell.name.startswith("RM_")
        for row in range(int((shape.bottom - box.bottom) / BIN_UM), int((shape.top - box.bottom) / BIN_UM) + 1):
            for column in range(int((shape.left - box.left) / BIN_UM), int((shape.right - box.left) / BIN_UM) + 1):
                left = box.left + column * BIN_UM
                bottom = box.bottom + row * BIN_UM
                overlap = shape & db.DBox(left, bottom, left + BIN_UM, bottom + BIN_UM)
                if overlap.empty():
                    continue
                if is_macro:
                    macro[row][column] = True
                else:
                    area[row][column] += overlap.area()

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            colour = (150, 150, 150) if macro[row][column] else ramp(area[row][column] / (BIN_UM * BIN_UM))
            line += [colour] * SCALE
        pixels += [line] * SCALE
    write_png(png, pixels)
    full = [area[r][c] / (BIN_UM * BIN_UM) for r in range(rows) for c in range(columns) if not macro[r][c]]
    print(f"images: density in {BIN_UM:g} um bins outside macros: peak {max(full):.2f}, "
          f"bins over 0.8: {sum(d > 0.8 for d in full)} of {len(full)}")


def main(kit_tcl, def_file, layout_png, density_png):
    layout = read_def(kit_tcl, def_file)
    save_density(layout, lef_sizes(kit_lefs(kit_tcl)), density_png)
    save_layout(layout, layout_png)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
