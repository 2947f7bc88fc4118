#!/usr/bin/env python3
"""GDS merge"""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path, help="platform folder with lef/, gds/ and KLayout/")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="routed DEF")
    parser.add_argument("--lef", nargs="*", default=[], type=pathlib.Path, help="LEF files of macros")
    parser.add_argument("--gds", nargs="*", default=[], type=pathlib.Path, help="GDS files of macros")
    parser.add_argument("--vt", nargs="*", default=["L"], help="cell flavours whose LEF and GDS are read")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="regular expressions of cells that may have no GDS")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="merged GDS")
    args = parser.parse_args()

    # Take the reader options and layer map from the platform's technology
    technology = db.Technology()
    technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [args.platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [args.platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in args.vt]
    lefs += args.lef
    config.lef_files = [str(path.resolve()) for path in lefs]
    config.read_lef_with_def = False

    # Read the routed design
    print(f"merge: reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")

    # Read the cells' layouts
    library = db.Layout()
    gds_files = [args.platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in args.vt] + args.gds
    for path in gds_files:
        print(f"merge: reading {path}", flush=True)
        library.read(str(path))

    # Put each cell's own layout in place of its LEF view; via cells stay as read
    masters = set()
    for path in lefs[1:]:
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                masters.add(words[1])
    missing = []
    kept = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        source = library.cell(cell.name)
        if source is None:
            if any(re.fullmatch(pattern, cell.name) for pattern in args.allow_empty):
                kept.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"merge: no GDS for {', '.join(sorted(missing))}")
    for name in kept:
        print(f"merge: {name} has no GDS and keeps the pins of its LEF")

    # Drop any top cell that the DEF did not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"merge: {replaced} cells from GDS, written to {args.out}")


if __name__ == "__main__":
    main()
