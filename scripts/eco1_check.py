#!/usr/bin/env python3
"""Simulation check of ECO 1 in Icarus Verilog, on the read data register's D inputs.

    eco1_check.py --base build/ofdmrx/final.v --eco build/ofdmrx_eco1/final.v --out build/ofdmrx_eco1/check
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

BITS = (2, 3, 4)
STATE_WORD = 0x018
TRIALS = 64
# The load enable depends on three registers, so STATE gets more random states than the others
STATE_TRIALS = 1024

# Output pins of the cells that the cones pass through, ties included; any other output ends a cone
OUTPUTS = {"X", "Y", "L_LO", "L_HI"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|lgcp|slgcp|sighold)|^RM_")


class CheckError(Exception):
    pass


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the driver of each net."""
    if not Path(path).is_file():
        raise CheckError(f"netlist {path} is missing")
    text = Path(path).read_text()
    instances = {}
    drivers = {}
    for found in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip()
        instances[name] = (master, pins)
        if not SEQUENTIAL.match(master):
            for pin in OUTPUTS & set(pins):
                drivers[pins[pin]] = name
    return instances, drivers


def plain(name):
    return name[1:] if name.startswith("\\") else name


def find(instances, prefix):
    found = [name for name in instances if plain(name).startswith(prefix)]
    if len(found) != 1:
        raise CheckError(f"{len(found)} instances start with {prefix}, exactly one expected")
    return found[0]


def cone(instances, drivers, nets):
    """Gates that drive nets, back to registers, macros, ports and ties"""
    gates, leaves, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None:
            leaves.add(net)
            continue
        if name in gates:
            continue
        gates.add(name)
        master, pins = instances[name]
        stack += [net for pin, net in pins.items() if pin not in OUTPUTS]
    return gates, leaves


