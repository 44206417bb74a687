#!/usr/bin/env python3
"""Cell count and area of the flat netlist, in total and per instance.

    synth_report.py SYNTH.json KIT.tcl TOP > REPORT

The netlist is flat, so each register and macro counts for the scope in its
name, and each logic cell for the scope of the nearest register, macro or
output port that it feeds.
"""
import json
import re
import sys
from collections import defaultdict, deque

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|s?lgcp)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")


def kit_files(kit_tcl):
    text = open(kit_tcl).read()
    libs = re.search(r"set kit\(libs,slow\) \[list(.*?)\]", text, re.S).group(1)
    lefs = re.search(r"set kit\(macro_lefs\) \[list(.*?)\]", text, re.S).group(1)
    return libs.replace("\\", " ").split(), lefs.replace("\\", " ").split()


def areas(libs, lefs):
    found = {}
    for lib in libs:
        for body in re.split(r"\n\s*cell\s*\(", open(lib).read())[1:]:
            cell = re.match(r"\s*\"?(\w+)", body).group(1)
            area = re.search(r"\barea\s*:\s*([\d.]+)", body.split(" pin")[0])
            if area:
                found[cell] = float(area.group(1))
    for lef in lefs:
        text = open(lef).read()
        for macro, x, y in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S):
            found[macro] = float(x) * float(y)
    return found


def scope_of(name):
    parts = re.findall(r"(?:\\.|[^.\[]|\[[^\]]*\])+", name)
    return ".".join(parts[:-1])


def collapse(scope):
    return re.sub(r"\[\d+\]", "[*]", scope)


def main(netlist, kit_tcl, top):
    module = json.load(open(netlist))["modules"][top]
    cell_area = areas(*kit_files(kit_tcl))

    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = None
    inputs = defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    inputs[name].append(bit)

    # Nearest sink first: a breadth-first walk back from every sink at once
    owner = {}
    queue = deque()
    for name, cell in module["cells"].items():
        if SEQUENTIAL.match(cell["type"]) or cell["type"] in cell_area and cell["type"].startswith("RM_"):
            owner[name] = scope_of(name)
            queue.extend((bit, owner[name]) for bit in inputs[name])
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            queue.extend((bit, "") for bit in port["bits"] if not isinstance(bit, str))
    while queue:
        bit, scope = queue.popleft()
        cell = driver.get(bit)
        if cell is None or cell in owner:
            continue
        owner[cell] = scope
        queue.extend((b, scope) for b in inputs[cell])

    totals = defaultdict(lambda: [0, 0.0, 0, 0])
    instances = defaultdict(set)
    unknown = set()
    count = {"all": [0, 0.0], "buffers": [0, 0.0], "flops": [0, 0.0], "macros": [0, 0.0]}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        area = cell_area.get(kind)
        if area is None:
            unknown.add(kind)
            area = 0.0
        scope = owner.get(name, "")
        buffer = bool(BUFFER.match(kind))
        groups = ["all"] + (["buffers"] if buffer else [])
        groups += ["flops"] if kind.startswith("sg13g2_") and SEQUENTIAL.match(kind) and "gcp" not in kind else []
        groups += ["macros"] if kind.startswith("RM_") else []
        for group in groups:
            count[group][0] += 1
            count[group][1] += area
        parts = scope.split(".") if scope else []
        for depth in range(len(parts) + 1):
            key = collapse(".".join(parts[:depth])) or "(top)"
            instances[key].add(".".join(parts[:depth]))
            entry = totals[key]
            entry[0] += 1
            entry[1] += area
            entry[2] += buffer
            entry[3] += kind.startswith("RM_")

    cells, area = count["all"]
    logic = cells - count["macros"][0]
    logic_area = area - count["macros"][1]
    print(f"Synthesis of {top}: {netlist}")
    print()
    print(f"{'':32} {'cells':>8} {'area um2':>12}")
    print(f"{'all cells':32} {cells:8d} {area:12.1f}")
    print(f"{'macros':32} {count['macros'][0]:8d} {count['macros'][1]:12.1f}")
    print(f"{'standard cells':32} {logic:8d} {logic_area:12.1f}")
    print(f"{'  of which buffers':32} {count['buffers'][0]:8d} {count['buffers'][1]:12.1f}")
    print(f"{'  of which flops':32} {count['flops'][0]:8d} {count['flops'][1]:12.1f}")
    print(f"{'standard cells without buffers':32} {logic - count['buffers'][0]:8d} "
          f"{logic_area - count['buffers'][1]:12.1f}")
    if unknown:
        print(f"no area for: {' '.join(sorted(unknown))}")
    print()
    print("Per instance (with what lies below it; [*] folds generate loops; logic goes with the register it feeds)")
    print(f"{'scope':48} {'copies':>6} {'cells':>8} {'buffers':>8} {'area um2':>12}")
    own = totals["(top)"][:]
    for key, entry in totals.items():
        if key != "(top)" and "." not in key:
            own = [a - b for a, b in zip(own, entry)]
    totals["(top)"] = own
    for key in sorted(totals, key=lambda k: (k != "(top)", k)):
        depth = 0 if key == "(top)" else key.count(".") + 1
        if depth > 3:
            continue
        entry = totals[key]
        label = "  " * depth + (key.split(".")[-1] if depth else f"{top} (own logic)")
        print(f"{label:48} {len(instances[key]):6d} {entry[0]:8d} {entry[2]:8d} {entry[1]:12.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
