#!/usr/bin/env python3
"""Run the kit update on the installed kit and on broken copies of it."""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "kit_update.py")
SPEC = os.path.join(ROOT, "doc", "specification.rst")
WORK = os.path.join(ROOT, "build", "tests", "kit")
LIBRARY = "sky130_fd_sc_hd"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
REMOVED_FAMILY = "a2bb2oi"


def run(name, arguments, expect_fail, message=None):
    command = [sys.executable, SCRIPT] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print("== %s: exit %d" % (name, result.returncode))
    sys.stdout.write(result.stdout + result.stderr)
    if expect_fail:
        passed = result.returncode == 1 and message in result.stderr
    else:
        passed = result.returncode == 0
    print("== %s: %s" % (name, "PASS" if passed else "FAIL"))
    return passed


def remove_cells(source, target, family):
    pattern = re.compile(r'\s*cell\s*\(\s*"%s__%s_\d+"\s*\)' % (LIBRARY, family))
    kept = []
    removed = 0
    depth = 0
    with open(source, newline="") as handle:
        for line in handle:
            if depth == 0 and pattern.match(line):
                removed += 1
                depth = line.count("{") - line.count("}")
                continue
            if depth > 0:
                depth += line.count("{") - line.count("}")
                continue
            kept.append(line)
    with open(target, "w", newline="") as handle:
        handle.writelines(kept)
    return removed


def main():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("kit test: PDK_ROOT is not set")
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    results = []

    # installed kit
    results.append(run("installed kit", ["--out", os.path.join(WORK, "good")], expect_fail=False))

    # kit copy without the a2bb2oi family
    kit = os.path.join(WORK, "bad_kit", "sky130A")
    cells = os.path.join(pdk_root, "sky130A", "libs.ref", LIBRARY)
    lib_dir = os.path.join(kit, "libs.ref", LIBRARY, "lib")
    os.makedirs(lib_dir)
    os.symlink(os.path.join(cells, "techlef"), os.path.join(kit, "libs.ref", LIBRARY, "techlef"))
    os.makedirs(os.path.join(kit, "libs.tech"))
    os.symlink(os.path.join(pdk_root, "sky130A", "libs.tech", "openlane"),
               os.path.join(kit, "libs.tech", "openlane"))
    for corner in CORNERS:
        name = "%s__%s.lib" % (LIBRARY, corner)
        removed = remove_cells(os.path.join(cells, "lib", name), os.path.join(lib_dir, name), REMOVED_FAMILY)
        if removed != 3:
            print("kit test: removed %d %s cells from %s, expected 3" % (removed, REMOVED_FAMILY, name))
            results.append(False)
    results.append(run("kit without %s" % REMOVED_FAMILY,
                       ["--kit-root", os.path.dirname(kit), "--out", os.path.join(WORK, "bad_kit_out")],
                       expect_fail=True, message="no cell of the named families %s" % REMOVED_FAMILY))

    # specification table without buf_1
    with open(SPEC) as handle:
        text = handle.read()
    row = "   * - ``buf_1``\n     - ``buf``\n     - smallest buffer\n"
    spec = os.path.join(WORK, "specification.rst")
    with open(spec, "w") as handle:
        handle.write(text.replace(row, ""))
    if row not in text:
        print("kit test: the specification has no row for buf_1")
        results.append(False)
    results.append(run("table without buf_1", ["--spec", spec, "--out", os.path.join(WORK, "bad_spec_out")],
                       expect_fail=True, message="buf_1 (buf, smallest buffer) is banned by rule but missing"))

    print("kit test: %d of %d passed" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
