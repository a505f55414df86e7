#!/usr/bin/env python3
"""The errata section of the interface, for the hand-off."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.doc).read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Errata" and re.fullmatch(r"([=\-~^])\1+", lines[index + 1].strip()):
            start = index
            mark = lines[index + 1].strip()[0]
            break
    if start is None:
        sys.exit(f"errata table: FAIL: no Errata section in {args.doc}")
    end = len(lines)
    for index in range(start + 2, len(lines) - 1):
        underline = lines[index + 1].strip()
        if lines[index].strip() and underline and re.fullmatch(re.escape(mark) + "+", underline):
            end = index
            break
    section = lines[start:end]
    if not any(line.lstrip().startswith(("*", "|", "+")) for line in section):
        sys.exit("errata table: FAIL: the Errata section holds no table")
    with open(args.out, "w") as handle:
        handle.write(f".. taken from the interface's Errata section by scripts/errata_table.py\n\n")
        handle.write("\n".join(section).rstrip() + "\n")
    print(f"errata table: {len(section)} lines written to {args.out}")


if __name__ == "__main__":
    main()
