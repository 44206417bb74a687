#!/usr/bin/env python3
"""Points the design.json of a patched copy at the files of the copy."""
import json
import sys
from pathlib import Path

CASES = "tests/cases"


def moved(value, copy):
    if isinstance(value, list):
        return [moved(item, copy) for item in value]
    if isinstance(value, str) and (copy / value).exists():
        return f"{copy}/{value}"
    return value


def main(argv):
    copy = Path(argv[1])
    path = copy / "design.json"
    design = json.loads(path.read_text())

    for key in ("files", "inc", "verilog", "spec", "model"):
        if key in design:
            design[key] = moved(design[key], copy)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = moved(bench[key], copy)

    # The bench reads its cases from tests/cases unless told otherwise.
    if f"{copy}/{CASES}" in bench.get("data", []):
        bench["plusargs"] = [f"{run} +cases={copy}/{CASES}" for run in bench["plusargs"]]

    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(sys.argv)
