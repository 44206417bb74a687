#!/usr/bin/env python3
"""Write Verilator models of the standard cells that a netlist uses, from Liberty.

    cell_models.py LIBERTY NETLIST OUT.v [--macro NAME ...]
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import LibertyError, cells, to_verilog  # noqa: E402


def used_cells(netlist):
    text = Path(netlist).read_text()
    modules = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
    used = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M))
    return sorted(used - modules - {"module", "input", "output", "inout", "wire", "assign"})


def port_width(pin):
    bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", pin)
    if bus:
        return bus.group(1), f"[{bus.group(2)}:{bus.group(3)}] "
    return pin, ""


def clock_gate(cell):
    style = cell.attrs["clock_gating_integrated_cell"]
    role = {}
    for pin in cell.find("pin"):
        for attr in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.attrs.get(attr) == "true":
                role[attr] = pin.name()
    clock = role.get("clock_gate_clock_pin")
    enable = role.get("clock_gate_enable_pin")
    out = role.get("clock_gate_out_pin")
    test = role.get("clock_gate_test_pin")
    if not (clock and enable and out) or not style.startswith("latch_posedge"):
        raise LibertyError(f"{cell.name()}: clock gate style '{style}' is not modelled")

    # The latch is open while the clock is low, so it never opens on an edge the flops use.
    if style == "latch_posedge_precontrol" and test:
        latched, after = f"{enable} | {test}", ""
    elif style == "latch_posedge_postcontrol" and test:
        latched, after = enable, f" | {test}"
    elif style == "latch_posedge":
        latched, after = enable, ""
    else:
        raise LibertyError(f"{cell.name()}: clock gate style '{style}' is not modelled")
    return [
        "  reg enable_latched;",
        f"  always_latch if (!{clock}) enable_latched = {latched};",
        f"  assign {out} = {clock} & (enable_latched{after});",
    ]


def storage(cell):
    lines = []
    for kind in ("ff", "latch"):
        for group in cell.find(kind):
            state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
            clear = group.attrs.get("clear")
            preset = group.attrs.get("preset")
            lines.append(f"  reg {state};")
            if inverse:
                lines.append(f"  wire {inverse} = ~{state};")
            if kind == "ff":
                lines.append(f"  wire {state}_clock = {to_verilog(group.attrs['clocked_on'])};")
                events = [f"posedge {state}_clock"]
                actions = []
                if clear:
                    lines.append(f"  wire {state}_clear = {to_verilog(clear)};")
                    events.append(f"posedge {state}_clear")
                    actions.append(f"if ({state}_clear) {state} <= 1'b0;")
                if preset:
                    lines.append(f"  wire {state}_preset = {to_verilog(preset)};")
                    events.append(f"posedge {state}_preset")
                    actions.append(f"if ({state}_preset) {state} <= 1'b1;")
                actions.append(f"{state} <= {to_verilog(group.attrs['next_state'])};")
                lines.append(f"  always @({' or '.join(events)})")
                lines.append("    " + " else ".join(actions))
            else:
                if clear or preset:
                    raise LibertyError(f"{cell.name()}: latches with clear or preset are not modelled")
                lines.append(f"  always_latch if ({to_verilog(group.attrs['enable'])}) "
                             f"{state} = {to_verilog(group.attrs['data_in'])};")
    if cell.find("statetable"):
        raise LibertyError(f"{cell.name()}: state tables are modelled only in clock gates")
    return lines


def model(cell):
    ports, outputs = [], []
    for pin in cell.find("pin"):
        direction = pin.attrs.get("direction")
        name, width = port_width(pin.name())
        if direction == "input":
            ports.append(f"input {width}{name}")
        elif direction == "output":
            ports.append(f"output {width}{name}")
            outputs.append(pin)
        elif direction == "internal":
            continue
        else:
            raise LibertyError(f"{cell.name()}: pin {pin.name()} has direction {direction}")
        if "three_state" in pin.attrs:
            raise LibertyError(f"{cell.name()}: three-state pin {pin.name()} is not modelled")

    lines = [f"module {cell.name()} ({', '.join(ports)});"]
    if "clock_gating_integrated_cell" in cell.attrs:
        lines += clock_gate(cell)
    else:
        lines += storage(cell)
        for pin in outputs:
            function = pin.attrs.get("function")
            if function is None:
                raise LibertyError(f"{cell.name()}: output {pin.name()} has no function")
            lines.append(f"  assign {pin.name()} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--macro", action="append", default=[])
    args = parser.parse_args()

    for path in (args.liberty, args.netlist):
        if not Path(path).is_file():
            sys.exit(f"cell_models: {path} is missing")

    wanted = [name for name in used_cells(args.netlist) if name not in args.macro]
    try:
        found = cells(args.liberty, wanted)
        missing = sorted(set(wanted) - set(found))
        if missing:
            raise LibertyError(f"not in {args.liberty}: {' '.join(missing)}")
        text = "\n\n".join(model(found[name]) for name in wanted)
    except LibertyError as error:
        sys.exit(f"cell_models: {error}")

    header = ("// Cell models for Verilator, written by scripts/cell_models.py from\n"
              f"// {args.liberty}\n/* verilator lint_off DECLFILENAME */\n/* verilator lint_off UNUSEDSIGNAL */\n")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + text + "\n")
    print(f"cell_models: {len(wanted)} cells from {Path(args.liberty).name}")


if __name__ == "__main__":
    main()
