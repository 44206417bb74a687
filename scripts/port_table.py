#!/usr/bin/env python3
"""Write doc/port_table.rst: memories and clock gates of the sky130 and IHP netlists.

    port_table.py --sky130 build/sky130/synth.v --ihp build/ofdmrx/synth.v --out doc/port_table.rst
"""
import argparse
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import LibertyError, cells, library_cell_names  # noqa: E402

KITS = ("sky130", "ihp")
TITLE = {"sky130": "sky130 (old)", "ihp": "IHP SG13G2 (new)"}
COPY = re.compile(r"^(.*)_copy_\d+$")
SPARE = re.compile(r"^spare_\d+_")


class TableError(Exception):
    pass


def kit_paths(kit):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise TableError("PDK_ROOT is not set")
    if kit == "ihp":
        ref = Path(root) / "ihp-sg13g2" / "libs.ref"
        return {
            "cells": ref / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
            "macro_lib": lambda name: ref / "sg13g2_sram" / "lib" / f"{name}_slow_1p08V_125C.lib",
            "macro_lef": lambda name: ref / "sg13g2_sram" / "lef" / f"{name}.lef",
        }
    ref = Path(root) / "sky130A" / "libs.ref"
    return {
        "cells": ref / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib",
        "macro_lib": lambda name: ref / "sky130_sram_macros" / "lib" / f"{name}_TT_1p8V_25C.lib",
        "macro_lef": lambda name: ref / "sky130_sram_macros" / "lef" / f"{name}.lef",
    }


# Netlist

def instances(netlist):
    text = Path(netlist).read_text()
    found = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [(cell, name.lstrip("\\")) for cell, name in found if cell not in keywords]


# RTL hierarchy, to name the module that holds each instance

def skip_balanced(text, at):
    depth = 0
    while at < len(text):
        if text[at] == "(":
            depth += 1
        elif text[at] == ")":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    return at


def rtl_hierarchy(files):
    bodies = {}
    for name in files:
        if not Path(name).is_file():
            raise TableError(f"RTL file {name} is missing")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(name).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)

    children = {}
    for module, body in bodies.items():
        children[module] = {}
        for match in re.finditer(r"\b(\w+)\s*(?=#\s*\(|\w+\s*\()", body):
            kind = match.group(1)
            if kind not in bodies and not kind.startswith(("sg13g2_", "sky130_", "RM_")):
                continue
            at = match.end()
            if body[at] == "#":
                at = skip_balanced(body, body.index("(", at))
            instance = re.match(r"\s*(\w+)\s*\(", body[at:])
            if instance:
                children[module][instance.group(1)] = kind
    return children


def owner(path, top, children, wrappers):
    module, chain = top, [top]
    for element in path.split(".")[:-1]:
        name = re.sub(r"\[.*?\]$", "", element)
        if name in children.get(module, {}):
            module = children[module][name]
            chain.append(module)
    while len(chain) > 1 and chain[-1] in wrappers:
        chain.pop()
    return chain[-1]


# Kit data

