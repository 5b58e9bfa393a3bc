# ----------------------------------------------------------------------------
# merge_gds.py  Stream the final DEF with the cell layouts
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import sys

import klayout.db as db

MEMORIES = ("fakeram7_128x64", "fakeram7_256x32", "fakeram7_64x28")


def main():
    parser = argparse.ArgumentParser(description="Merge the final DEF with the cell GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    # Technology and LEF views, named with full paths so that the streaming
    # works from any folder
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", name + ".lef") for name in MEMORIES]
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the empty cells that the DEF left
    for path in sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(path)

    # The memories have no layout in the kit, so they stay empty cells for
    # the SoC to fill. Drawn from their LEF, the abstracts' own signal pins
    # stand 24 nm from their supply stripes on M4 and would read as spacing
    # faults of the block.
    for name in MEMORIES:
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        if index is not None:
            layout.cell(index).clear()

    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in MEMORIES:
            empty.append(cell.name)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(set(empty) & used)
    if missing:
        print("cells without layout: " + " ".join(missing[:10]))
        return 1

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells():
            cell.prune_cell()
    layout.write(args.out)
    print(f"wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
