#!/usr/bin/env python3
"""Picture of a routed DEF with the spare clusters, and optionally some nets, drawn over it.

    highlight_image.py KIT.tcl DESIGN.def OUT.png [NETS_FILE]

NETS_FILE names nets one a line; their wires are drawn thick in a colour of their own. Runs under
the Python that has the klayout module ($PYTHON_EXE).
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

from images import kit_lefs, lef_sizes, read_def

SPARE_LAYER = (1000, 0)
NET_LAYER = (1001, 0)
# Clusters are 29 um wide, a few pixels at the picture's scale, so each is drawn with a margin
SPARE_MARGIN_UM = 12.0
NET_WIDTH_UM = 6.0


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("highlight_image: the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                      section.group(1), re.M)


def net_segments(text, names, dbu):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("highlight_image: the DEF has no NETS section")
    segments = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or head.group(1) not in names:
            continue
        found = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route)
            x = y = None
            path = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                path.append((x / dbu, y / dbu))
            found += list(zip(path, path[1:]))
        segments[head.group(1)] = found
    return segments


def main(kit_tcl, def_file, png, nets_file=None):
    text = open(def_file).read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    layout = read_def(kit_tcl, def_file)
    top = layout.top_cell()
    sizes = lef_sizes(kit_lefs(kit_tcl))

    # Spare clusters, as the box around the cells of each
    clusters = {}
    for name, master, x, y, orient in components(text):
        match = re.match(r"spare_(\d+)_", name)
        if match:
            size = sizes[master]
            box = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + size.width(), int(y) / dbu + size.height())
            clusters[match.group(1)] = clusters.get(match.group(1), db.DBox()) + box
    if not clusters:
        sys.exit(f"highlight_image: {def_file} holds no spare cluster")
    spare_layer = layout.layer(*SPARE_LAYER)
    for box in clusters.values():
        top.shapes(spare_layer).insert(box.enlarged(SPARE_MARGIN_UM, SPARE_MARGIN_UM))

    names = set()
    if nets_file:
        names = {line.split()[0] for line in open(nets_file) if line.strip() and not line.startswith("#")}
        segments = net_segments(text, names, dbu)
        missing = names - set(segments)
        if missing:
            sys.exit(f"highlight_image: nets not in the DEF: {', '.join(sorted(missing))}")
        net_layer = layout.layer(*NET_LAYER)
        for wires in segments.values():
            for (x0, y0), (x1, y1) in wires:
                top.shapes(net_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], NET_WIDTH_UM))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.zoom_fit()
    view.add_missing_layers()
    colours = {SPARE_LAYER: 0xE02020, NET_LAYER: 0x1060FF}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        key = (node.source_layer, node.source_datatype)
        if key in colours:
            node.fill_color = node.frame_color = colours[key]
            node.dither_pattern = 0
            view.set_layer_properties(layers, node)
        layers.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.save_image(png, 1800, 1100)
    print(f"highlight_image: {len(clusters)} spare clusters and {len(names)} nets drawn in {png}")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(*sys.argv[1:])
