# Spare clusters on a placed or routed database: contents, ties, placement, and reach over the rows.
# Run by `openroad -python`. Usage: spare_report.py DB REACH_UM [USED_FILE]
# USED_FILE names the spares that a change connected, one instance a line; they may leave their ties.

import os
import re
import sys

import numpy
import odb

CONTENTS = {
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "inv2": ("sg13g2_inv_2", 2),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf4": ("sg13g2_buf_4", 1),
    "flop": ("sg13g2_sdfrbp_1", 1),
    "diode": ("sg13g2_antennanp", 1),
}
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"Spare report: FAIL {message}")


def area(master, micron):
    return master.getWidth() * master.getHeight() / micron / micron


def stop(status):
    # SystemExit inside openroad -python prints a traceback, so the status goes out directly
    sys.stdout.flush()
    os._exit(status)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: spare_report.py DB REACH_UM [USED_FILE]")
    db_path, reach = sys.argv[1], float(sys.argv[2])
    used = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as names:
            used = {line.strip() for line in names if line.strip() and not line.startswith("#")}
        if not used:
            print(f"Spare report: FAIL {sys.argv[3]} names no spare")
            stop(1)

    if not os.path.isfile(db_path):
        print(f"Spare report: FAIL {db_path} is missing")
        stop(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Clusters by name
    clusters = {}
    design_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        match = NAME.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append((match.group(2), inst))
        elif not master.isBlock() and not master.getType().startswith(PHYSICAL):
            design_area += area(master, micron)
    if not clusters:
        print(f"Spare report: FAIL {db_path} holds no spare cluster")
        stop(1)
    for name in used:
        if not NAME.match(name) or block.findInst(name) is None:
            fail(f"{name}, named as used, is no spare instance")

    spare_cells = 0
    spare_area = 0.0
    centres = []
    tie_nets = set()
    for index, members in sorted(clusters.items()):
        kinds = {}
        for kind, inst in members:
            kinds.setdefault(kind, []).append(inst)
        for kind, (master, count) in CONTENTS.items():
            found = kinds.get(kind, [])
            if len(found) != count or any(inst.getMaster().getName() != master for inst in found):
                fail(f"cluster {index}: {len(found)} {kind}, {count} {master} expected")
        ties = kinds.get("tie", [])
        if not ties or any(inst.getMaster().getName() not in TIES for inst in ties):
            fail(f"cluster {index}: no tie cells of its own")
        unknown = set(kinds) - set(CONTENTS) - {"tie"}
        if unknown:
            fail(f"cluster {index}: unknown kinds {sorted(unknown)}")
        for tie in ties:
            net = tie.findITerm(TIES.get(tie.getMaster().getName(), "L_LO")).getNet()
            if net is None:
                fail(f"{tie.getName()} drives no net")
                continue
            tie_nets.add(net.getName())

        x0 = y0 = float("inf")
        x1 = y1 = float("-inf")
        for kind, inst in members:
            name = inst.getName()
            spare_cells += 1
            spare_area += area(inst.getMaster(), micron)
            box = inst.getBBox()
            x0, y0 = min(x0, box.xMin()), min(y0, box.yMin())
            x1, y1 = max(x1, box.xMax()), max(y1, box.yMax())

            # Placement: every spare FIXED; the gates and ties dont_touch, the flop not, since a
            # dont_touch flop stops the tree builder
            if not inst.isFixed():
                fail(f"{name} is {inst.getPlacementStatus()}, not FIXED")
            if kind == "flop" and inst.isDoNotTouch():
                fail(f"{name} is dont_touch")
            if kind != "flop" and not inst.isDoNotTouch():
                fail(f"{name} is not dont_touch")

            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and (
                        iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType()):
                    fail(f"{name}/{iterm.getMTerm().getName()} is on no supply net")

            # Ties: every input on one of the cluster's own tie nets, unless the spare is used
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                net = iterm.getNet()
                tied = net is not None and net.getName().startswith(f"spare_{index}_tie_")
                if kind == "tie" or name in used:
                    continue
                if not tied:
                    fail(f"{name}/{iterm.getMTerm().getName()} lost its tie "
                         f"(on {net.getName() if net else 'no net'})")
            if kind == "tie" or name in used:
                continue
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    fail(f"{name}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
        centres.append(((x0 + x1) / 2 / micron, (y0 + y1) / 2 / micron))

    # Spare flops: off the clock tree and off the chains. A used one is reported with its clock net.
    for index, members in sorted(clusters.items()):
        for kind, inst in members:
            if kind != "flop":
                continue
            clock = inst.findITerm("CLK").getNet()
            clock_name = clock.getName() if clock else "none"
            if inst.getName() in used:
                print(f"Spare report: {inst.getName()} is used, its clock is {clock_name}")
                continue
            if clock is None or clock.getName() not in tie_nets or clock.getSigType() == "CLOCK":
                fail(f"{inst.getName()} is a clock sink on {clock_name}")
            for pin in ("SCD", "SCE"):
                net = inst.findITerm(pin).getNet()
                if net is None or net.getName() not in tie_nets:
                    fail(f"{inst.getName()}/{pin} is on {net.getName() if net else 'no net'}, not a tie: on a chain")
            for pin in ("Q", "Q_N"):
                if inst.findITerm(pin).getNet() is not None:
                    fail(f"{inst.getName()}/{pin} drives {inst.findITerm(pin).getNet().getName()}")

    # Reach: each row's lower and upper edge sampled every micron, Manhattan distance to the
    # nearest cluster's centre
    points = []
    for row in block.getRows():
        box = row.getBBox()
        xs = numpy.arange(box.xMin() / micron, box.xMax() / micron + 0.5, 1.0)
        for y in (box.yMin() / micron, box.yMax() / micron):
            points.append(numpy.column_stack([xs, numpy.full(len(xs), y)]))
    if not points:
        print(f"Spare report: FAIL {db_path} has no rows")
        stop(1)
    points = numpy.concatenate(points)
    centre = numpy.array(centres)
    nearest = numpy.full(len(points), numpy.inf)
    for cx, cy in centre:
        nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - cx) + numpy.abs(points[:, 1] - cy))
    worst = int(numpy.argmax(nearest))
    farthest = float(nearest[worst])
    if farthest > reach:
        fail(f"row point ({points[worst][0]:.1f}, {points[worst][1]:.1f}) is {farthest:.1f} um from the "
             f"nearest cluster, over {reach:.0f} um")

    share = 100.0 * spare_area / design_area
    print(f"Spare report: {len(clusters)} clusters, {spare_cells} cells, {spare_area:.0f} um2, "
          f"{share:.2f}% of the design's {design_area / 1e6:.4f} mm2 of standard cells")
    print(f"Spare report: every row point within {farthest:.1f} um of a cluster (bar {reach:.0f} um), "
          f"median {float(numpy.median(nearest)):.1f} um, at {len(points)} points")
    print(f"Spare report: {len(used)} spares named as used")
    if failures:
        print(f"Spare report: FAIL, {len(failures)} failures in {db_path}")
        stop(1)
    print(f"Spare report: PASS {db_path}")
    stop(0)


main()
