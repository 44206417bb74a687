#!/usr/bin/env python3
"""Buffer read to port and phase update latency, monitored on the RTL bench in Verilator.

    latency_check.py --out build/latency_check [--test workload ...] [--swap rtl/FILE=COPY ...]
"""
import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
from liberty import LibertyError, cells  # noqa: E402
from result1 import CheckError, kit, run  # noqa: E402

MONITOR = "tests/latency_monitor.sv"
CLOCK_GATE = "sg13g2_slgcp_1"

# LLR_DELAY above 4P lets symbol n + 4 rewrite the slot and the phasor row
# before the burst of n, which leaves those LLRs undefined.
SKIPPED = {"overrun"}

READ_LINE = re.compile(r"LATENCY READ beats (\d+) bursts (\d+) macro (\d+) worst (\d+) best (\d+) first (\d+) "
                       r"limit (\d+)$")
PHASE_LINE = re.compile(r"LATENCY PHASE updates (\d+) worst (\d+) combiner (\d+) limit (\d+) bursts (\d+) "
                        r"margin (-?\d+) takes (\d+) margin (-?\d+) skipped (\d+)$")
ERRORS_LINE = re.compile(r"LATENCY ERRORS (\d+)$")
VERDICT_LINE = re.compile(r"LATENCY (PASS|FAIL)$")
ERROR_LINE = re.compile(r"LATENCY ERROR .*")
BENCH_LINE = re.compile(r"BENCH (PASS|FAIL.*)$")
SIMULATOR_ERROR = re.compile(r".*%(Error|Fatal)(-\w+)?: .*")
READ_FIELDS = ["beats", "bursts", "macro", "worst", "best", "first", "limit"]
PHASE_FIELDS = ["updates", "worst", "combiner", "limit", "bursts", "margin", "takes", "take_margin", "skipped"]


def sources(design, swaps, out):
    """RTL with any swapped files, the macro models and a clock-gate model from Liberty."""
    files = list(design["files"])
    for original, copy in swaps.items():
        if original not in files:
            raise CheckError(f"{original} is not an RTL file of {design['top']}")
        files[files.index(original)] = copy
    for name in files + design["bench"]["files"] + [MONITOR]:
        if not Path(name).is_file():
            raise CheckError(f"{name} is missing")

    settings = kit("ihp")
    macros = [settings["macro_dir"] / f"{macro}.v" for macro in design.get("macros", [])]
    for path in macros + settings["extra"] + [settings["liberty"]]:
        if not path.is_file():
            raise CheckError(f"kit file {path} is missing")

    # The RTL clock gate is a kit cell, so we model it as result1 does.
    try:
        found = cells(settings["liberty"], [CLOCK_GATE])
        if CLOCK_GATE not in found:
            raise CheckError(f"{CLOCK_GATE} is not in {settings['liberty']}")
        text = cell_models.model(found[CLOCK_GATE])
    except LibertyError as error:
        raise CheckError(f"clock gate model: {error}")
    gate = out / "cells.v"
    gate.write_text(f"// {CLOCK_GATE} from {settings['liberty']}\n{text}\n")

    return [str(gate)] + [str(path) for path in settings["extra"] + macros] + files


def build(design, files, out, jobs, timeout):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-O1", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "--Mdir", str(out / "obj"), "--top-module", bench["top"], "-o", "bench",
               *files, *bench["files"], MONITOR]
    started = time.time()
    run(command, out / "build.log", timeout)
    return out / "obj" / "bench", time.time() - started


def numbers(match, fields):
    return dict(zip(fields, (int(value) for value in match.groups())))


def simulate(binary, design, test, extra, out, timeout):
    log = out / f"{test}.log"
    started = time.time()
    result = {"test": test, "problems": [], "errors": [], "bench": None, "verdict": None, "simulator": []}

    # Verilator stops at the first failed RTL assertion unless told otherwise,
    # and the monitor would then print nothing. We let the run go on and count
    # those failures here.
    command = [str(binary), f"+test={test}", *extra, f"+period_ns={design['clocks'][0]['period_ns']}",
               "+verilator+error+limit+1000000"]
    try:
        run(command, log, timeout)
    except CheckError as error:
        result["problems"].append(str(error))
    result["seconds"] = time.time() - started
    if not log.is_file():
        result["problems"].append(f"{log} was not written")
        return result

    for line in log.read_text().splitlines()[1:]:
        line = line.strip()
        if match := READ_LINE.match(line):
            result["read"] = numbers(match, READ_FIELDS)
        elif match := PHASE_LINE.match(line):
            result["phase"] = numbers(match, PHASE_FIELDS)
        elif match := ERRORS_LINE.match(line):
            result["count"] = int(match.group(1))
        elif match := VERDICT_LINE.match(line):
            result["verdict"] = match.group(1)
        elif ERROR_LINE.match(line):
            result["errors"].append(line)
        elif match := BENCH_LINE.match(line):
            result["bench"] = match.group(1)
        elif SIMULATOR_ERROR.match(line):
            result["simulator"].append(line)
    judge(result, log)
    return result


