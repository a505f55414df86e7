#!/usr/bin/env python3
"""Digest of the released sources, so that a later release can show that they are unchanged."""

import argparse
import hashlib
import os
import sys

FOLDERS = ("rtl", "tb", "model", "constraints")
GENERATOR = "scripts/source_digest.py write"


def digests(root):
    found = {}
    for folder in FOLDERS:
        top = os.path.join(root, folder)
        if not os.path.isdir(top):
            raise FileNotFoundError(f"no folder {top}")
        for base, dirs, files in os.walk(top):
            dirs[:] = sorted(name for name in dirs if name != "__pycache__")
            for name in sorted(files):
                if name.endswith(".pyc"):
                    continue
                path = os.path.join(base, name)
                with open(path, "rb") as handle:
                    found[os.path.relpath(path, root)] = hashlib.sha256(handle.read()).hexdigest()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("write", "compare"))
    parser.add_argument("--root", default=".")
    parser.add_argument("--ref", required=True)
    args = parser.parse_args()
    try:
        now = digests(args.root)
    except OSError as error:
        sys.exit(f"source digest: FAIL: {error}")
    if args.command == "write":
        with open(args.ref, "w") as handle:
            handle.write(f"# released sources, written by {GENERATOR}\n")
            for path, digest in sorted(now.items()):
                handle.write(f"{digest}  {path}\n")
        print(f"source digest: {len(now)} files written to {args.ref}")
        return
    try:
        lines = [line.split() for line in open(args.ref) if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"source digest: FAIL: {error}")
    if not lines or any(len(line) != 2 for line in lines):
        sys.exit(f"source digest: FAIL: {args.ref} is empty or unreadable")
    released = {path: digest for digest, path in lines}
    changed = sorted(path for path in released if path in now and now[path] != released[path])
    missing = sorted(set(released) - set(now))
    added = sorted(set(now) - set(released))
    for label, paths in (("changed", changed), ("missing", missing), ("added", added)):
        for path in paths:
            print(f"  {label}: {path}")
    if changed or missing or added:
        sys.exit(f"source digest: FAIL: {len(changed)} changed, {len(missing)} missing, {len(added)} added against {args.ref}")
    print(f"source digest: PASS, {len(now)} files of {', '.join(FOLDERS)} as released ({args.ref})")


if __name__ == "__main__":
    main()
