#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off view checks against the routed layout
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

BLOCKED_LAYERS = ["M%d" % number for number in range(1, 9)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0015


class Report:
    def __init__(self):
        self.failures = defaultdict(list)
        self.notes = {}
        self.views = []

    def view(self, name):
        self.views.append(name)
        return lambda message: self.failures[name].append(message)

    def close(self):
        for name in self.views:
            problems = self.failures[name]
            print("%-18s %s  %s" % (name, "FAIL" if problems else "PASS", self.notes.get(name, "")))
            for message in problems[:20]:
                print("    " + message)
            if len(problems) > 20:
                print("    ... %d more" % (len(problems) - 20))
        failed = sum(1 for name in self.views if self.failures[name])
        print("%d passed, %d failed" % (len(self.views) - failed, failed))
        return 1 if failed else 0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def close_to(first, second):
    return abs(first - second) <= TOLERANCE


# ---------------------------------------------------------------- Netlist ---
def read_ports(path, design):
    ports = {}
    inside = False
    for line in open(path):
        if re.match(r"\s*module\s+%s\b" % re.escape(design), line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"\s*endmodule", line):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
        elif ports and re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
    return ports


# -------------------------------------------------------------------- DEF ---
def read_def(path):
    layout = {"die": None, "pins": {}, "routed": set()}
    units = 1000.0
    section = None
    pin = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.match(r"-?\d+$", word)]
                layout["die"] = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "NETS"):
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    name = words[1]
                    pin = {"direction": None, "use": None, "shapes": [], "origin": None}
                    layout["pins"].setdefault(name, []).append(pin)
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    layer = words[at + 1]
                    numbers = [float(word) / units for word in words[at + 2:] if re.match(r"-?\d+$", word)]
                    pin["shapes"].append((layer, numbers[:4]))
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        pin["origin"] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                if "ROUTED" in words and net is not None:
                    layout["routed"].add(net)
    for pins in layout["pins"].values():
        for pin in pins:
            x, y = pin["origin"]
            pin["shapes"] = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                             for layer, box in pin["shapes"]]
    return layout


