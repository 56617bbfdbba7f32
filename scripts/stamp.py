#!/usr/bin/env python3
"""Content stamp for make."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the content of its inputs or words changes, "
        "so that make redoes a stage by content and not by date.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--word", action="append", default=[],
                        help="a setting that counts as an input, such as a command line")
    args = parser.parse_args()

    lines = [f"word {word}" for word in args.word]
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
