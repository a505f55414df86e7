#!/usr/bin/env python3
"""Copy of the released sources with release 1.2's patches applied, and its design description."""

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ("rtl", "tb", "model", "constraints")


def relocate(path, prefix):
    top = path.split("/", 1)[0]
    return f"{prefix}/{path}" if top in SOURCES else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, under build/")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in the copy's design description")
    parser.add_argument("--flow", metavar="SETUP", help="the flow settings that the copy's design description names")
    parser.add_argument("--sdc", action="append", default=[], metavar="FILE",
                        help="the constraints that the copy's design description names, in place of the released ones")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = args.out.rstrip("/")
    if os.path.isabs(out) or out.startswith(".."):
        sys.exit("metal_copy: the copy must lie under the project, as a relative path")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for folder in SOURCES:
        shutil.copytree(folder, os.path.join(out, folder))

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"metal_copy: {patch} does not apply cleanly:\n{result.stdout}{result.stderr}")

    # the design description names the copy's files; test data stays shared
    design = json.load(open("design.json"))
    design["files"] = [relocate(path, out) for path in design["files"]]
    design["inc"] = [relocate(path, out) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, out) for path in bench["files"]]
    bench["inc"] = [relocate(path, out) for path in bench["inc"]]
    design["model"] = relocate(design["model"], out)
    design["flow"]["sdc"] = [relocate(path, out) for path in design["flow"]["sdc"]]
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if args.flow:
        design["flow"]["config"] = args.flow
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.clock:
        port, _, value = setting.partition("=")
        if port not in clocks:
            sys.exit(f"metal_copy: the design has no clock {port}")
        try:
            period = float(value)
        except ValueError:
            sys.exit(f"metal_copy: {setting} gives no period in ns")
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"metal_copy: {out} with {len(args.patches)} patches")


if __name__ == "__main__":
    main()
