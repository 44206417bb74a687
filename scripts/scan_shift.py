#!/usr/bin/env python3
"""Scan shift of the laid-out netlist: every chain traced from scan_out to scan_in, then shifted in Verilator.

    scan_shift.py --netlist build/ofdmrx/final.v --out build/scan_check
"""
import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import result1  # noqa: E402
from liberty import LibertyError, cells  # noqa: E402

BENCH = "tests/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
# Cycles beyond twice the longest chain, and the fewest compared bits that count as a match
MARGIN = 128
DONE_LINE = re.compile(r"SCAN_SHIFT DONE (\d+)$")
RESET_LINE = re.compile(r"SCAN_SHIFT RESET core_rst_n (\S) fab_rst_n (\S) at (\d+) ns$")
TRACE_END = re.compile(r"# end (\d+)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


class CheckError(Exception):
    pass


# Cells

class Cell:
    def __init__(self, group):
        self.inputs, self.outputs = [], {}
        for pin in group.find("pin"):
            if pin.attrs.get("direction") == "input":
                self.inputs.append(pin.name())
            elif pin.attrs.get("direction") == "output":
                self.outputs[pin.name()] = re.sub(r"[\s()]", "", pin.attrs.get("function", ""))

        self.state = None
        flops = group.find("ff")
        if flops:
            self.state = flops[0].args[0], flops[0].args[1] if len(flops[0].args) > 1 else None
        self.scan = self.state is not None and "SCD" in self.inputs and "SCE" in self.inputs

        self.gate_clock = None
        if "clock_gating_integrated_cell" in group.attrs:
            for pin in group.find("pin"):
                if pin.attrs.get("clock_gate_clock_pin") == "true":
                    self.gate_clock = pin.name()

    def follows(self, pin):
        """The input an output copies, and whether it inverts, for buffers and inverters."""
        function = self.outputs.get(pin, "")
        for name in self.inputs:
            if function == name:
                return name, False
            if function in (f"!{name}", f"{name}'"):
                return name, True
        return None

    def stored(self, pin):
        """Whether a flop output shows its state straight or inverted."""
        if self.state is None:
            return None
        state, inverse = self.state
        function = self.outputs.get(pin, "")
        if function == state:
            return False
        if function in (inverse, f"!{state}", f"{state}'"):
            return True
        return None


def load_cells(liberty, names):
    try:
        found = cells(liberty, names)
    except LibertyError as error:
        raise CheckError(f"cannot read {liberty}: {error}")
    return {name: Cell(group) for name, group in found.items()}


# Netlist

class Netlist:
    def __init__(self, path, liberty, top):
        text = path.read_text()
        header = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
        if not header:
            raise CheckError(f"module {top} is not in {path}")
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise CheckError(f"{path} holds more than the one module {top}")

        self.inputs, self.outputs = set(), set()
        self.widths = {}
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
            self.widths[name] = int(high) - int(low) + 1 if high else 1

        self.instances = {}
        for cell, name, body in INSTANCE.findall(text[header.end():]):
            if cell in ("module", "assign"):
                continue
            self.instances[name.strip()] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
        if not self.instances:
            raise CheckError(f"{path} holds no cell instances")

        used = sorted({cell for cell, _ in self.instances.values()})
        self.cells = load_cells(liberty, used)

        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in self.cells:
                continue
            for pin in self.cells[cell].outputs:
                if pins.get(pin):
                    self.drivers[pins[pin]] = (name, pin)
        for target, source in ASSIGN.findall(text):
            self.drivers[target.strip()] = ("assign", source.strip())

    def scan_flops(self):
        return [name for name, (cell, _) in self.instances.items()
                if cell in self.cells and self.cells[cell].scan]

    def plain_flops(self):
        return [name for name, (cell, _) in self.instances.items()
                if cell in self.cells and self.cells[cell].state and not self.cells[cell].scan]


def trace_chain(netlist, index):
    """Flops of one chain from scan_in to scan_out, the scan_in it starts at and its polarity."""
    net = f"scan_out[{index}]"
    flops, inverted, seen = [], False, set()
    while True:
        if net in netlist.inputs:
            flops.reverse()
            return flops, net, inverted
        found = netlist.drivers.get(net)
        if found is None:
            raise CheckError(f"net {net} has no driver")
        name, pin = found
        if name == "assign":
            net = pin
            continue
        cell, pins = netlist.instances[name]
        model = netlist.cells[cell]
        if model.scan and model.stored(pin) is not None:
            if name in seen:
                raise CheckError(f"the chain loops at {name}")
            seen.add(name)
            flops.append(name)
            inverted ^= model.stored(pin)
            net = pins.get("SCD", "")
        elif model.follows(pin):
            source, inverts = model.follows(pin)
            inverted ^= inverts
            net = pins.get(source, "")
        else:
            raise CheckError(f"net {net} is driven by {cell} {name} pin {pin}, neither a scan flop nor a buffer")
        if not net:
            raise CheckError(f"{name} has its {'SCD' if model.scan else 'input'} pin unconnected")


def clock_port(netlist, flop, cache):
    """The clock port behind a flop's CLK, through buffers, inverters and clock gates."""
    first = net = netlist.instances[flop][1].get("CLK", "")
    path = []
    while net not in cache:
        if net in netlist.inputs:
            cache[net] = net
            break
        found = netlist.drivers.get(net)
        source, inverts = None, False
        if found and found[0] == "assign":
            source = found[1]
        elif found:
            cell, pins = netlist.instances[found[0]]
            model = netlist.cells[cell]
            if model.gate_clock:
                source = pins.get(model.gate_clock)
            elif model.follows(found[1]):
                name, inverts = model.follows(found[1])
                source = pins.get(name)
        path.append((net, inverts))
        if not source:
            cache[net] = None
            break
        net = source

    domain = cache[net]
    for step, inverts in reversed(path):
        if domain is not None and inverts:
            domain = domain[1:] if domain.startswith("~") else f"~{domain}"
        cache[step] = domain
    return cache[first]


def check_structure(netlist):
    problems = []
    count = netlist.widths.get("scan_in", 0)
    if count == 0 or netlist.widths.get("scan_out") != count:
        raise CheckError("the netlist has no scan_in and scan_out ports of one width")

    chains = []
    clocks = {}
    for index in range(count):
        try:
            flops, start, inverted = trace_chain(netlist, index)
        except CheckError as error:
            problems.append(f"chain {index}: broken, {error}")
            chains.append(None)
            continue
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index}: scan_out[{index}] traces back to {start}")
        domains = {}
        for flop in flops:
            domains.setdefault(clock_port(netlist, flop, clocks), []).append(flop)
        if len(domains) != 1 or None in domains:
            split = ", ".join(f"{len(members)} on {domain or 'no clock port'}" for domain, members in domains.items())
            problems.append(f"chain {index}: flops on more than one clock ({split})")
        elif next(iter(domains)).startswith("~"):
            problems.append(f"chain {index}: every flop is clocked on the falling edge of {next(iter(domains))[1:]}")
        chains.append({"flops": flops, "inverted": inverted, "clock": "/".join(map(str, domains))})

    scan = set(netlist.scan_flops())
    placed = {}
    for index, chain in enumerate(chains):
        for flop in chain["flops"] if chain else []:
            placed.setdefault(flop, []).append(index)
    shared = sorted(flop for flop, indices in placed.items() if len(indices) > 1)
    if shared:
        problems.append(f"flops on more than one chain: {len(shared)}, first {shared[0]}")
    # Spare flops hold nothing: named spare_ and with every input on a tie cell, they stay off the chains
    spares = {flop for flop in scan - set(placed) if tied_spare(netlist, flop)}
    netlist.spare_flops = sorted(spares)
    missing = sorted(scan - set(placed) - spares)
    if missing:
        problems.append(f"scan flops on no chain: {len(missing)}, first {missing[0]}")
    plain = netlist.plain_flops()
    if plain:
        problems.append(f"flops without a scan input: {len(plain)}, first {plain[0]}")
    return chains, len(scan - spares), problems