# -------------------------------------------------------------------- LEF ---
def read_lef(path, design):
    abstract = {"size": None, "pins": {}, "blockages": defaultdict(list)}
    macro = False
    pin = None
    blockage = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] == design
        elif not macro:
            continue
        elif words[0] == "SIZE":
            abstract["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            abstract["pins"][words[1]] = pin
        elif words[0] == "OBS":
            blockage = True
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in abstract["pins"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and blockage:
            blockage = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if blockage:
                abstract["blockages"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    return abstract


def check_lef(path, design, layout, ports, fail):
    if not os.path.exists(path):
        return fail("missing " + path)
    abstract = read_lef(path, design)
    width, height = layout["die"]
    if abstract["size"] is None:
        return fail("no macro %s" % design)
    if not (close_to(abstract["size"][0], width) and close_to(abstract["size"][1], height)):
        fail("size %.3f x %.3f, die %.3f x %.3f" % (abstract["size"] + (width, height)))

    # Signal pins
    expected = set(ports) | set(SUPPLIES)
    for name in sorted(expected - set(abstract["pins"])):
        fail("pin %s missing" % name)
    for name in sorted(set(abstract["pins"]) - expected):
        fail("pin %s is no port" % name)
    for name, direction in sorted(ports.items()):
        pin = abstract["pins"].get(name)
        placed = layout["pins"].get(name)
        if pin is None or placed is None:
            continue
        if (pin["direction"] or "").lower() != direction:
            fail("pin %s direction %s, netlist %s" % (name, pin["direction"], direction))
        want = sorted(shape for each in placed for shape in each["shapes"])
        have = sorted(pin["shapes"])
        if len(want) != len(have) or any(
                a[0] != b[0] or not all(close_to(p, q) for p, q in zip(a[1], b[1]))
                for a, b in zip(want, have)):
            fail("pin %s shapes %s, layout %s" % (name, have, want))
        for layer, box in have:
            if not (close_to(box[0], 0) or close_to(box[1], 0)
                    or close_to(box[2], width) or close_to(box[3], height)):
                fail("pin %s on %s is off the die edge" % (name, layer))

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = abstract["pins"].get(name)
        if pin is None:
            continue
        if pin["use"] != use:
            fail("pin %s use %s, not %s" % (name, pin["use"], use))
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            fail("pin %s on %s, not %s" % (name, " ".join(layers) or "nothing", SUPPLY_LAYER))
        placed = [shape for each in layout["pins"].get(name, []) for shape in each["shapes"]]
        if len(placed) != len(pin["shapes"]):
            fail("pin %s has %d shapes, layout %d" % (name, len(pin["shapes"]), len(placed)))

    # Blockages
    for layer in BLOCKED_LAYERS:
        if not any(box[0] <= TOLERANCE and box[1] <= TOLERANCE and box[2] >= width - TOLERANCE
                   and box[3] >= height - TOLERANCE for box in abstract["blockages"].get(layer, [])):
            fail("%s is not blocked over the die" % layer)
    if abstract["blockages"].get(SUPPLY_LAYER):
        fail("%s carries a blockage over the supply pins" % SUPPLY_LAYER)


# ---------------------------------------------------------------- Liberty ---
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                start = position
                while tokens[position] != ";":
                    position += 1
                items.append((name, " ".join(tokens[start:position]).strip('"'), None))
                position += 1
            elif tokens[position] == "(":
                position += 1
                start = position
                while tokens[position] != ")":
                    position += 1
                arguments = [token.strip('"') for token in tokens[start:position] if token != ","]
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, body()))
                    position += 1
                else:
                    items.append((name, arguments, None))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1
        return items

    return body()


def groups(items, kind):
    return [(arguments, content) for name, arguments, content in items if name == kind and content is not None]


def attribute(items, key):
    for name, value, content in items:
        if name == key and content is None:
            return value
    return None


def table_floor(items):
    for name, value, content in items:
        if name == "values":
            numbers = [float(number) for row in value for number in row.split(",") if number.strip()]
            return min(numbers) if numbers else None
    return None


def read_model(path, design):
    library = parse_liberty(path)
    cells = [content for arguments, content in groups(groups(library, "library")[0][1], "cell")
             if arguments and arguments[0] == design]
    if not cells:
        return None
    pins = {}
    members = groups(cells[0], "pin") + [pin for arguments, bus in groups(cells[0], "bus")
                                         for pin in groups(bus, "pin")]
    for arguments, content in members:
        arcs = []
        for unused, timing in groups(content, "timing"):
            delays = [table_floor(table) for kind in ("cell_rise", "cell_fall")
                      for unused, table in groups(timing, kind)]
            delays = [delay for delay in delays if delay is not None]
            arcs.append({"related": attribute(timing, "related_pin"),
                         "type": attribute(timing, "timing_type"),
                         "early": attribute(timing, "sdf_cond") is not None,
                         "delay": max(delays) if delays else None})
        pins[arguments[0]] = {"direction": attribute(content, "direction"),
                              "clock": attribute(content, "clock") == "true", "arcs": arcs}
    return pins


PIN_LIST = """
foreach cell [get_lib_cells */*] {
  foreach pin [get_lib_pins -of_objects $cell] {
    puts "PIN [get_name [get_property $cell library]] [get_property $pin name] [get_property $pin direction]"
  }
}
exit 0
"""


def read_with_sta(paths, sta):
    script = "".join('if {[catch {read_liberty {%s}} message]} { puts "FAILED $message"; exit 1 }\n'
                     % path for path in paths)
    script += PIN_LIST
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", stream.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(stream.name)
    pins = defaultdict(dict)
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "PIN":
            pins[words[1]][words[2]] = words[3]
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith(("FAILED", "Error"))]
    if result.returncode and not errors:
        errors = ["exit code %d" % result.returncode]
    return pins, errors


def clock_to_output(model, ports, clock, pattern, early):
    times = {}
    for name in ports:
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        delays = [arc["delay"] for arc in model.get(name, {}).get("arcs", [])
                  if arc["related"] == clock and arc["type"] == "rising_edge"
                  and arc["early"] == early and arc["delay"] is not None]
        if delays:
            times[name] = max(delays)
    return times


