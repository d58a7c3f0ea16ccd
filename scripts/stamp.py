#!/usr/bin/env python3
"""Write a stage's input stamp, and touch it only when the inputs' content has changed.

A make stage depends on its stamp, not on the dates of its inputs, so it reruns exactly when a
netlist, constraint, script, setting or view that it reads has changed.
"""
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    lines = [f"setting {setting}" for setting in args.setting]
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        sys.exit(f"stamp {args.output}: missing input {' '.join(missing)}")
    lines += [f"{digest(name)}  {name}" for name in sorted(set(args.files))]
    text = "\n".join(lines) + "\n"

    old = args.output.read_text() if args.output.is_file() else ""
    if old == text:
        return
    if old:
        changed = set(text.splitlines()) ^ set(old.splitlines())
        names = sorted({line.split(None, 1)[1] for line in changed if line})
        shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        print(f"{args.output.name}: inputs changed: {shown}")
    else:
        print(f"{args.output.name}: first build")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.output.with_suffix(".new")
    temporary.write_text(text)
    temporary.replace(args.output)


if __name__ == "__main__":
    main()