def tied_spare(netlist, flop):
    if not flop.startswith("spare_"):
        return False
    cell, pins = netlist.instances[flop]
    for pin in netlist.cells[cell].inputs:
        driver = netlist.drivers.get(pins.get(pin, ""))
        if driver is None or driver[0] == "assign" or not netlist.instances[driver[0]][0].startswith("sg13g2_tie"):
            return False
    return True


# Patterns

def pattern(index, cycles):
    # Runs of 0011 give every flop both transitions next to a neighbour in the other state,
    # and the seeded random bits differ from chain to chain, so cross-wired chains fail.
    generator = random.Random(7919 * (index + 1))
    bits = []
    while len(bits) < cycles:
        bits += [0, 0, 1, 1] * 4
        bits += [generator.getrandbits(1) for _ in range(240)]
    return bits[:cycles]


def as_integer(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2) if bits else 0


def delays(sent, seen, cycles, inverted):
    """Every delay at which scan_out repeats scan_in over all bits after it."""
    matches = []
    for delay in range(cycles - MARGIN + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((seen >> delay) ^ sent) & mask
        if difference == (mask if inverted else 0):
            matches.append(delay)
    return matches


def compare(length, inverted, sent, seen, cycles):
    """Whether a chain shifts by exactly its traced length, and what was seen."""
    matches = delays(as_integer(sent), as_integer(seen), cycles, inverted)
    found = ", ".join(map(str, matches)) or "none"
    if length is None:
        return False, f"no traced length, delays that match: {found}"
    if matches == [length]:
        repeats = "repeats scan_in inverted" if inverted else "repeats scan_in"
        return True, f"scan_out {repeats} after exactly {length} cycles, {cycles - length} bits compared"
    wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != (sent[cycle - length] ^ inverted)]
    if not wrong:
        return False, f"scan_out matches at more than one delay: {found}"
    return False, (f"{len(wrong)} of {cycles - length} bits differ at delay {length}, the first in cycle "
                   f"{wrong[0]}, delays that match: {found}")