def check_liberty(paths, design, ports, clocks, arcs, sta, report):
    models = {}
    for corner, path in paths.items():
        fail = report.view("liberty " + corner)
        if not os.path.exists(path):
            fail("missing " + path)
            continue
        read, errors = read_with_sta([path], sta)
        library = "%s_%s" % (design, corner)
        for line in errors:
            fail("read_liberty: " + line)
        if not errors and library not in read:
            fail("OpenSTA read no library %s" % library)
        try:
            model = read_model(path, design)
        except (IndexError, ValueError):
            fail("%s does not parse" % path)
            continue
        if model is None:
            fail("no cell %s" % design)
            continue
        models[corner] = model

        # Ports
        scalar = {name: pin for name, pin in model.items() if name in ports}
        for name, direction in sorted(ports.items()):
            if name not in scalar:
                fail("port %s missing" % name)
            elif scalar[name]["direction"] != direction:
                fail("port %s direction %s, netlist %s" % (name, scalar[name]["direction"], direction))
            elif read.get(library) and read[library].get(name) != direction:
                fail("port %s direction as read %s" % (name, read[library].get(name)))
        for name in sorted(set(model) - set(ports)):
            if not any(other.startswith(name + "[") for other in ports):
                fail("pin %s is no port" % name)
        for name in clocks:
            if name in model and not model[name]["clock"]:
                fail("clock pin %s is not marked" % name)

        # Arcs
        for kind, clock, pattern in arcs:
            matched = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
            if not matched:
                fail("no port matches %s" % pattern)
            for name in matched:
                types = {arc["type"] for arc in model.get(name, {}).get("arcs", [])
                         if arc["related"] == clock}
                wanted = {"output": {"rising_edge"}, "input": {"setup_rising", "hold_rising"}}[kind]
                for missing in sorted(wanted - types):
                    fail("%s has no %s arc from %s" % (name, missing, clock))

    # Corner order
    order = [corner for corner in ("slow", "typical", "fast") if corner in models]
    for kind, clock, pattern in arcs:
        if kind != "output":
            continue
        for early in (False, True):
            times = {corner: clock_to_output(models[corner], ports, clock, pattern, early)
                     for corner in order}
            for slower, faster in zip(order, order[1:]):
                for name in sorted(set(times[slower]) & set(times[faster])):
                    if not times[faster][name] < times[slower][name]:
                        report.failures["liberty " + faster].append(
                            "%s %s clock-to-output %.1f ps, not below %s %.1f ps" % (
                                name, "early" if early else "late", times[faster][name],
                                slower, times[slower][name]))
            if not early:
                for corner in order:
                    if times[corner]:
                        report.notes["liberty " + corner] = "%s from %s %.1f to %.1f ps" % (
                            pattern, clock, min(times[corner].values()), max(times[corner].values()))
    return models


# ------------------------------------------------------------------- SPEF ---
def check_spef(path, design, ports, layout, fail):
    if not os.path.exists(path):
        return fail("missing " + path)
    names = {}
    listed = set()
    nets = set()
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                if line.split(None, 1)[1].strip().strip('"') != design:
                    fail("design %s" % line.split(None, 1)[1].strip())
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip() and not line.startswith("*"):
                listed.add(line.split()[0].replace("\\", ""))
            elif section == "ports" and line.startswith("*") and not line.startswith("*PORTS"):
                listed.add(names.get(line.split()[0], line.split()[0]).replace("\\", ""))
    for name in sorted(set(ports) - listed):
        fail("port %s missing" % name)
    if not nets:
        fail("no parasitics")
    unrouted = sorted(layout["routed"] - nets)
    if unrouted:
        fail("%d routed nets without parasitics, as %s" % (len(unrouted), " ".join(unrouted[:3])))
    unknown = sorted(nets - layout["routed"])
    if unknown:
        fail("%d nets that the layout has no wires for, as %s" % (len(unknown), " ".join(unknown[:3])))