def memory_data(kit, name):
    paths = kit_paths(kit)
    lib, lef = paths["macro_lib"](name), paths["macro_lef"](name)
    if not lib.is_file() or not lef.is_file():
        raise TableError(f"{kit}: {name} is not a known macro (no {lib.name} or {lef.name} in the kit)")
    group = cells(lib, [name]).get(name)
    memory = group.first("memory") if group else None
    if memory is None:
        raise TableError(f"{lib} has no memory group for {name}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read_text(), re.M)
    if not size:
        raise TableError(f"{lef} has no SIZE")
    return {
        "words": 2 ** int(memory.attrs["address_width"]),
        "bits": int(memory.attrs["word_width"]),
        "area": float(group.attrs["area"]),
        "size": (float(size.group(1)), float(size.group(2))),
        "lib": lib,
    }


def survey(kit, netlist, files, top):
    if not Path(netlist).is_file():
        raise TableError(f"{kit} netlist {netlist} is missing")
    paths = kit_paths(kit)
    if not paths["cells"].is_file():
        raise TableError(f"{paths['cells']} is missing")
    placed = instances(netlist)
    if not placed:
        raise TableError(f"no instances found in {netlist}")
    known = library_cell_names(paths["cells"])
    used = {cell for cell, _ in placed}
    gate_cells = {name for name, group in cells(paths["cells"], used & known).items()
                  if "clock_gating_integrated_cell" in group.attrs}
    macros = {name: memory_data(kit, name) for name in sorted(used - known)}

    children = rtl_hierarchy(files)
    wrappers = {module for module, inside in children.items()
                if inside and all(kind.startswith(("sg13g2_", "sky130_")) for kind in inside.values())}
    memories = [(path, cell, owner(path, top, children, set())) for cell, path in placed if cell in macros]
    # The clock tree stage copies a gate per region of its registers: a copy counts under its original
    gates, copies = [], Counter()
    for cell, path in placed:
        if cell not in gate_cells:
            continue
        original = COPY.match(path)
        if original:
            copies[original.group(1)] += 1
        else:
            gates.append((path, cell, owner(path, top, children, wrappers)))
    # Copies named before the tree stage kept brackets carry underscores instead
    originals = {path: path for path, _, _ in gates}
    originals.update({re.sub(r"[\[\]]", "_", path): path for path, _, _ in gates})
    copies = Counter({originals.get(path, path): count for path, count in copies.items()})
    unknown = set(copies) - {path for path, _, _ in gates}
    if unknown:
        raise TableError(f"{kit}: clock-gate copies without their original: {', '.join(sorted(unknown)[:5])}")
    # Spare clusters are placed for later metal-only changes and are no instances of the RTL
    spares = Counter(cell for cell, path in placed if SPARE.match(path))
    return {"memories": sorted(memories), "gates": sorted(gates), "copies": copies, "macros": macros,
            "netlist": netlist, "spares": spares}


# Document

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


def mark(kit, text):
    return f"{text} (est.)" if kit == "sky130" else text


def document(data, sources):
    lines = [
        ".. Generated by scripts/port_table.py (make port-table) from the two synthesized",
        ".. netlists. Do not edit by hand: change the script and run it again.",
        "",
        "======================================",
        "ofdmrx port: memories and clock gates",
        "======================================",
        "",
        "This table is generated by ``scripts/port_table.py`` from the sky130 reference netlist",
        f"(``{sources['sky130']}``) and the IHP SG13G2 netlist (``{sources['ihp']}``). Words and bits come",
        "from the memory groups of the macros' Liberty files and sizes from their LEF abstracts.",
        "",
        "The sky130 SRAM Liberty exists only at the typical corner (TT, 1.8 V, 25 C), so every",
        "sky130 figure taken from it is marked (est.). The IHP figures come from the slow corner",
        "(1.08 V, 125 C) at which the block is closed.",
        "",
        "",
        "Memories",
        "========",
        "",
    ]

    rows = []
    for kit in KITS:
        for name, macro in data[kit]["macros"].items():
            count = sum(cell == name for _, cell, _ in data[kit]["memories"])
            width, height = macro["size"]
            rows.append([TITLE[kit], f"``{name}``", count, macro["words"], macro["bits"],
                         f"{width:.2f} x {height:.2f}", mark(kit, f"{macro['area']:,.0f}"),
                         mark(kit, f"{count * macro['area']:,.0f}")])
    lines += table(["build", "macro", "instances", "words", "bits", "size (um)", "area (um2)", "total (um2)"],
                   rows)

    for kit in KITS:
        title = f"{TITLE[kit]} memory instances"
        lines += [title, "-" * len(title), ""]
        rows = []
        for path, cell, module in data[kit]["memories"]:
            macro = data[kit]["macros"][cell]
            rows.append([f"``{path}``", f"``{module}``", f"``{cell}``", macro["words"], macro["bits"]])
        lines += table(["instance", "wrapper", "macro", "words", "bits"], rows)

    lines += ["", "Clock gates", "===========", ""]
    cell_names = {kit: sorted({cell for _, cell, _ in data[kit]["gates"]}) for kit in KITS}
    lines += [f"The sky130 gates are ``{'``, ``'.join(cell_names['sky130'])}`` and the IHP gates "
              f"``{'``, ``'.join(cell_names['ihp'])}``. They are counted by the RTL module that instantiates "
              "``ofdmrx_clock_gate``; every instance is listed in the appendix.", ""]
    lines += ["The IHP layout also has copies of some gates, each with the original's enables and a share of "
              "its registers, which the clock tree stage places near those registers. They are counted in "
              "their own column and are no instances of the RTL.", ""]
    spares = data["ihp"]["spares"]
    if spares:
        lines += [f"The IHP netlist also holds {sum(spares.values())} spare cells (instances ``spare_*``, "
                  f"{spares['sg13g2_sdfrbp_1']} of them flip-flops) for metal-only changes, and the layout one "
                  "spare antenna diode a cluster, which the netlist leaves out like every diode. The spares hold "
                  "no memory and no clock gate, are no instances of the RTL, and are not counted in these tables.",
                  ""]
    counts = {kit: Counter(module for _, _, module in data[kit]["gates"]) for kit in KITS}
    copied = Counter()
    for path, _, module in data["ihp"]["gates"]:
        copied[module] += data["ihp"]["copies"][path]
    modules = sorted(set(counts["sky130"]) | set(counts["ihp"]))
    rows = [[f"``{module}``", counts["sky130"][module], counts["ihp"][module], copied[module]] for module in modules]
    rows.append(["total", len(data["sky130"]["gates"]), len(data["ihp"]["gates"]), sum(copied.values())])
    lines += table(["module", "sky130", "IHP", "IHP copies"], rows)

    lines += ["", "Appendix: clock-gate instances", "==============================", ""]
    paths = {kit: {path for path, _, _ in data[kit]["gates"]} for kit in KITS}
    module_of = {path: module for kit in KITS for path, _, module in data[kit]["gates"]}
    rows = [[f"``{path}``", f"``{module_of[path]}``", "yes" if path in paths["sky130"] else "no",
             "yes" if path in paths["ihp"] else "no", data["ihp"]["copies"][path]]
            for path in sorted(paths["sky130"] | paths["ihp"])]
    lines += table(["instance", "module", "sky130", "IHP", "IHP copies"], rows)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sky130", required=True)
    parser.add_argument("--ihp", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="doc/port_table.rst")
    args = parser.parse_args()

    try:
        if not Path(args.design).is_file():
            raise TableError(f"{args.design} is missing")
        design = json.loads(Path(args.design).read_text())
        files = {"ihp": design["files"], "sky130": [name.replace("/ihp/", "/sky130/") for name in design["files"]]}
        sources = {"sky130": args.sky130, "ihp": args.ihp}
        data = {kit: survey(kit, sources[kit], files[kit], design["top"]) for kit in KITS}
        for kit in KITS:
            if not data[kit]["memories"]:
                raise TableError(f"{kit}: no memory macros in {sources[kit]}")
            if not data[kit]["gates"]:
                raise TableError(f"{kit}: no clock gates in {sources[kit]}")
        text = document(data, sources)
    except (TableError, LibertyError) as error:
        print(f"port-table: FAIL, {error}")
        return 1

    Path(args.out).write_text(text)
    for kit in KITS:
        print(f"port-table {kit}: {len(data[kit]['memories'])} memories "
              f"({', '.join(data[kit]['macros'])}), {len(data[kit]['gates'])} clock gates, "
              f"{sum(data[kit]['copies'].values())} copies")
    print(f"port-table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
