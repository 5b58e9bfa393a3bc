#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  SLVT share and utilization from a DEF
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def fail(message):
    print(f"slvt_share_pct - limit - FAIL ({message})")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("no UNITS line")
    scale = float(units.group(1))

    # Core area from the rows' extent
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    rows = 0
    sites = {}
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        x, y, across, up, step_x, step_y = (int(v) for v in (x, y, across, up, step_x, step_y))
        sites.setdefault(site, None)
        low_x = min(low_x, x)
        low_y = min(low_y, y)
        high_x = max(high_x, x + across * step_x)
        high_y = max(high_y, y + up * step_y)
        rows += 1
    if not rows:
        raise ValueError("no ROW lines")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unparsed component: {entry.strip()[:60]}")
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS says {section.group(1)}, found {len(components)}")
    return scale, (low_x, low_y, high_x, high_y), components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--lef", action="append",
                        help="LEF files with the cell and macro sizes (default: the platform's)")
    parser.add_argument("--limit", type=float, default=32.0, help="SLVT share in percent")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    try:
        sizes = read_sizes(lefs)
        scale, core, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        fail(str(error))

    cells = slvt = unplaced = 0
    area = 0.0
    missing = set()
    for name, master, placed in components:
        if master not in sizes:
            missing.add(master)
            continue
        if PHYSICAL.match(master):
            continue
        if not placed:
            unplaced += 1
        area += sizes[master]
        if TAP.match(master) or not STANDARD.search(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
    if unplaced:
        fail(f"{unplaced} instances are not placed")
    if not cells:
        fail("no standard cells")

    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale / scale
    share = 100.0 * slvt / cells
    utilization = 100.0 * area / core_area
    result = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_cells {slvt} standard_cells {cells} utilization_pct {utilization:.1f} "
          f"core_um2 {core_area:.0f}")
    print(f"slvt_share_pct {share:.1f} limit {args.limit:g} {result}")
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