# -------------------------------------------------------------------- SDC ---
# A constraint file of the project that another sources, by its own folder
# as [file join [file dirname [info script]] ...] gives it, counts as part of
# it. Other sourced files, such as the sign-off helpers, hold procedures only.
SOURCED = re.compile(r"source\s+\[file join \[file dirname \[info script\]\]((?:\s+[^\s\]]+)+)\]\s*$")


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sourced = SOURCED.match(line)
        if sourced:
            commands += sdc_commands(os.path.join(os.path.dirname(path), *sourced.group(1).split()))
        else:
            commands.append(line)
    return commands


def port_names(command, ports):
    names = set()
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", command):
        for item in (braced or bare).split():
            pattern = re.compile(re.escape(item).replace(r"\*", ".*").replace(r"\?", ".") + "$")
            names.update(port for port in ports if pattern.match(port))
    return names


def sdc_summary(path, ports):
    summary = {"clocks": set(), "cases": set(), "delays": set(), "driven": False}
    for command in sdc_commands(path):
        words = command.split()
        if words[0] in ("create_clock", "create_generated_clock") and "-name" in words:
            summary["clocks"].add(words[words.index("-name") + 1])
        elif words[0] == "set_case_analysis":
            for name in port_names(command, ports):
                summary["cases"].add((words[1], name))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            for name in port_names(command, ports):
                summary["delays"].add((words[0], name))
        elif words[0] == "set_driving_cell":
            summary["driven"] = True
    return summary


def check_sdc(path, committed, ports, fail):
    if not os.path.exists(path):
        return fail("missing " + path)
    want = sdc_summary(committed, ports)
    have = sdc_summary(path, ports)
    for key, label in (("clocks", "clock"), ("cases", "case analysis")):
        for item in sorted(want[key] - have[key]):
            fail("%s %s missing" % (label, item))
        for item in sorted(have[key] - want[key]):
            fail("%s %s not in %s" % (label, item, committed))
    for command, port in sorted(want["delays"] - have["delays"]):
        fail("%s on %s missing" % (command, port))
    if want["driven"] and not have["driven"]:
        fail("input driving cell missing")


# ------------------------------------------------------------------- Main ---
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed layout.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", default="alkalurops_cal")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--gds", required=True, help="merged GDS")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--model-sdc", help="constraints of the timing models")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, if it must equal a given one")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    options = parser.parse_args()

    report = Report()
    design = options.design
    view = lambda suffix: os.path.join(options.views, design + suffix)
    ports = read_ports(options.netlist, design)
    layout = read_def(options.layout)
    if options.die:
        width, height = layout["die"]
        if not (close_to(width, options.die[0]) and close_to(height, options.die[1])):
            report.view("die")("layout die %.3f x %.3f, expected %.3f x %.3f" % (
                width, height, options.die[0], options.die[1]))

    # Copies of the layout
    for label, suffix, source in (("gds", ".gds", options.gds), ("netlist", ".v", options.netlist)):
        fail = report.view(label)
        if not os.path.exists(view(suffix)):
            fail("missing " + view(suffix))
        elif digest(view(suffix)) != digest(source):
            fail("%s differs from %s" % (view(suffix), source))

    check_lef(view(".lef"), design, layout, ports, report.view("lef"))

    # Timing models
    clocks = [command.split("[get_ports")[1].strip(" {}]").split()[0]
              for command in sdc_commands(options.sdc_func)
              if command.startswith("create_clock") and "[get_ports" in command]
    arcs = [("output", "clk_smp", "chz_*"), ("input", "clk_smp", "adc_*")]
    check_liberty({corner: view("_%s.lib" % corner) for corner in options.corners},
                  design, ports, clocks, arcs, options.sta, report)
    if options.model_sdc:
        fail = report.view("model sdc")
        if not os.path.exists(options.model_sdc):
            fail("missing " + options.model_sdc)
        elif any(command.startswith("set_driving_cell") for command in sdc_commands(options.model_sdc)):
            fail("%s sets a driving cell" % options.model_sdc)

    for corner in options.corners:
        check_spef(view("_%s.spef" % corner), design, ports, layout, report.view("spef " + corner))
    for mode, committed in (("func", options.sdc_func), ("shift", options.sdc_shift)):
        check_sdc(view(".%s.sdc" % mode), committed, ports, report.view("sdc " + mode))

    return report.close()


if __name__ == "__main__":
    sys.exit(main())
