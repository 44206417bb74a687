#!/usr/bin/env python3
"""Antenna ratios on the final GDS, with the metal and gates inside the SRAMs.

    antenna_check.py --gds build/ofdmrx/final.gds --def build/ofdmrx/final.def --out build/antenna_check
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck counts a driver or diode that only a higher metal joins. These edits, made to a
# copy at run time, count a diffusion only from the layer at which the gate's metal reaches it.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
# A gate up to a tenth over the limit on this stricter count may stand
STAND = 1.10


class CheckError(Exception):
    pass


def strict_deck(out):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    decks = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = decks / "antenna.drc"
    if not source.is_file():
        raise CheckError(f"kit deck {source} is missing")
    text = source.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            raise CheckError(f"the kit's antenna deck has no '{pattern}': the stricter copy cannot be made")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{decks}'", text, flags=re.M)
    if count != 1:
        raise CheckError("the kit's antenna deck does not set script_dir once")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def macro_sizes(kit_tcl):
    text = Path(kit_tcl).read_text()
    lefs = []
    for key in ("cell_lef", "macro_lefs"):
        found = re.search(rf"^set kit\({key}\) (\[list[^]]*\]|\S+)", text, re.M)
        if not found:
            raise CheckError(f"{kit_tcl} sets no kit({key})")
        lefs += [word for word in found.group(1).strip("[]").split() if word not in ("list", "\\")]
    sizes = {}
    for lef in lefs:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(lef).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_cells(def_path, sizes):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError(f"{def_path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    cells = []
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            raise CheckError(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        cells.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    return cells


def owner(cells, x, y):
    for name, master, x0, y0, x1, y1 in cells:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "routing outside the cells"


def parse_report(path):
    if not path.is_file():
        raise CheckError(f"klayout wrote no report {path}")
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        found = re.search(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?$", (category.findtext("description") or "").strip())
        if name and found:
            limits[name] = float(found.group(1))
    gates = {}
    others = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith(("polygon:", "box:"))), None)
        if not category or polygon is None:
            raise CheckError(f"unparsed item in {path}: {category} {values[:2]}")
        layer = category.split("_", 1)[1] if "_" in category else None
        rule = category.split("_", 1)[0]
        if rule not in ("Ant.b", "Ant.d"):
            others.append((category, polygon))
            continue
        if layer not in CUMULATIVE or category not in limits:
            raise CheckError(f"unknown category {category} in {path}")
        ratios = dict(re.match(r"\[#(\w+)\] float: (\S+)$", value).groups()
                      for value in values if value.startswith("[#"))
        if CUMULATIVE[layer] not in ratios:
            raise CheckError(f"item of {category} in {path} has no {CUMULATIVE[layer]}")
        ratio = float(ratios[CUMULATIVE[layer]])
        points = [tuple(map(float, point.split(","))) for point in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        key = (rule, polygon)
        limit = limits[category]
        if key not in gates or ratio / limit > gates[key][0] / gates[key][2]:
            gates[key] = (ratio, layer, limit, x, y)
    return gates, others


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--top", default="ofdmrx")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()
    # klayout takes relative paths from the layout's folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna.lyrdb"
    log = out / "klayout.log"
    try:
        for path in (args.gds, args.def_path, args.kit):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        report.unlink(missing_ok=True)
        deck = strict_deck(out)
        command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        try:
            with open(log, "w") as stream:
                done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout timed out after {args.timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run klayout: {error}")
        if done.returncode != 0:
            raise CheckError(f"klayout exited with {done.returncode}, see {log}")
        if "Executing rule Ant.i" not in log.read_text():
            raise CheckError(f"the deck did not reach its last rule, see {log}")
        gates, others = parse_report(report)
        cells = placed_cells(args.def_path, macro_sizes(args.kit)) if gates else []
    except (CheckError, OSError, ValueError, ElementTree.ParseError) as error:
        print(f"Antenna check: FAIL, {error}")
        return 1

    failed = False
    lines = []
    for (rule, _), (ratio, layer, limit, x, y) in sorted(gates.items(), key=lambda item: -item[1][0] / item[1][2]):
        over = ratio > STAND * limit
        failed |= over
        verdict = "over" if over else "stands"
        lines.append(f"{verdict}: gate at ({x:.2f}, {y:.2f}) in {owner(cells, x, y)}: "
                     f"{ratio:.0f} on {layer}, against {limit:.0f} ({rule})")
    for category, polygon in others:
        failed = True
        lines.append(f"over: {category} at {polygon}")
    (out / "antenna_check.txt").write_text("\n".join(lines) + ("\n" if lines else ""))
    for line in lines:
        print(f"Antenna check: {line}")
    standing = sum(1 for line in lines if line.startswith("stands"))
    print(f"Antenna check: {len(lines)} gates over the limit on the stricter count, {standing} of them within "
          f"{round((STAND - 1) * 100)}% of it")
    print(f"Antenna check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
