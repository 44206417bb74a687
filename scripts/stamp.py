#!/usr/bin/env python3
"""Write a stage's key: a hash over its input files and settings.

The key file is rewritten only when the hash changes, so make sees a new date
on it exactly when some input's content changed.

    stamp.py KEY [FILE ...] [-- NAME=VALUE ...]
"""
import hashlib
import sys
from pathlib import Path


def main(argv):
    key = Path(argv[1])
    files, settings = argv[2:], []
    if "--" in files:
        at = files.index("--")
        files, settings = files[:at], files[at + 1:]

    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += settings
    text = "\n".join(lines) + "\n"

    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)
    print(f"stamp: {key} changed")


if __name__ == "__main__":
    main(sys.argv)
