#!/usr/bin/env python3
"""Write the flow's view of the installed IHP SG13G2 kit as Tcl.

    kit.py OUT.tcl MACRO ...

Paths, layers and tracks are read from $PDK_ROOT and the OpenROAD platform
under $FLOW_HOME, so nothing from the kit is kept in the repository. The output is rewritten only when its content changes.
"""
import hashlib
import os
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    # The SRAMs have no -40 C view; their fast corner is at -55 C.
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# TopMetal2 belongs to the chip.
CHIP_LAYERS = ["TopMetal2"]


def need(path):
    if not path.is_file():
        sys.exit(f"kit.py: {path} is missing from the kit")
    return path


def lef_layers(tech_lef):
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", tech_lef.read_text(), re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body).group(1)
        if kind != "ROUTING":
            continue
        fields = {}
        for key in ("DIRECTION",):
            found = re.search(rf"^\s*{key}\s+(\S+)\s*;", body, re.M)
            fields[key] = found.group(1) if found else None
        layers.append((name, fields))
    return layers


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(str(i) for i in items) + "]"


def main(out, macros):
    root = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    cells = root / "libs.ref/sg13g2_stdcell"
    srams = root / "libs.ref/sg13g2_sram"

    tech_lef = need(cells / "lef/sg13g2_tech.lef")
    cell_lef = need(cells / "lef/sg13g2_stdcell.lef")
    macro_lefs = [need(srams / f"lef/{m}.lef") for m in macros]
    macro_gds = [need(srams / f"gds/{m}.gds") for m in macros]
    # Standard-cell Liberty from the OpenROAD platform, the revision sign-off times with. The
    # PDK's newer revision has other pin capacitance ranges, and the flow read setup 0.33 ns
    # and hold 0.06 ns worse than sign-off on the same layout. The SRAM views are the PDK's.
    if "FLOW_HOME" not in os.environ:
        sys.exit("kit.py: FLOW_HOME is not set")
    platform_libs = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    libs = {}
    for corner, (cell_tag, sram_tag) in CORNERS.items():
        libs[corner] = [need(platform_libs / f"sg13g2_stdcell_{cell_tag}.lib")]
        libs[corner] += [need(srams / f"lib/{m}_{sram_tag}.lib") for m in macros]

    # Tracks as the kit sets them for its own flow: on Metal1 to Metal5, 0.48 across the
    # sites and 0.42 along the rows, whatever the layers' own pitch
    track_info = need(root / "libs.tech/librelane/sg13g2_stdcell/tracks.info")
    tracks = {}
    for layer, axis, offset, pitch in re.findall(r"^(\S+)\s+([XY])\s+(\S+)\s+(\S+)", track_info.read_text(), re.M):
        at = 0 if axis == "X" else 2
        tracks.setdefault(layer, [None] * 4)[at:at + 2] = [offset, pitch]

    # Layer RC fitted to extraction, as the kit gives it for its own flow
    flow_config = need(root / "libs.tech/librelane/config.tcl")
    layer_rc = {}
    for layer, kind, value in re.findall(r'^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)',
                                         flow_config.read_text(), re.M):
        layer_rc.setdefault(layer, {})[kind] = value

    site = re.search(r"^SITE\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", cell_lef.read_text(), re.S | re.M)
    grid = re.search(r"MANUFACTURINGGRID\s+(\S+)\s*;", tech_lef.read_text()).group(1)
    layers = lef_layers(tech_lef)
    names = [name for name, _ in layers]
    signal = [n for n in names if n != "Metal1" and n not in CHIP_LAYERS]

    lines = [
        f"# Kit set-up from {root}, written by flow/kit.py",
        f"set kit(root) {root}",
        f"set kit(tech_lef) {tech_lef}",
        f"set kit(cell_lef) {cell_lef}",
        f"set kit(macro_lefs) {tcl_list(macro_lefs)}",
        f"set kit(gds) {tcl_list([cells / 'gds/sg13g2_stdcell.gds'] + macro_gds)}",
        f"set kit(macros) [list {' '.join(macros)}]",
        f"set kit(corners) [list {' '.join(CORNERS)}]",
    ]
    for corner, files in libs.items():
        lines.append(f"set kit(libs,{corner}) {tcl_list(files)}")

    lines += [
        "",
        "# Rows and grid",
        f"set kit(site) {site.group(1)}",
        f"set kit(site_width) {site.group(2)}",
        f"set kit(row_height) {site.group(3)}",
        f"set kit(grid) {grid}",
        "",
        "# Layers",
        f"set kit(layers) [list {' '.join(names)}]",
    ]
    for name, fields in layers:
        lines.append(f"set kit(direction,{name}) {fields['DIRECTION'].lower()}")
    lines += [
        f"set kit(min_signal_layer) {signal[0]}",
        f"set kit(max_signal_layer) {signal[-1]}",
        "",
        "# Tracks: layer x_offset x_pitch y_offset y_pitch",
        "set kit(tracks) [list \\",
    ]
    for layer, (x_offset, x_pitch, y_offset, y_pitch) in tracks.items():
        if layer not in CHIP_LAYERS:
            lines.append(f"    [list {layer} {x_offset} {x_pitch} {y_offset} {y_pitch}] \\")
    lines += ["]", "", "# Wire RC per um: layer, resistance (kohm), capacitance (pF)", "set kit(layer_rc) [list \\"]
    for layer, rc in layer_rc.items():
        lines.append(f"    [list {layer} {rc['res']} {rc['cap']}] \\")
    lines += [
        "]",
        "",
        "# Cells",
        "set kit(tie_high) [list sg13g2_tiehi L_HI]",
        "set kit(tie_low) [list sg13g2_tielo L_LO]",
        "set kit(buffer) [list sg13g2_buf_1 A X]",
        "set kit(driver) sg13g2_buf_4",
        "set kit(dont_use) [list sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]",
        "set kit(scan_twin) [dict create \\",
        "    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \\",
        "    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \\",
        "    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \\",
        "    sg13g2_dfrbp_2 sg13g2_sdfrbp_2]",
        "set kit(fill) [list sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8]",
        "",
        "# Content of the files above",
    ]
    for path in [tech_lef, cell_lef, flow_config, track_info, *macro_lefs, *sorted({p for files in libs.values() for p in files})]:
        lines.append(f"# {hashlib.sha256(path.read_bytes()).hexdigest()[:16]} {path.name}")

    text = "\n".join(lines) + "\n"
    out = Path(out)
    if out.is_file() and out.read_text() == text:
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"kit.py: wrote {out}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
