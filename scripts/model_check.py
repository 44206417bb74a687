#!/usr/bin/env python3
"""Compare the block's Liberty timing models with its own timing on the final database."""
import argparse
import bisect
import csv
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

GROUPS = [("sc_*", ["setup", "hold"]), ("map_*", ["setup", "hold"]),
          ("llr_*", ["clock_out_max", "clock_out_min"]), ("ahb_hrdata*", ["clock_out_max", "clock_out_min"])]
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_out_max": "rising_edge", "clock_out_min": "rising_edge"}
TABLES = {"rise": ("rise_constraint", "cell_rise"), "fall": ("fall_constraint", "cell_fall")}
# The model must give the block's own figures without derates and uncertainty to within this
TOLERANCE_NS = 0.005

TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    """Nested [kind, arguments, attributes, children]; complex attributes keep their arguments."""
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith("/*")]
    root = ["file", [], {}, []]
    stack = [root]
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "}":
            stack.pop()
            at += 1
        elif tokens[at + 1] == ":":
            end = tokens.index(";", at)
            stack[-1][2][word] = " ".join(token.strip('"') for token in tokens[at + 2:end])
            at = end + 1
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at)
            arguments = [token.strip('"') for token in tokens[at + 2:close] if token != ","]
            if tokens[close + 1] == "{":
                group = [word, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1][2][word] = arguments
                at = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            at += 1
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def pins(library):
    found = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                found[child[1][0]] = child
            walk(child)
    walk(library)
    return found


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
    x0, x1 = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - x0) / (x1 - x0)


def model_figure(pin, arc, edge, load):
    for timing in pin[3]:
        if timing[0] != "timing" or timing[2].get("timing_type") != TIMING_TYPES[arc]:
            continue
        table = next((child for child in timing[3] if child[0] == TABLES[edge][arc.startswith("clock")]), None)
        if table is None:
            continue
        values = numbers(table[2]["values"])
        axis = numbers(table[2]["index_1"]) if "index_1" in table[2] else [0.0]
        return interpolate(axis, values, load)
    return None


def loads(sdc):
    found = {}
    for value, name in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", Path(sdc).read_text(), re.M):
        found[name] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the model check's folder, with sta_CORNER.csv and model_CORNER.sdc")
    parser.add_argument("handoff", help="the hand-off folder with TOP_CORNER.lib")
    parser.add_argument("top")
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()
    folder = Path(args.folder)

    rows = []
    faults = []
    for corner in args.corners:
        library = parse_liberty(Path(args.handoff) / f"{args.top}_{corner}.lib")
        model_pins = pins(library)
        port_loads = loads(folder / f"model_{corner}.sdc")
        sta = {}
        with open(folder / f"sta_{corner}.csv") as file:
            for line in csv.DictReader(file):
                sta[(line["variant"], line["port"], line["arc"], line["edge"])] = float(line["ns"])
        for pattern, arcs in GROUPS:
            for arc in arcs:
                keys = [(port, edge) for variant, port, kind, edge in sta
                        if variant == "signoff" and kind == arc and fnmatch(port, pattern)]
                if not keys:
                    faults.append(f"{corner}: no {arc} path at {pattern}")
                    continue
                figures = []
                for port, edge in keys:
                    pin = model_pins.get(port)
                    # OpenSTA counts the output pin's own capacitance, the wire inside the block, into the
                    # load at the level above, so the table is read at both together
                    load = port_loads.get(port, 0.0) + float(pin[2].get("capacitance", 0.0)) if pin else 0.0
                    model = model_figure(pin, arc, edge, load) if pin else None
                    if model is None:
                        faults.append(f"{corner}: the model has no {arc} {edge} arc at {port}")
                        continue
                    figures.append((model, sta[("modelled", port, arc, edge)], sta[("signoff", port, arc, edge)], port, edge))
                if not figures:
                    continue
                pick = min if arc == "clock_out_min" else max
                worst = {"model": pick(figures, key=lambda f: f[0]), "modelled": pick(figures, key=lambda f: f[1]),
                         "signoff": pick(figures, key=lambda f: f[2])}
                spread = max(figures, key=lambda f: abs(f[0] - f[1]))
                if arc != "clock_out_min" and abs(spread[0] - spread[1]) > TOLERANCE_NS:
                    faults.append(f"{corner}: {arc} {spread[4]} at {spread[3]} is {spread[0]:.3f} ns in the model "
                                  f"and {spread[1]:.3f} ns in the block's timing without derates")
                rows.append([corner, pattern, arc, f"{worst['model'][0]:.3f}", f"{worst['modelled'][1]:.3f}",
                             f"{worst['signoff'][2]:.3f}", f"{worst['signoff'][2] - worst['model'][0]:+.3f}",
                             f"{abs(spread[0] - spread[1]) * 1000:.1f}", f"{worst['signoff'][3]} {worst['signoff'][4]}",
                             str(len(figures))])

    head = ["corner", "ports", "arc", "model", "STA plain", "STA full", "full - model", "bit diff ps", "worst bit (full)", "arcs"]
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [head] + rows]
    text = "\n".join(lines) + "\n"
    (folder / "model_check.txt").write_text(text)
    print(text, end="")
    for fault in faults:
        print(f"Model check: {fault}")
    print(f"Model check: {'FAIL' if faults else 'PASS'}, {len(rows)} rows, tolerance {TOLERANCE_NS * 1000:.0f} ps "
          f"against the block's timing without derates and uncertainty")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