# Simulation

def run(command, log, timeout):
    # Verilator leaves its parser, make and the compilers running when only the first process is
    # killed, so each command gets its own process group and a time-out ends the whole group.
    try:
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if code != 0:
        errors = [line for line in Path(log).read_text().splitlines() if "%Error" in line or "error" in line.lower()]
        raise CheckError(f"{Path(command[0]).name} exited with {code}, see {log}"
                         + "".join(f"\n  {line}" for line in errors[:5]))


def verilator_copy(path, out):
    # OpenROAD names each tie cell after the net it drives, which Verilator refuses, so the
    # simulation reads a copy with those instances renamed.
    text = path.read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", text, re.M))

    def rename(match):
        if match.group(2) not in wires:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z_][\w$]*\s+)([A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    copy = out / "netlist" / path.name
    copy.parent.mkdir(exist_ok=True)
    copy.write_text(text)
    return copy


def build(sources, chains, out, jobs, timeout):
    folder = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-O1", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--Mdir", str(folder), "--top-module", BENCH_TOP, f"-GCHAINS={chains}", "-o", "bench",
               *map(str, sources), BENCH]
    run(command, out / "build.log", timeout)
    return folder / "bench"


def simulate(binary, stimulus, cycles, width, out, timeout):
    trace = out / "scan_out.trace"
    log = out / "run.log"
    if trace.exists():
        trace.unlink()
    run([str(binary), f"+stimulus={stimulus}", f"+trace={trace}", f"+cycles={cycles}"], log, timeout)

    done = None
    resets = []
    for line in log.read_text().splitlines()[1:]:
        line = line.strip()
        if not line or line.startswith("- "):
            continue
        match = RESET_LINE.match(line)
        if match:
            resets.append(match.groups())
            continue
        match = DONE_LINE.match(line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        done = int(match.group(1))
    if done != cycles:
        raise CheckError(f"the bench ended without finishing {cycles} cycles, see {log}")

    if not trace.is_file():
        raise CheckError(f"the bench wrote no trace {trace}")
    rows, ended = [], None
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        match = TRACE_END.match(line)
        if match and ended is None:
            ended = int(match.group(1))
        elif re.fullmatch(rf"[01]{{{width}}}", line) and ended is None:
            rows.append([int(bit) for bit in reversed(line)])
        else:
            raise CheckError(f"{trace}:{number}: unparsed trace line '{line}'")
    if ended != cycles or len(rows) != cycles:
        raise CheckError(f"{trace} is incomplete ({len(rows)} cycles, end mark {ended})")
    return rows, resets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/ofdmrx/final.v")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/scan_check")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    netlist_path = Path(args.netlist)
    try:
        for tool in ("verilator", "make"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        for path in (args.design, BENCH, args.netlist):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        design = json.loads(Path(args.design).read_text())
        liberty = result1.kit("ihp")["liberty"]
        if not liberty.is_file():
            raise CheckError(f"{liberty} is missing")
        out.mkdir(parents=True, exist_ok=True)

        # Chains in the netlist
        netlist = Netlist(netlist_path, liberty, design["top"])
        chains, scan_count, problems = check_structure(netlist)
        print(f"scan_shift: {netlist_path}, {scan_count} scan flops, {len(chains)} chains")
        if netlist.spare_flops:
            print(f"  {len(netlist.spare_flops)} spare flops with every input tied, left off the chains")
        for index, chain in enumerate(chains):
            if chain:
                polarity = ", inverted" if chain["inverted"] else ""
                print(f"  chain {index} on {chain['clock']}: {len(chain['flops'])} flops{polarity}, "
                      f"last {chain['flops'][-1] if chain['flops'] else 'none'}")
        for problem in problems:
            print(f"  FAIL {problem}")
        # The traced order, so that two netlists' chains can be compared
        (out / "chains.txt").write_text("".join(f"{index} {flop}\n" for index, chain in enumerate(chains)
                                                for flop in (chain["flops"] if chain else [])))

        # Stimulus
        longest = max((len(chain["flops"]) for chain in chains if chain), default=0)
        if any(chain is None for chain in chains):
            longest = max(longest, scan_count)
        cycles = 2 * longest + MARGIN
        sent = [pattern(index, cycles) for index in range(len(chains))]
        stimulus = out / "stimulus.mem"
        stimulus.write_text("".join("".join(str(sent[index][cycle]) for index in reversed(range(len(chains)))) + "\n"
                                    for cycle in range(cycles)))

        # Netlist simulation
        shutil.rmtree(out / "obj", ignore_errors=True)
        copy = verilator_copy(netlist_path, out)
        sources, _ = result1.prepare("ihp", copy, design, out)
        binary = build(sources, len(chains), out, args.jobs, args.build_timeout)
        built = time.time()
        rows, resets = simulate(binary, stimulus, cycles, len(chains), out, args.run_timeout)
        print(f"scan_shift: built in {built - started:.0f} s, shifted {cycles} cycles at 40 ns")

        # Resets must stay high through the shift, as shift.sdc assumes
        if resets:
            core, fabric, when = resets[0]
            text = (f"a reset is low during the shift, first at {when} ns (core_rst_n {core}, "
                    f"fab_rst_n {fabric}), {len(resets)} reports")
            print(f"  resets: FAIL, {text}")
            problems.append(text)
        else:
            print("  resets: PASS, core_rst_n and fab_rst_n high from the first shift to the end")

        for index, chain in enumerate(chains):
            length = len(chain["flops"]) if chain else None
            inverted = chain["inverted"] if chain else False
            passed, text = compare(length, inverted, sent[index], [row[index] for row in rows], cycles)
            print(f"  chain {index}: {'PASS' if passed else 'FAIL'}, {text}")
            if not passed:
                problems.append(text)
    except (CheckError, result1.CheckError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1

    verdict = "FAIL" if problems else "PASS"
    print(f"scan_shift: {verdict} ({time.time() - started:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
