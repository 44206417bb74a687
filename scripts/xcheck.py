#!/usr/bin/env python3
"""Four-state check of the top in Icarus Verilog, on the RTL and on the IHP netlist.

    xcheck.py --netlist build/ofdmrx/synth.v --out build/checks/xcheck
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "tests/xcheck_tb.sv"
BENCH_TOP = "xcheck_tb"
KNOWN_LINE = [
    re.compile(r"XCHECK (PASS|FAIL)$"),
    re.compile(r"XCHECK (\d+) core and (\d+) fabric cycles checked, (\d+) failures$"),
    re.compile(r"XCHECK (UNKNOWN|BUS) .*"),
    re.compile(r"\S+:\d+: \$finish called at \d+ \(1ps\)$"),
]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if done.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"{command[0]} exited with {done.returncode}, see {log}:\n  " + "\n  ".join(tail))


def kit_files(macros):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    ref = Path(root) / "ihp-sg13g2" / "libs.ref"
    cells = ref / "sg13g2_stdcell" / "verilog"
    sram = ref / "sg13g2_sram" / "verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [sram / f"{macro}.v" for macro in macros]
    libs = [ref / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [ref / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in macros]
    for path in models + libs:
        if not path.is_file():
            raise CheckError(f"kit file {path} is missing")
    return [str(path) for path in models], [str(path) for path in libs]


def elaborate(design, libs, out):
    """The RTL as Yosys elaborates it, written back as plain Verilog."""
    # Icarus 13 cannot read several constructs of the RTL (unpacked array
    # parameters, casts in assignments, unpacked-array contexts), so we give
    # it the elaborated design with its processes intact and nothing optimised.
    files = design["files"]
    for name in files:
        if not Path(name).is_file():
            raise CheckError(f"RTL file {name} is missing")
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [f"read_slang {' '.join(files)} --top {design['top']}",
               f"hierarchy -check -top {design['top']}",
               "proc", "chformal -remove", "opt_clean",
               f"write_verilog -noattr {out / 'rtl.v'}"]
    (out / "elaborate.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(out / "elaborate.log"), "-s", str(out / "elaborate.ys")],
        out / "elaborate.yosys.log", 300)
    return out / "rtl.v"


def simulate(name, design_file, models, out, timeout):
    binary = out / f"{name}.vvp"
    run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(binary),
         BENCH, str(design_file), *models], out / f"{name}.compile.log", timeout)
    log = out / f"{name}.log"
    run(["vvp", "-n", str(binary)], log, timeout)

    verdict, figures, problems = None, None, []
    for line in Path(log).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        matched = [pattern.match(line) for pattern in KNOWN_LINE]
        if not any(matched):
            problems.append(f"unparsed line: {line}")
            continue
        if matched[0]:
            verdict = matched[0].group(1)
        elif matched[1]:
            figures = tuple(int(value) for value in matched[1].groups())
        elif matched[2]:
            problems.append(line)
    if verdict is None or figures is None:
        problems.append("the bench ended without a verdict")
    passed = verdict == "PASS" and not problems
    return passed, figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    status = 0
    try:
        for tool in ("iverilog", "vvp", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        for path in (args.design, BENCH, args.netlist):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        design = json.loads(Path(args.design).read_text())
        models, libs = kit_files(design.get("macros", []))

        legs = [("rtl", elaborate(design, libs, out)), ("netlist", Path(args.netlist))]
        for name, design_file in legs:
            passed, figures, problems = simulate(name, design_file, models, out, args.timeout)
            counts = f"{figures[0]} core and {figures[1]} fabric cycles checked" if figures else "no counts"
            print(f"xcheck {name}: {'PASS' if passed else 'FAIL'} ({design_file}, {counts})")
            for problem in problems[:12]:
                print(f"  {problem}")
            if not passed:
                status = 1
    except CheckError as error:
        print(f"xcheck: FAIL, {error}")
        return 1

    print("xcheck: PASS" if status == 0 else "xcheck: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