def module(name, instances, gates, inputs, outputs):
    ports = {net: f"p{index}" for index, net in enumerate(sorted(inputs) + sorted(outputs))}
    lines = [f"module {name} (" + ", ".join(ports.values()) + ");"]
    lines += [f"  input {ports[net]};" for net in sorted(inputs)]
    lines += [f"  output {ports[net]};" for net in sorted(outputs)]
    wires = {}
    for gate in sorted(gates):
        for net in instances[gate][1].values():
            if net not in ports:
                wires.setdefault(net, f"w{len(wires)}")
    lines += [f"  wire {wire};" for wire in wires.values()]
    for gate in sorted(gates):
        master, pins = instances[gate]
        connections = ", ".join(f".{pin}({ports.get(net, wires.get(net))})" for pin, net in pins.items())
        lines.append(f"  {master} g{len(lines)} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    models = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models = [models / "sg13g2_stdcell.v", models / "sg13g2_udp.v"]
    for path in models:
        if not path.is_file():
            raise CheckError(f"kit file {path} is missing")

    # Each netlist's D inputs, and in the start netlist the hold gates' inverted load enable
    base, base_drivers = read_netlist(args.base)
    eco, eco_drivers = read_netlist(args.eco)
    d_nets = [base[find(base, f"u_cdc.rdata[{bit}]$")][1]["D"] for bit in BITS]
    eco_d_nets = [eco[find(eco, f"u_cdc.rdata[{bit}]$")][1]["D"] for bit in BITS]
    if d_nets != eco_d_nets:
        raise CheckError("the D nets of u_cdc.rdata[4:2] differ between the netlists")
    enable_n = base[base_drivers[d_nets[0]]][1]["A2"]
    address = [base[find(base, f"u_cdc.address[{index}]$")][1]["Q"] for index in range(10)]
    pending = [base[find(base, f"u_maptab.pending[{count}]$")][1]["Q"] for count in range(3)]

    base_gates, base_leaves = cone(base, base_drivers, d_nets + [enable_n])
    eco_gates, eco_leaves = cone(eco, eco_drivers, d_nets)
    leaves = base_leaves | eco_leaves
    for net in address + pending:
        if net not in leaves:
            raise CheckError(f"{plain(net)} is not in the cones")
    base_text, base_ports = module("base_cone", base, base_gates, leaves, d_nets + [enable_n])
    eco_text, eco_ports = module("eco_cone", eco, eco_gates, leaves, d_nets)

    # Every address, each with random states of all other leaves and of the load
    others = sorted(leaves - set(address) - set(pending))
    bench = ["`timescale 1ns / 1ps", "module eco1_check_tb;"]
    bench += [f"  reg {base_ports[net]};" for net in sorted(leaves)]
    bench += [f"  wire base_{base_ports[net]};" for net in d_nets + [enable_n]]
    bench += [f"  wire eco_{base_ports[net]};" for net in d_nets]
    bench.append("  base_cone base (" + ", ".join(
        [f".{base_ports[net]}({base_ports[net]})" for net in sorted(leaves)]
        + [f".{base_ports[net]}(base_{base_ports[net]})" for net in d_nets + [enable_n]]) + ");")
    bench.append("  eco_cone eco (" + ", ".join(
        [f".{eco_ports[net]}({base_ports[net]})" for net in sorted(leaves)]
        + [f".{eco_ports[net]}(eco_{base_ports[net]})" for net in d_nets]) + ");")
    bench += ["  integer address, trial, failures, changed, vectors, loads;",
              "  reg load, intended;",
              "  initial begin",
              "    failures = 0; changed = 0; vectors = 0; loads = 0;",
              "    for (address = 0; address < 1024; address = address + 1) begin",
              f"      for (trial = 0; trial < (address == {STATE_WORD} ? {STATE_TRIALS} : {TRIALS}); trial = trial + 1) begin"]
    bench += [f"        {base_ports[net]} = $random;" for net in others + pending]
    bench += [f"        {base_ports[net]} = address[{index}];" for index, net in enumerate(address)]
    bench += ["        #1;", f"        load = !base_{base_ports[enable_n]};",
              f"        if (address == {STATE_WORD} && load) loads = loads + 1;"]
    for bit, net, count in zip(BITS, d_nets, pending):
        port = base_ports[net]
        bench += [f"        intended = (address == {STATE_WORD} && load) ? {base_ports[count]} : base_{port};",
                  f"        if (eco_{port} !== intended) begin",
                  "          failures = failures + 1;",
                  f"          if (failures <= 10) $display(\"ECO1 MISMATCH bit {bit} address %h load %b: %b, intended %b\","
                  f" address, load, eco_{port}, intended);",
                  "        end",
                  f"        if (eco_{port} !== base_{port}) changed = changed + 1;",
                  "        vectors = vectors + 1;"]
    bench += ["      end", "    end",
              "    $display(\"ECO1 %0d vectors over 1024 addresses, %0d failures, %0d differ from the start netlist,"
              " %0d states load at STATE\", vectors, failures, changed, loads);",
              "    if (failures == 0 && loads > 0) $display(\"ECO1 PASS\"); else $display(\"ECO1 FAIL\");",
              "    $finish;", "  end", "endmodule"]
    (out / "cones.v").write_text(base_text + eco_text)
    (out / "eco1_check_tb.v").write_text("\n".join(bench) + "\n")

    simulation = out / "eco1_check.vvp"
    command = ["iverilog", "-g2012", "-o", str(simulation), str(out / "eco1_check_tb.v"), str(out / "cones.v")]
    command += [str(path) for path in models]
    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if done.returncode != 0:
        raise CheckError(f"iverilog failed:\n{done.stderr[-2000:]}")
    done = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True, timeout=1800)
    (out / "eco1_check.log").write_text(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.startswith("ECO1")]
    for line in lines:
        print(line)
    print(f"eco1 check: {len(base_gates)} gates in the start cones, {len(eco_gates)} in the ECO cones, "
          f"{len(leaves)} leaves")
    if done.returncode != 0 or "ECO1 PASS" not in lines:
        raise CheckError(f"the simulation did not pass, see {out / 'eco1_check.log'}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"eco1 check: {error}")
