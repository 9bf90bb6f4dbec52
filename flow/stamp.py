#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stamp holds a digest of the command and of every input file's content.
A stage whose stamp matches and whose outputs all exist is skipped, whatever
the files' dates say.
"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(command, inputs):
    total = hashlib.sha256(command.encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} is missing")
        total.update(name.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     usage="%(prog)s STAMP [--inputs FILE ...] [--outputs FILE ...] -- COMMAND")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = " ".join(argv[split + 1:])
    if not command:
        parser.error("no command after --")

    stamp = Path(args.stamp)
    current = digest(command, args.inputs)
    outputs_present = all(Path(name).is_file() for name in args.outputs)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == current:
        print(f"{stamp.stem}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command, shell=True)
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in args.outputs if not Path(name).is_file()]
    if missing:
        print(f"stamp: {stamp.stem} did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
