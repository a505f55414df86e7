#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of the kit cells and macros."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"

# metal fill goes to the kit's fill layers (cmmN.fill), which the platform's map lacks
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
FILL_DATATYPE = 28

# pins of the block itself are drawn on datatype 16 alone
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--out", required=True, type=Path, help="GDS to write")
    parser.add_argument("--work", type=Path, help="folder for the technology copies; default: the GDS's folder")
    parser.add_argument("--lef", action="append", type=Path, default=[],
                        help="LEF files, technology first; default: the kit's and every views/*.lef beside the DEF")
    parser.add_argument("--gds", action="append", type=Path, default=[],
                        help="GDS libraries; default: the kit's cells")
    parser.add_argument("--gds-dir", action="append", type=Path, default=[],
                        help="folders where a macro's layout is NAME.gds; default: the kit's SRAM macros")
    parser.add_argument("--lyt", type=Path, default=PLATFORM / "sky130hd.lyt", help="KLayout technology")
    return parser.parse_args()


def technology_copy(lyt, work, lefs):
    """The platform's technology in the work folder, with absolute LEF paths and the fill layers mapped."""
    work.mkdir(parents=True, exist_ok=True)
    text = lyt.read_text()
    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    if properties:
        shutil.copy(lyt.parent / properties.group(1), work / properties.group(1))
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{work}</base-path>", text)
    fills = "".join(f";'{name}.FILL : {layer}/{FILL_DATATYPE}'" for name, layer in FILL_LAYERS.items())
    text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\()(.*?)(\)</layer-map>)",
                          lambda m: m.group(1) + m.group(2) + fills + m.group(3), text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{lyt}: no LEF/DEF layer map")
    text = re.sub(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef.resolve()}</lef-files>" for lef in lefs), text)
    copy = work / lyt.name
    copy.write_text(text)
    return copy


def main():
    args = arguments()
    work = args.work or args.out.parent
    lefs = args.lef or [PDK / "sky130_fd_sc_hd" / "techlef" / "sky130_fd_sc_hd__nom.tlef",
                        PDK / "sky130_fd_sc_hd" / "lef" / "sky130_fd_sc_hd.lef",
                        *sorted((args.def_file.parent / "views").glob("*.lef"))]
    libraries = args.gds or [PDK / "sky130_fd_sc_hd" / "gds" / "sky130_fd_sc_hd.gds"]
    macro_dirs = args.gds_dir or [PDK / "sky130_sram_macros" / "gds"]
    for path in [args.def_file, args.lyt, *lefs, *libraries]:
        if not path.is_file():
            sys.exit(f"missing {path}")

    # the DEF, with the LEF views as placeholders
    technology = db.Technology()
    technology.load(str(technology_copy(args.lyt, work, lefs)))
    options = technology.load_layout_options
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()

    # the reader puts metal fill into a cell of its own, which the decks want in the top cell
    fill_cell = layout.cell(f"{top.name}_DEF_FILL")
    if fill_cell is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        fill_cell.delete()
    masters = {layout.cell(index).name for index in top.each_child_cell()}

    # kit and macro layouts replace the placeholders of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    sources = list(libraries)
    for name in sorted(masters):
        for folder in macro_dirs:
            if (folder / f"{name}.gds").is_file():
                sources.append(folder / f"{name}.gds")
                break
    drawn = set()
    for source in sources:
        library = db.Layout()
        library.read(str(source))
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(str(source), merge)

    # what the libraries brought but the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = sorted(name for name in masters - drawn if not name.startswith("VIA_"))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    for name, number in PIN_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))

    fill_shapes = 0
    for number in FILL_LAYERS.values():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is not None:
            fill_shapes += top.shapes(index).size()

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"{args.out}: top {top.name}, {len(masters)} masters, {top.child_instances()} instances, "
          f"{fill_shapes} fill shapes")


if __name__ == "__main__":
    main()
