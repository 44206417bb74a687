#!/usr/bin/env python3
"""Result 1: the sky130 and IHP netlists give the same output stream, cycle for cycle.

    result1.py --ihp build/ofdmrx/synth.v --sky130 build/sky130/synth.v --out build/checks/result1
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
from liberty import LibertyError, cells  # noqa: E402

TRACE = "tests/ofdmrx_trace.sv"
TRACE_LINE = re.compile(r"(\d+) ([01]) ([01]) ([0-9a-f]{2}) ([0-9a-f]) ([0-9a-f]{10}) ([0-9a-f]{8}) ([01]) ([01]) ([01]) "
                        r"([0-9a-f]{3})$")
FIELDS = ["cycle", "llr_valid", "llr_sos", "llr_symbol", "llr_count", "llr_data", "ahb_hrdata", "ahb_hreadyout",
          "ahb_hresp", "irq", "scan_out"]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if done.returncode != 0:
        errors = [line for line in Path(log).read_text().splitlines() if "%Error" in line or "error" in line.lower()]
        raise CheckError(f"{Path(command[0]).name} exited with {done.returncode}, see {log}"
                         + "".join(f"\n  {line}" for line in errors[:5]))


# Kits

def kit(name):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    if name == "ihp":
        ref = Path(root) / "ihp-sg13g2" / "libs.ref"
        sram = ref / "sg13g2_sram" / "verilog"
        return {
            "liberty": ref / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
            "macro_dir": sram,
            "extra": [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                      sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
        }
    ref = Path(root) / "sky130A" / "libs.ref"
    return {
        "liberty": ref / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib",
        "macro_dir": ref / "sky130_sram_macros" / "verilog",
        "extra": [],
    }


def macro_model(name, path, out):
    if not path.is_file():
        raise CheckError(f"macro {name} has no model at {path}")
    if not name.startswith("sky130_sram"):
        return path

    # The OpenRAM model prints every access unless VERBOSE is 0, and we cannot
    # set a parameter through the netlist, so we run a copy with it cleared.
    text, count = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", path.read_text())
    if count != 1:
        raise CheckError(f"{path} no longer has the VERBOSE parameter we clear")
    copy = out / path.name
    copy.write_text(text)
    return copy


# Netlists

def top_ports(text, top):
    header = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise CheckError(f"module {top} is not in the netlist")
    body = text[header.end():]
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        ports[name] = direction
    return header, ports


def vector_wrapper(netlist, top, out):
    """A top with vector ports around a netlist whose ports are split into bits."""
    text = netlist.read_text()
    header, ports = top_ports(text, top)
    split = {name: direction for name, direction in ports.items() if name.startswith("\\")}
    if not split:
        return [netlist]

    buses = {}
    for name, direction in split.items():
        bit = re.match(r"\\(\w+)\[(\d+)\]$", name)
        if not bit:
            raise CheckError(f"cannot read port {name} of {netlist}")
        buses.setdefault(bit.group(1), (direction, []))[1].append(int(bit.group(2)))
    inner = f"{top}_bits"
    renamed = out / f"{netlist.parent.name}_{netlist.stem}_bits.v"
    renamed.write_text(text[:header.start()] + f"module {inner}(" + text[header.start() + len(f"module {top}("):])

    declarations, connections = [], []
    for name, direction in ports.items():
        if not name.startswith("\\"):
            declarations.append(f"  {direction} {name};")
            connections.append(f"    .{name}({name})")
    for name, (direction, bits) in buses.items():
        if sorted(bits) != list(range(len(bits))):
            raise CheckError(f"port {name} of {netlist} has gaps in its bits")
        declarations.append(f"  {direction} [{len(bits) - 1}:0] {name};")
        connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in sorted(bits)]
    names = [name for name in ports if not name.startswith("\\")] + list(buses)
    wrapper = out / f"{netlist.parent.name}_{top}_wrapper.v"
    wrapper.write_text(f"// Vector ports for {netlist}\nmodule {top} ({', '.join(names)});\n"
                       + "\n".join(declarations) + f"\n\n  {inner} u_bits (\n" + ",\n".join(connections)
                       + "\n  );\n\nendmodule\n")
    return [renamed, wrapper]


def prepare(name, netlist, design, out):
    if not netlist.is_file():
        raise CheckError(f"{name} netlist {netlist} is missing")
    settings = kit(name)
    if not settings["liberty"].is_file():
        raise CheckError(f"{settings['liberty']} is missing")

    used = cell_models.used_cells(netlist)
    try:
        found = cells(settings["liberty"], used)
        macros = [cell for cell in used if cell not in found]
        models = out / f"{name}_cells.v"
        text = "\n\n".join(cell_models.model(found[cell]) for cell in used if cell in found)
    except LibertyError as error:
        raise CheckError(f"{name} cell models: {error}")
    models.write_text(f"// Cell models written by scripts/result1.py from {settings['liberty']}\n" + text + "\n")
    if not macros:
        raise CheckError(f"{name} netlist {netlist} has no memory macros")

    sources = [models] + [macro_model(macro, settings["macro_dir"] / f"{macro}.v", out) for macro in macros]
    sources += settings["extra"] + vector_wrapper(netlist, design["top"], out)
    return sources, macros


def build(name, sources, design, out, jobs, timeout):
    bench = design["bench"]
    folder = out / f"obj_{name}"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-O1", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--Mdir", str(folder), "--top-module", bench["top"], "-o", "bench",
               *map(str, sources), design["files"][0], *bench["files"], TRACE]
    started = time.time()
    run(command, out / f"build_{name}.log", timeout)
    return folder / "bench", time.time() - started


def simulate(name, binary, design, test, out, timeout):
    trace = out / f"{name}.trace"
    log = out / f"run_{name}.log"
    period = design["clocks"][0]["period_ns"]
    started = time.time()
    run([str(binary), f"+test={test}", f"+period_ns={period}", f"+trace={trace}"], log, timeout)
    lines = [line for line in log.read_text().splitlines()[1:] if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line or "%Error" in line
                                                                 for line in lines)
    return trace, passed, time.time() - started


def read_trace(path):
    if not path.is_file():
        raise CheckError(f"trace {path} was not written")
    rows, ended = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# end "):
            ended = int(line.split()[2])
        elif line.startswith("#"):
            continue
        else:
            match = TRACE_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed trace line '{line}'")
            rows.append(match.groups())
    if not rows:
        raise CheckError(f"{path} holds no cycles")
    if ended is None or ended != len(rows):
        raise CheckError(f"{path} is incomplete ({len(rows)} cycles, end mark {ended})")
    return rows


def compare(ihp, sky130, ignored=()):
    differences = []
    for ihp_row, sky130_row in zip(ihp, sky130):
        fields = [FIELDS[i] for i in range(1, len(FIELDS))
                  if FIELDS[i] not in ignored and ihp_row[i] != sky130_row[i]]
        if ihp_row[0] != sky130_row[0] or fields:
            differences.append((ihp_row[0], fields, ihp_row, sky130_row))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ihp", required=True)
    parser.add_argument("--sky130", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", default="build/checks/result1")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=300)
    parser.add_argument("--ignore", action="append", default=[], metavar="FIELD",
                        help="an output left out of the comparison, such as scan_out of a netlist with stitched chains")
    args = parser.parse_args()
    unknown = [field for field in args.ignore if field not in FIELDS[1:]]
    if unknown:
        print(f"result1: FAIL, no output field {', '.join(unknown)} in the trace")
        return 1

    out = Path(args.out)
    started = time.time()
    try:
        for tool in ("verilator", "make"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        if not Path(args.design).is_file():
            raise CheckError(f"{args.design} is missing")
        design = json.loads(Path(args.design).read_text())
        for path in design["bench"]["files"] + [TRACE, f"tests/cases/{args.test}/stim.hex"]:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)

        netlists = {"ihp": Path(args.ihp), "sky130": Path(args.sky130)}
        prepared = {name: prepare(name, netlist, design, out) for name, netlist in netlists.items()}
        for name, (_, macros) in prepared.items():
            print(f"result1 {name}: {netlists[name]}, macros {', '.join(macros)}")

        # Both builds at once, sharing the job budget
        jobs = max(1, args.jobs // 2)
        with ThreadPoolExecutor(2) as pool:
            builds = {name: pool.submit(build, name, sources, design, out, jobs, args.build_timeout)
                      for name, (sources, _) in prepared.items()}
            built = {name: future.result() for name, future in builds.items()}
        for name, (_, seconds) in built.items():
            print(f"result1 {name}: built in {seconds:.0f} s")

        traces, failed_benches = {}, []
        for name, (binary, _) in built.items():
            trace, passed, seconds = simulate(name, binary, design, args.test, out, args.run_timeout)
            traces[name] = read_trace(trace)
            beats = sum(row[1] == "1" for row in traces[name])
            bursts = sum(row[2] == "1" for row in traces[name])
            verdict = "passes" if passed else "FAILS"
            print(f"result1 {name}: bench {verdict} on +test={args.test}, {len(traces[name])} cycles, {beats} LLR beats, "
                  f"{bursts} bursts, ran in {seconds:.1f} s")
            if not passed:
                failed_benches.append(name)
    except CheckError as error:
        print(f"result1: FAIL, {error}")
        return 1

    ihp, sky130 = traces["ihp"], traces["sky130"]
    differences = compare(ihp, sky130, args.ignore)
    status = 0
    if failed_benches:
        print(f"result1: the bench fails on the {' and '.join(failed_benches)} netlist, see {out}/run_*.log")
        status = 1
    if len(ihp) != len(sky130):
        print(f"result1: the traces differ in length, {len(ihp)} against {len(sky130)} cycles")
        status = 1
    if differences:
        print(f"result1: {len(differences)} cycles differ, the first in cycle {differences[0][0]}")
        for cycle, fields, ihp_row, sky130_row in differences[:5]:
            print(f"  cycle {cycle}: {', '.join(fields)}")
            print(f"    ihp    {' '.join(ihp_row[1:])}")
            print(f"    sky130 {' '.join(sky130_row[1:])}")
        status = 1
    if status == 0:
        pins = "every output pin" + (f" but {', '.join(args.ignore)}" if args.ignore else "")
        print(f"result1: PASS, {len(ihp)} core cycles identical on {pins} ({time.time() - started:.0f} s)")
    else:
        print(f"result1: FAIL ({time.time() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