def judge(result, log):
    problems = result["problems"]
    for key, name in (("read", "READ"), ("phase", "PHASE"), ("count", "ERRORS")):
        if key not in result:
            problems.append(f"no LATENCY {name} line in {log}")
    if result["verdict"] is None:
        problems.append(f"no LATENCY verdict in {log}")
    if result["bench"] is None:
        problems.append(f"no BENCH verdict in {log}")
    elif result["bench"] != "PASS":
        problems.append(f"BENCH {result['bench']}")

    read, phase = result.get("read"), result.get("phase")
    if read and (read["beats"] == 0 or read["bursts"] == 0):
        problems.append("no buffer read was checked")
    if phase and (phase["updates"] == 0 or phase["bursts"] == 0):
        problems.append("no phasor write was checked")
    if read and read["worst"] > read["limit"]:
        problems.append(f"read to port {read['worst']} cycles, above {read['limit']}")
    if phase and phase["worst"] > phase["limit"]:
        problems.append(f"phasor written {phase['worst']} cycles after the input, above {phase['limit']}")
    if result.get("count"):
        problems.append(f"{result['count']} monitor errors")
    if result["simulator"]:
        problems.append(f"{len(result['simulator'])} simulator errors, the first: {result['simulator'][0]}")
    result["passed"] = not problems and result["verdict"] == "PASS"


HEADER = (f"{'run':<11} {'result':<6} {'beats':>6} {'bursts':>6} {'read to port':>12} {'phasor writes':>13} "
          f"{'after input':>11} {'after combiner':>14} {'burst margin':>12} {'takes':>5} {'take margin':>11} "
          f"{'time':>6}")


def report(result):
    verdict = "PASS" if result.get("passed") else "FAIL"
    read, phase = result.get("read"), result.get("phase")
    if read and phase:
        burst_margin = phase["margin"] if phase["margin"] >= 0 else "-"
        take_margin = phase["take_margin"] if phase["take_margin"] >= 0 else "-"
        print(f"{result['test']:<11} {verdict:<6} {read['beats']:>6} {read['bursts']:>6} "
              f"{read['worst']:>7} / {read['limit']:<2} {phase['updates']:>13} "
              f"{phase['worst']:>5} / {phase['limit']:<3} {phase['combiner']:>14} {burst_margin:>12} "
              f"{phase['takes']:>5} {take_margin:>11} {result['seconds']:>4.1f} s")
    else:
        print(f"{result['test']:<11} {verdict:<6} {'no counts':>6}")
    for line in result["problems"] + result["errors"][:5]:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/latency_check")
    parser.add_argument("--test", action="append", default=[],
                        help="bench run, repeatable; every run of the design file but overrun by default")
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=COPY",
                        help="build with COPY in place of the RTL file, repeatable")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if shutil.which("verilator") is None:
            raise CheckError("verilator is not on PATH")
        if not Path(args.design).is_file():
            raise CheckError(f"{args.design} is missing")
        design = json.loads(Path(args.design).read_text())
        swaps = {}
        for swap in args.swap:
            original, _, copy = swap.partition("=")
            if not copy:
                raise CheckError(f"--swap {swap} is not RTL=COPY")
            swaps[original] = copy
        # A run's entry may carry more plusargs than +test= (a patched copy names its cases)
        runs = {}
        for entry in design["bench"]["plusargs"]:
            tokens = entry.split()
            names = [token.split("=", 1)[1] for token in tokens if token.startswith("+test=")]
            if names:
                runs[names[0]] = [token for token in tokens if not token.startswith("+test=")]
        tests = args.test or [test for test in runs if test not in SKIPPED]
        for test in tests:
            if test not in runs:
                raise CheckError(f"{test} is not a bench run of {args.design}")
        run_timeout = args.run_timeout if args.run_timeout is not None else int(design["bench"].get("seconds", 30))

        files = sources(design, swaps, out)
        for original, copy in swaps.items():
            print(f"latency-check: {copy} in place of {original}")
        binary, seconds = build(design, files, out, args.jobs, args.build_timeout)
        print(f"latency-check: built in {seconds:.0f} s")
    except CheckError as error:
        print(f"latency-check: FAIL, {error}")
        return 1

    print(HEADER)
    failed = []
    for test in tests:
        result = simulate(binary, design, test, runs[test], out, run_timeout)
        report(result)
        if not result.get("passed"):
            failed.append(test)

    total = f"{time.time() - started:.0f} s"
    if failed:
        print(f"latency-check: FAIL on {', '.join(failed)} ({total})")
        return 1
    print(f"latency-check: PASS, {len(tests)} runs ({total})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
