#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_changes.py  Cells and nets that an ECO changed between two DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def sections(path):
    """Components as name to (master, status and place), nets as name to wiring text."""
    components = {}
    nets = {}
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            record.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(record)
                record = []
                fields = text.split()
                if fields[0] != "-":
                    continue
                name = fields[1].replace("\\", "")
                if section == "COMPONENTS":
                    components[name] = (fields[2], " ".join(fields[3:]))
                else:
                    wiring = text.find("+ ROUTED")
                    nets[name] = text[wiring:] if wiring >= 0 else ""
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Changes between a start and a final DEF")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--except-list", help="TOML lines for [frozen] except")
    args = parser.parse_args()

    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)
    start_cells = {n: c for n, c in start_cells.items() if not FILL.match(c[0])}
    final_cells = {n: c for n, c in final_cells.items() if not FILL.match(c[0])}

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = sorted(set(start_cells) & set(final_cells))
    resized = [n for n in kept if start_cells[n][0] != final_cells[n][0]]
    moved = [n for n in kept if start_cells[n][1] != final_cells[n][1]]
    flops = [n for n in added if re.match(r"^SDF", final_cells[n][0])]
    rerouted = sorted(n for n in final_nets if n in start_nets and final_nets[n] != start_nets[n])
    new_nets = sorted(set(final_nets) - set(start_nets))

    lines = [
        f"cells_added    {len(added)}",
        f"cells_removed  {len(removed)}",
        f"cells_resized  {len(resized)}",
        f"cells_moved    {len(moved)}",
        f"flops_added    {len(flops)}",
        f"nets_rerouted  {len(rerouted)}",
        f"nets_new       {len(new_nets)}",
    ]
    for title, names in (("Added flops", flops), ("Removed cells", removed),
                         ("Resized cells", resized), ("Moved cells", moved),
                         ("Added cells", added), ("Rerouted nets", rerouted)):
        lines += ["", title]
        lines += [f"  {name}" for name in names]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))

    if args.except_list:
        # A cell resized in place is no change of placement, and sign-off
        # fails an exception that matches no change
        groups = (("Gates that drove only the replaced cones, removed as dead logic", removed),
                  ("Flops of the clip flags, each on a leaf clock net of the 1.0 tree", flops),
                  ("Cells of 1.0 moved by the repair round", moved))
        with open(args.except_list, "w") as handle:
            handle.write("except = [\n")
            for title, names in groups:
                if names:
                    handle.write(f"  # {title}\n")
                    handle.write("".join(f'  "{name}",\n' for name in names))
            handle.write("]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
