#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan, pin, tap and scan chain checks
# ----------------------------------------------------------------------------

import argparse
import bisect
import glob
import os
import re
import sys
from collections import defaultdict

MACROS = {"fakeram7_128x64": 8, "fakeram7_256x32": 2, "fakeram7_64x28": 2}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


# ---------------------------------------------------------------- Settings ---
def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_number(name):
    return int(name.lstrip("M"))


# -------------------------------------------------------------------- LEF ---
def read_sizes(platform):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(platform, "lef", name + ".lef") for name in MACROS]
    for path in files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# -------------------------------------------------------------------- DEF ---
class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wired_layers = defaultdict(set)
        self.parse(path)

    def parse(self, path):
        section = None
        record = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / self.units for word in words if re.match(r"^-?\d", word)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    self.rows.append(self.row(words))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if record:
                    self.store(section, record)
                    record = []
                section = None
                continue
            if words[0] == "-" and record:
                self.store(section, record)
                record = []
            record.extend(words)
        if record:
            self.store(section, record)

    def row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count, step = int(words[7]), float(words[11]) / self.units
        return (x, y, x + count * step, words[5])

    def store(self, section, words):
        if section == "COMPONENTS":
            self.component(words)
        elif section == "PINS":
            self.pin(words)
        elif section == "NETS":
            self.net(words)

    def component(self, words):
        name, master = words[1], words[2]
        entry = {"master": master, "place": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["place"] = (float(words[index + 2]) / self.units,
                                  float(words[index + 3]) / self.units)
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                start = index + 2 if words[index + 1] == "SOFT" else index + 1
                entry["halo"] = [float(value) / self.units for value in words[start:start + 4]]
        self.components[name] = entry

    def pin(self, words):
        name = words[1]
        entry = {"net": None, "layer": None, "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                entry["place"] = (float(words[index + 2]) / self.units,
                                  float(words[index + 3]) / self.units)
        self.pins[name] = entry

    def net(self, words):
        name = words[1]
        terms = []
        index = 2
        while index < len(words) and words[index] != "+" and words[index] != ";":
            if words[index] == "(":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        self.nets[name] = terms
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                self.wired_layers[name].add(words[index + 1])


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


# ---------------------------------------------------------------- Checker ---
class Checker:
    def __init__(self, settings, sizes, outline_fixed=False):
        self.settings = settings
        self.outline_fixed = outline_fixed
        self.sizes = sizes
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def number(self, name):
        return float(self.settings[name])

    def box(self, name):
        return tuple(float(value) for value in self.settings[name].split())

    # A gap narrower than both keep-outs and one row holds no cells
    def flush(self):
        return 2 * self.number("macro_halo") + 0.27

    # Settings held to the plan
    def check_settings(self):
        if self.number("target_util") != 54.0:
            self.fault(f"target utilization is {self.settings['target_util']}, not 54")
        core = self.box("core_area")
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        if abs(aspect - 1.5) > 0.015:
            self.fault(f"core aspect ratio is {aspect:.3f}, not 1.5")
        if self.number("max_util") <= self.number("target_util"):
            self.fault("maximum starting utilization is not above the target")
        if self.number("min_channel") < 14.0:
            self.fault("minimum macro channel is under 14 um")
        if self.number("macro_channel") < self.number("min_channel"):
            self.fault("macro channel setting is under the minimum channel")
        if int(self.number("scan_chains")) != 8:
            self.fault("scan chain count is not 8")
        for key in ("signal_layers", "clock_layers"):
            low, high = self.settings[key].split("-")
            if layer_number(low) < 1 or layer_number(high) != 7:
                self.fault(f"{key} {self.settings[key]} is not within M1 to M7 up to M7")
        if self.settings.get("highest_layer") != "M7":
            self.fault("highest signal layer is not M7")

    # Fixed outline, and utilization at the floorplan before taps, buffers
    # and tree
    def check_utilization(self, design):
        die = self.box("die_area")
        if design.die is None or any(abs(a - b) > 0.0005 for a, b in zip(design.die, die)):
            self.fault(f"die {design.die} is not the fixed outline {die}")
        rows = design.rows
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
        if any(abs(a - b) > 0.0005 for a, b in zip(core, self.box("core_area"))):
            self.fault(f"core {tuple(round(v, 3) for v in core)} is not the fixed core "
                       f"{self.box('core_area')}")
        area = 0.0
        for component in design.components.values():
            master = component["master"]
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            width, height = self.sizes[master]
            area += width * height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * area / core_area
        self.notes.append(f"starting utilization {utilization:.2f}% against "
                          f"{self.settings['target_util']}% in the {core_area:.0f} um2 core "
                          f"({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), die "
                          f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
        # A later netlist in an outline fixed by an earlier release only has
        # to fit it, as a speed grade does
        if self.outline_fixed:
            if utilization > self.number("max_util"):
                self.fault(f"starting utilization {utilization:.2f}% is above the "
                           f"{self.settings['max_util']}% that the fixed outline allows")
        elif abs(utilization - self.number("target_util")) > 1.0:
            self.fault(f"starting utilization {utilization:.2f}% is not within 1% of "
                       f"{self.settings['target_util']}%")
        return core

    # Macro count, orientation, channels and keep-outs
    def check_macros(self, design, core):
        macros = {name: c for name, c in design.components.items() if c["master"] in MACROS}
        for master, count in MACROS.items():
            found = sum(1 for c in macros.values() if c["master"] == master)
            if found != count:
                self.fault(f"{found} instances of {master}, expected {count}")
        boxes = {name: box_of(c, self.sizes) for name, c in macros.items()}
        minimum = self.number("min_channel")
        halo = self.number("macro_halo")

        for name, c in macros.items():
            if c["orient"] not in ("N", "FN"):
                self.fault(f"{name} has orientation {c['orient']}, not R0 or MY")
            if c["halo"] is None or min(c["halo"]) < halo - 1e-6:
                self.fault(f"{name} has no keep-out of {halo} um")
            box = boxes[name]
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or \
               box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                self.fault(f"{name} leaves the core")
            for edge, gap in (("west", box[0] - core[0]), ("east", core[2] - box[2]),
                              ("south", box[1] - core[1]), ("north", core[3] - box[3])):
                if self.flush() < gap < minimum:
                    self.fault(f"{name} stands {gap:.2f} um from the {edge} core edge")

        names = sorted(boxes)
        for first_index, first in enumerate(names):
            a = boxes[first]
            for second in names[first_index + 1:]:
                b = boxes[second]
                overlap_x = min(a[2], b[2]) - max(a[0], b[0])
                overlap_y = min(a[3], b[3]) - max(a[1], b[1])
                if overlap_x > 1e-6 and overlap_y > 1e-6:
                    self.fault(f"{first} overlaps {second}")
                elif overlap_y > 1e-6:
                    gap = max(a[0], b[0]) - min(a[2], b[2])
                    if self.flush() < gap < minimum:
                        self.fault(f"channel of {gap:.2f} um between {first} and {second}")
                elif overlap_x > 1e-6:
                    gap = max(a[1], b[1]) - min(a[3], b[3])
                    if self.flush() < gap < minimum:
                        self.fault(f"channel of {gap:.2f} um between {first} and {second}")

        # Pins face a channel: R0 pins on the west edge, MY on the east edge
        for name, c in macros.items():
            box = boxes[name]
            facing_west = c["orient"] == "N"
            free = (box[0] - core[0]) if facing_west else (core[2] - box[2])
            for other, b in boxes.items():
                if other == name or min(box[3], b[3]) - max(box[1], b[1]) <= 1e-6:
                    continue
                if facing_west and b[2] <= box[0] + 1e-6:
                    free = min(free, box[0] - b[2])
                if not facing_west and b[0] >= box[2] - 1e-6:
                    free = min(free, b[0] - box[2])
            if free < minimum:
                self.fault(f"pins of {name} face {free:.2f} um of room, under {minimum} um")

        # Band placement: memories on the north and south edges only
        band_low, band_high = core[1], core[3]
        for name, c in macros.items():
            box = boxes[name]
            if c["master"] == "fakeram7_64x28":
                if box[1] - core[1] > self.flush():
                    self.fault(f"tap bank {name} is not on the south edge")
                band_low = max(band_low, box[3])
            else:
                band_high = min(band_high, box[1])
        self.notes.append(f"macro-free band {band_low:.1f} to {band_high:.1f} um")

        # Rows kept out of every macro and its keep-out
        for row in design.rows:
            for name, box in boxes.items():
                if row[0] < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < row[2] and \
                   row[1] < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < row[1] + 0.27:
                    self.fault(f"row at y={row[1]:.3f} enters the keep-out of {name}")
                    break

    # Taps: every row piece holds one, and every cell is in reach along both wells
    def check_taps(self, design):
        reach = self.number("tap_reach")
        pieces = defaultdict(list)
        for row in design.rows:
            pieces[round(row[1], 3)].append(row)
        taps = defaultdict(list)
        cells = []
        for c in design.components.values():
            if c["place"] is None or c["master"] in MACROS:
                continue
            width, _ = self.sizes[c["master"]]
            x, y = c["place"]
            if c["master"].startswith("TAPCELL"):
                taps[round(y, 3)].append(x + width / 2)
            elif not c["master"].startswith(("FILLER", "DECAP")):
                cells.append((x + width / 2, round(y, 3)))
        for key in taps:
            taps[key].sort()

        empty = 0
        for y, rows in pieces.items():
            for row in rows:
                line = taps.get(y, [])
                start = bisect.bisect_left(line, row[0])
                if start >= len(line) or line[start] > row[2]:
                    empty += 1
        if empty:
            self.fault(f"{empty} row pieces hold no tap")

        def nearest(x, y):
            line = taps.get(y, [])
            index = bisect.bisect_left(line, x)
            best = float("inf")
            for candidate in line[max(index - 1, 0):index + 1]:
                best = min(best, abs(candidate - x))
            return best

        far = 0
        for x, y in cells:
            below = min(nearest(x, y), nearest(x, round(y - 0.27, 3)))
            above = min(nearest(x, y), nearest(x, round(y + 0.27, 3)))
            if max(below, above) > reach:
                far += 1
        if far:
            self.fault(f"{far} cells lie over {reach} um from a tap along a well")
        self.notes.append(f"{sum(len(v) for v in taps.values())} taps, {len(cells)} cells checked")

    # Pin sides and lane order
    def check_pins(self, design):
        die = design.die
        side = {}
        for name, pin in design.pins.items():
            if name in ("VDD", "VSS") or pin["place"] is None:
                continue
            x, y = pin["place"]
            gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side[name] = min(gaps, key=gaps.get)

        west = ["clk_smp", "rst_n"] + [f"adc_data[{bit}]" for bit in range(48)] + ["adc_valid"]
        east = [f"chz_data[{bit}]" for bit in range(48)] + ["chz_valid"]
        for name, where in side.items():
            expected = "west" if name in west else "east" if name in east else "south"
            if where != expected:
                self.fault(f"pin {name} is on the {where} edge, not {expected}")
        for group in (west, east):
            missing = [name for name in group if name not in side]
            if missing:
                self.fault(f"pins missing: {' '.join(missing[:4])}")
                continue
            heights = [design.pins[name]["place"][1] for name in group]
            if any(upper <= lower for upper, lower in zip(heights, heights[1:])):
                self.fault(f"pins from {group[0]} are not in lane order north to south")
        for bit in range(48):
            a = design.pins.get(f"adc_data[{bit}]")
            b = design.pins.get(f"chz_data[{bit}]")
            if a and b and a["place"] and b["place"] and abs(a["place"][1] - b["place"][1]) > 1.0:
                self.fault(f"lane bit {bit} leaves at another height than it enters")
        scan = [design.pins.get(f"scan_in[{chain}]") for chain in range(8)]
        if all(pin and pin["place"] for pin in scan):
            xs = [pin["place"][0] for pin in scan]
            if xs != sorted(xs):
                self.fault("scan inputs are not in chain order along the south edge")

    # Chains from scan_in[i] to scan_out[i]
    def check_chains(self, design):
        loads = defaultdict(list)
        net_of = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                net_of[(inst, pin)] = net
                loads[net].append((inst, pin))
        master = {name: c["master"] for name, c in design.components.items()}
        pin_net = {name: pin["net"] for name, pin in design.pins.items()}

        def next_scan(net, seen):
            queue = [net]
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            return ("out", pin)
                        continue
                    cell = master.get(inst, "")
                    if cell.startswith("SDF") and pin == "SI":
                        return ("flop", inst)
                    if PASS_THROUGH.match(cell) and pin == "A":
                        output = net_of.get((inst, "Y"))
                        if output:
                            queue.append(output)
            return None

        flops = {name for name, cell in master.items() if cell.startswith("SDF")}
        # The clock unit's register ahead of the root gates stays out of the chains
        plain = [name for name, cell in master.items()
                 if re.match(r"^DFF[HL]QN", cell) and not name.startswith("u_clocks.")]
        if plain:
            self.fault(f"{len(plain)} flops were not swapped to scan flops, such as {plain[0]}")
        visited = set()
        lengths = []
        chains = int(self.number("scan_chains"))
        for chain in range(chains):
            net = pin_net.get(f"scan_in[{chain}]")
            order = []
            end = None
            while net:
                step = next_scan(net, set())
                if step is None:
                    break
                if step[0] == "out":
                    end = step[1]
                    break
                inst = step[1]
                if inst in visited:
                    self.fault(f"chain {chain} runs into {inst} a second time")
                    break
                visited.add(inst)
                order.append(inst)
                net = net_of.get((inst, "QN"))
            lengths.append(len(order))
            if end != f"scan_out[{chain}]":
                self.fault(f"chain {chain} does not reach scan_out[{chain}] "
                           f"(ends after {len(order)} flops at {end})")
            edges = ["L" if master[name].startswith("SDFL") else "H" for name in order]
            if "HL" in "".join(edges):
                self.fault(f"chain {chain} has a falling-edge flop after a rising-edge one")
            if order and "u_stage1" in order[-1]:
                self.fault(f"chain {chain} ends on synchronizer stage {order[-1]}")
        missing = len(flops - visited)
        if missing:
            self.fault(f"{missing} scan flops are on no chain")
        if lengths and max(lengths) - min(lengths) > 1:
            self.fault(f"chain lengths {lengths} are not balanced")
        self.notes.append(f"chain lengths {lengths}")

        # Enable tree
        enable = pin_net.get("scan_en")
        reached = 0
        widest = 0
        queue = [enable] if enable else []
        while queue:
            net = queue.pop()
            widest = max(widest, len(loads[net]))
            for inst, pin in loads[net]:
                cell = master.get(inst, "")
                if cell.startswith("SDF") and pin == "SE":
                    reached += 1
                elif PASS_THROUGH.match(cell) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        if reached != len(flops):
            self.fault(f"scan_en reaches {reached} of {len(flops)} scan flops")
        if widest > 2 * int(self.number("scan_leaf_fanout")):
            self.fault(f"a scan_en net drives {widest} pins; the enable has no buffer tree")

    # No signal wire above M7
    def check_routing(self, design):
        top = layer_number(self.settings["highest_layer"])
        for net, layers in design.wired_layers.items():
            if net in ("VDD", "VSS"):
                continue
            high = [layer for layer in layers if re.match(r"^M\d+$", layer) and layer_number(layer) > top]
            if high:
                self.fault(f"net {net} is routed on {', '.join(sorted(high))}")
                break


# ------------------------------------------------------------------- Main ---
def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of a placed stage")
    parser.add_argument("--routed", help="DEF of a routed stage")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--outline-fixed", action="store_true",
                        help="the outline is an earlier release's: hold the utilization under max_util only")
    parser.add_argument("--max-util", help="replaces the settings' max_util")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.max_util:
        settings["max_util"] = args.max_util
    checker = Checker(settings, read_sizes(args.platform), args.outline_fixed)
    checker.check_settings()
    core = None
    if args.floorplan:
        design = Def(args.floorplan)
        core = checker.check_utilization(design)
        checker.check_macros(design, core)
        checker.check_pins(design)
    if args.placed:
        design = Def(args.placed)
        if core is None:
            core = checker.check_utilization(design)
        checker.check_macros(design, core)
        checker.check_taps(design)
        checker.check_pins(design)
        checker.check_chains(design)
    if args.routed:
        checker.check_routing(Def(args.routed))

    for note in dict.fromkeys(checker.notes):
        print(f"note: {note}")
    for fault in dict.fromkeys(checker.faults):
        print(f"FAIL: {fault}")
    print("floorplan check " + ("failed" if checker.faults else "passed"))
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
