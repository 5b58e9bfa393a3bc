#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff.py  Hand-off folder: model comparison, manifest and checks
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import tempfile

import check_views as views

DESIGN = "alkalurops_cal"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
NOTE = "handoff_note.rst"
REPORT = "model_check.rpt"
SHIFT_REPORT = "model_check_shift.rpt"
MANIFEST = "MANIFEST"
TIMING_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")

INPUT_CLOCKS = ["clk_smp", "ring_clk"]
FORWARDED_CLOCK = "hop_clk"
FORWARDED_DATA = "hop_idx[*]"

# Arcs that every model must carry: port pattern, related pin, arc types
ARCS = [
    ("adc_data[*]", "clk_smp", {"setup_rising", "hold_rising"}),
    ("adc_valid", "clk_smp", {"setup_rising", "hold_rising"}),
    ("ring_in[*]", "ring_clk", {"setup_rising", "hold_rising"}),
    ("chz_data[*]", "clk_smp", {"rising_edge"}),
    ("chz_valid", "clk_smp", {"rising_edge"}),
    ("ring_out[*]", "ring_clk", {"rising_edge"}),
    (FORWARDED_CLOCK, "clk_smp", {"rising_edge"}),
]

# Arcs that every shift model must carry. Every flop shifts on tst_clk, and
# hop_clk passes tst_clk through its multiplexer, so it has no clock edge of
# its own.
TEST_CLOCK = "tst_clk"
SHIFT_ARCS = [
    ("scan_in[*]", TEST_CLOCK, {"setup_rising", "hold_rising"}),
    ("scan_out[*]", TEST_CLOCK, {"rising_edge"}),
    ("adc_data[*]", TEST_CLOCK, {"setup_rising", "hold_rising"}),
    ("adc_valid", TEST_CLOCK, {"setup_rising", "hold_rising"}),
    ("ring_in[*]", TEST_CLOCK, {"setup_rising", "hold_rising"}),
    ("chz_data[*]", TEST_CLOCK, {"rising_edge"}),
    ("chz_valid", TEST_CLOCK, {"rising_edge"}),
    (FORWARDED_DATA, TEST_CLOCK, {"rising_edge"}),
    ("ring_out[*]", TEST_CLOCK, {"rising_edge"}),
    (FORWARDED_CLOCK, TEST_CLOCK, {"combinational"}),
]

# Ports compared with flat timing: group, patterns, clock period in ps. The
# converter's ports count in clk_smp periods, hop_idx in four of them.
RING_PERIOD = 10000.0
INPUT_GROUPS = [
    ("adc", ["adc_data[*]", "adc_valid"], 1),
    ("ring_in", ["ring_in[*]"], None),
]
OUTPUT_GROUPS = [
    ("chz", ["chz_data[*]", "chz_valid"], 1),
    ("hop_idx", ["hop_idx[*]"], 4),
    ("ring_out", ["ring_out[*]"], None),
]

# In shift mode every port counts in tst_clk periods
TEST_PERIOD = 10000.0
SHIFT_INPUT_GROUPS = [
    ("scan_in", ["scan_in[*]"], None),
    ("adc", ["adc_data[*]", "adc_valid"], None),
    ("ring_in", ["ring_in[*]"], None),
]
SHIFT_OUTPUT_GROUPS = [
    ("scan_out", ["scan_out[*]"], None),
    ("chz", ["chz_data[*]", "chz_valid"], None),
    ("hop_idx", ["hop_idx[*]"], None),
    ("ring_out", ["ring_out[*]"], None),
]

# Figures, and the sign that makes a difference pessimistic
FIGURES = {"setup": 1, "hold": 1, "late": 1, "early": -1}
FIGURE_NAMES = {"setup": "setup", "hold": "hold", "late": "clock-to-output max",
                "early": "clock-to-output min"}
UNBOUNDED = 1e20


def model_name(mode, corner):
    return "%s_%s" % (DESIGN, corner) if mode == "func" else "%s_%s_%s" % (DESIGN, mode, corner)


def expected_files(corners):
    names = [DESIGN + suffix for suffix in (".gds", ".lef", ".v", ".func.sdc", ".shift.sdc")]
    for corner in corners:
        names += ["%s_%s.lib" % (DESIGN, corner), "%s_%s.spef" % (DESIGN, corner),
                  model_name("shift", corner) + ".lib"]
    return names + [NOTE, REPORT, SHIFT_REPORT]


def glob_match(name, pattern):
    """Port patterns as in an SDC: '*' is a wildcard, brackets are bit indexes."""
    return re.match(re.escape(pattern).replace(r"\*", ".*") + "$", name) is not None


def matching(names, patterns):
    return sorted(name for name in names if any(glob_match(name, pattern) for pattern in patterns))


# ============================================================================
# Ports
# ============================================================================

def read_ports(path, design=DESIGN):
    """Bit-level ports of the design from a netlist or an ANSI header."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(design), text, re.S)
    if not module:
        raise ValueError("no module %s in %s" % (design, path))
    body = module.group(1)
    header = re.match(r"(.*?)\((.*?)\)\s*;", body, re.S)
    declarations = []
    if header and re.search(r"\b(input|output|inout)\b", header.group(2)):
        direction = width = None
        for item in header.group(2).split(","):
            found = re.match(r"\s*(?:(input|output|inout)\b)?\s*(?:wire|logic|reg)?\s*"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$", item)
            if not found:
                raise ValueError("cannot read port declaration '%s' in %s" % (item.strip(), path))
            if found.group(1):
                direction = found.group(1)
                width = found.group(2, 3) if found.group(2) else None
            declarations.append((direction, width, found.group(4)))
    else:
        for direction, high, low, names in re.findall(
                r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body):
            for name in names.split(","):
                declarations.append((direction, (high, low) if high else None, name.strip()))
    ports = {}
    for direction, width, name in declarations:
        if width is None:
            ports[name] = direction
        else:
            high, low = int(width[0]), int(width[1])
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    return ports


def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        base, bit = re.match(r"(\w+)(?:\[(\d+)\])?$", name).groups()
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(int(bit))
    lines = ["module handoff_top (%s);" % ", ".join(buses)]
    for base, (direction, bits) in buses.items():
        width = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
        lines.append("  %s %s%s;" % (direction, width, base))
    connections = ", ".join(".%s(%s)" % (base, base) for base in buses)
    lines += ["  %s u_block (%s);" % (DESIGN, connections), "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ============================================================================
# Liberty
# ============================================================================

def arcs_of(content):
    arcs = []
    for unused, timing in views.groups(content, "timing"):
        delays = [views.table_floor(table) for kind in ("cell_rise", "cell_fall")
                  for unused, table in views.groups(timing, kind)]
        delays = [delay for delay in delays if delay is not None]
        related = views.attribute(timing, "related_pin")
        arcs.append({"related": related.split() if related else [],
                     "type": views.attribute(timing, "timing_type") or "combinational",
                     "early": views.attribute(timing, "sdf_cond") is not None,
                     "delay": max(delays) if delays else None})
    return arcs


def read_model(path, design=DESIGN):
    """Library name and {pin: direction, clock, arcs} of the design's cell,
    with bus attributes and arcs handed down to each bit."""
    items = views.parse_liberty(path)
    libraries = views.groups(items, "library")
    if not libraries:
        return None, None
    arguments, library = libraries[0]
    name = arguments[0] if arguments else None
    widths = {}
    for type_name, content in views.groups(library, "type"):
        first, last = views.attribute(content, "bit_from"), views.attribute(content, "bit_to")
        if type_name and first is not None and last is not None:
            widths[type_name[0]] = (int(first), int(last))
    cells = [content for cell, content in views.groups(library, "cell") if cell and cell[0] == design]
    if not cells:
        return name, None

    pins = {}

    def add(names, content, direction=None, clock=None, inherited=()):
        for pin in names:
            pins[pin] = {"direction": views.attribute(content, "direction") or direction,
                         "clock": (views.attribute(content, "clock") or clock) == "true",
                         "arcs": list(inherited) + arcs_of(content)}

    for names, content in views.groups(cells[0], "pin"):
        add(names, content)
    for names, bus in views.groups(cells[0], "bus"):
        direction = views.attribute(bus, "direction")
        clock = views.attribute(bus, "clock")
        inherited = arcs_of(bus)
        members = views.groups(bus, "pin")
        for member, content in members:
            add(member, content, direction, clock, inherited)
        if not members and names and views.attribute(bus, "bus_type") in widths:
            first, last = widths[views.attribute(bus, "bus_type")]
            bits = ["%s[%d]" % (names[0], bit) for bit in range(min(first, last), max(first, last) + 1)]
            add(bits, [], direction, clock, inherited)
    return name, pins


def run_sta(script, sta, threads=4, environment=None, timeout=3600):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", stream.name],
                                capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, **(environment or {})))
    finally:
        os.unlink(stream.name)
    return result


def complaints(result):
    lines = [line for line in (result.stdout + result.stderr).splitlines()
             if re.match(r"\s*(Warning|Error|FAILED)", line)]
    if result.returncode and not lines:
        lines = ["exit code %d" % result.returncode]
    return lines


def check_model(path, ports, fail, sta, library=None, mode="func"):
    if not os.path.isfile(path) or not os.path.getsize(path):
        fail("missing or empty " + path)
        return None

    # Read by the timer
    result = run_sta('if {[catch {read_liberty {%s}} message]} { puts "FAILED $message"; exit 1 }\n'
                     'puts "CELLS [get_name [get_lib_cells */%s]]"\n' % (path, DESIGN), sta)
    for line in complaints(result)[:5]:
        fail("timer: " + line.strip())
    if "CELLS " + DESIGN not in result.stdout:
        fail("the timer finds no cell %s" % DESIGN)

    try:
        name, model = read_model(path)
    except (IndexError, ValueError) as error:
        fail("does not parse: %s" % error)
        return None
    if library and name != library:
        fail("library %s, not %s" % (name, library))
    if model is None:
        fail("no cell %s" % DESIGN)
        return None

    # Pins and directions
    for pin in sorted(set(ports) - set(model)):
        fail("port %s has no pin" % pin)
    for pin in sorted(set(model) - set(ports)):
        fail("pin %s is no port" % pin)
    for pin in sorted(set(ports) & set(model)):
        if model[pin]["direction"] != ports[pin]:
            fail("pin %s direction %s, port %s" % (pin, model[pin]["direction"], ports[pin]))
    clocks = INPUT_CLOCKS if mode == "func" else [TEST_CLOCK]
    for pin in clocks + [FORWARDED_CLOCK]:
        if pin in model and not model[pin]["clock"]:
            fail("clock pin %s is not marked as a clock" % pin)

    # Arcs
    for pattern, related, wanted in ARCS if mode == "func" else SHIFT_ARCS:
        names = matching(ports, [pattern])
        if not names:
            fail("no port matches %s" % pattern)
        for pin in names:
            kinds = {arc["type"] for arc in model.get(pin, {}).get("arcs", []) if related in arc["related"]}
            for kind in sorted(wanted - kinds):
                fail("%s has no %s arc from %s" % (pin, kind, related))

    # No port of a shift model is timed against a functional clock, as it
    # would be in a model written from the functional constraints.
    if mode == "shift":
        for pin, data in sorted(model.items()):
            foreign = sorted({clock for arc in data["arcs"] for clock in arc["related"]} & set(INPUT_CLOCKS))
            if foreign:
                fail("%s has arcs from %s, which shift mode does not clock" % (pin, " and ".join(foreign)))
        return model

    # The forwarded clock leaves its divider register on a clock edge, and it
    # and its data must start at one clock pin, or the top cannot time one
    # against the other.
    sources = {pin for arc in model.get(FORWARDED_CLOCK, {}).get("arcs", [])
               if arc["type"] == "rising_edge" for pin in arc["related"]}
    if not sources:
        fail("%s has no arc from a clock pin" % FORWARDED_CLOCK)
    for pin in matching(ports, [FORWARDED_DATA]):
        launched = {source for arc in model.get(pin, {}).get("arcs", [])
                    if arc["type"] == "rising_edge" for source in arc["related"]}
        if not launched & sources:
            fail("%s has no rising_edge arc from %s, which %s forwards" % (
                pin, " or ".join(sorted(sources)) or "a clock pin", FORWARDED_CLOCK))
    return model


def clock_to_output(model, pattern, early):
    times = {}
    for pin, data in model.items():
        if glob_match(pin, pattern):
            delays = [arc["delay"] for arc in data["arcs"] if arc["type"] == "rising_edge"
                      and arc["early"] == early and arc["delay"] is not None]
            if delays:
                times[pin] = max(delays)
    return times


def check_corner_order(models, report, mode="func"):
    order = [corner for corner in CORNERS if corner in models]
    patterns = ("chz_data[*]", FORWARDED_DATA, "ring_out[*]")
    if mode == "shift":
        patterns = ("scan_out[*]",) + patterns
    label = "liberty " if mode == "func" else "liberty %s " % mode
    for pattern in patterns:
        for early in (False, True):
            times = {corner: clock_to_output(models[corner], pattern, early) for corner in order}
            for slower, faster in zip(order, order[1:]):
                for pin in sorted(set(times[slower]) & set(times[faster])):
                    if not times[faster][pin] < times[slower][pin]:
                        report.failures[label + faster].append(
                            "%s %s clock-to-output %.1f ps, not below %s %.1f ps" % (
                                pin, "early" if early else "late", times[faster][pin], slower,
                                times[slower][pin]))


# ============================================================================
# Model against flat timing
# ============================================================================

def corner_libraries(platform, corner):
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(
                platform, "lib", "NLDM", "asap7sc7p5t_%s_%s_%s_nldm_2*.lib*" % (group, vt, corner))))
            if not found:
                raise FileNotFoundError("no %s %s library at %s" % (group, vt, corner))
            files.append(found[0])
        files.append(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (vt, corner)))
    files += [os.path.join(platform, "lib", "NLDM", master + ".lib")
              for master in ("fakeram7_128x64", "fakeram7_256x32", "fakeram7_64x28")]
    return files


def port_timing(side, corner, options, work, wrapper):
    handoff = options.handoff
    environment = {"HANDOFF_SIDE": side,
                   "HANDOFF_MODE": options.mode,
                   "HANDOFF_LIBS": " ".join(corner_libraries(options.platform, corner)),
                   "HANDOFF_NETLIST": os.path.join(handoff, DESIGN + ".v"),
                   "HANDOFF_SPEF": os.path.join(handoff, "%s_%s.spef" % (DESIGN, corner)),
                   "HANDOFF_MODEL": os.path.join(handoff, model_name(options.mode, corner) + ".lib"),
                   "HANDOFF_WRAPPER": wrapper,
                   "HANDOFF_SMP_PERIOD": "%g" % options.smp_period}
    with open(TIMING_SCRIPT) as stream:
        script = stream.read()
    result = run_sta(script, options.sta, options.threads, environment)
    with open(os.path.join(work, "%s_%s.log" % (side, corner)), "w") as stream:
        stream.write(result.stdout + result.stderr)
    problems = [line for line in complaints(result) if not line.lstrip().startswith("Warning")]
    if problems:
        raise RuntimeError("%s %s: %s" % (side, corner, "; ".join(problems[:3])))
    slacks = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "PORT":
            slacks[words[1]] = (float(words[2]), float(words[3]))
    if not slacks:
        raise RuntimeError("%s %s: no port timing" % (side, corner))
    return slacks


def figures(slacks, smp_period, mode="func"):
    """{port: {figure: ps}} from the slacks at budgets of zero."""
    result = {}
    if mode == "func":
        sides, unmarked = ((INPUT_GROUPS, "input"), (OUTPUT_GROUPS, "output")), RING_PERIOD
    else:
        sides, unmarked = ((SHIFT_INPUT_GROUPS, "input"), (SHIFT_OUTPUT_GROUPS, "output")), TEST_PERIOD
    for groups, kind in sides:
        for group, patterns, periods in groups:
            period = unmarked if periods is None else periods * smp_period
            for port in matching(slacks, patterns):
                late, early = slacks[port]
                if kind == "input":
                    values = {"setup": period - late, "hold": -early}
                else:
                    values = {"late": period - late, "early": early}
                bounded = all(abs(slack) < UNBOUNDED for slack in (late, early))
                result[port] = (group, values if bounded else None)
    return result


def compare(options):
    os.makedirs(options.work, exist_ok=True)
    ports = read_ports(os.path.join(options.handoff, DESIGN + ".v"))
    wrapper = os.path.join(options.work, "handoff_top.v")
    write_wrapper(ports, wrapper)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for corner in options.corners:
            for side in ("flat", "model"):
                jobs[side, corner] = pool.submit(port_timing, side, corner, options, options.work, wrapper)
    timing = {key: job.result() for key, job in jobs.items()}

    rows = []
    summary = []
    for corner in options.corners:
        flat = figures(timing["flat", corner], options.smp_period, options.mode)
        model = figures(timing["model", corner], options.smp_period, options.mode)
        worst = None
        optimistic = None
        missing = []
        details = {}
        for port, (group, values) in sorted(flat.items()):
            other = model.get(port, (group, None))[1]
            if values is None or other is None:
                missing.append(port)
                continue
            for figure, value in values.items():
                difference = other[figure] - value
                entry = details.setdefault((group, figure), {"flat": [], "model": [], "largest": None})
                entry["flat"].append(value)
                entry["model"].append(other[figure])
                if entry["largest"] is None or abs(difference) > abs(entry["largest"][0]):
                    entry["largest"] = (difference, port)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, port, figure)
                margin = FIGURES[figure] * difference
                if optimistic is None or margin < optimistic:
                    optimistic = margin
        if missing:
            raise RuntimeError("%s: no timing at %s" % (corner, " ".join(missing[:5])))
        summary.append((corner, worst, optimistic))
        for (group, figure), entry in sorted(details.items()):
            pick = max if FIGURES[figure] > 0 else min
            rows.append((corner, group, FIGURE_NAMES[figure], pick(entry["flat"]), pick(entry["model"]),
                         entry["largest"][0], entry["largest"][1]))

    if options.mode == "func":
        text = ["Liberty models against the flat block",
                "",
                "Each corner's model and the routed netlist with its SPEF were timed in",
                "sessions of their own, with the same clocks, derates, drivers and loads",
                "and with port budgets of zero. The figures are setup and hold at the",
                "inputs and clock-to-output at the outputs, in ps from the clock edge at",
                "the clock pin. hop_idx counts from the hop_clk edge at its pin, with",
                "hop_clk stated on the instance pin as the integration note gives it. A",
                "difference is model minus flat, and it is optimistic where the model",
                "shows less setup, hold or maximum clock-to-output, or more minimum",
                "clock-to-output, than the flat block."]
    else:
        text = ["Shift mode Liberty models against the flat block",
                "",
                "Each corner's shift model and the routed netlist with its SPEF were",
                "timed in sessions of their own, with tst_mode and scan_en held at 1,",
                "tst_clk at 10 ns, the same derates, drivers and loads and port budgets",
                "of zero against tst_clk. The flat sessions also held the test enables",
                "of the root gates at 0, because the timer passes no clock edge through",
                "a gate whose test enable is held at 1. The figures are setup and hold",
                "at the inputs and clock-to-output at the outputs, in ps from the",
                "tst_clk edge at its pin. A difference is model minus flat, and it is",
                "optimistic where the model shows less setup, hold or maximum",
                "clock-to-output, or more minimum clock-to-output, than the flat block."]
    text += ["",
             "Corner  Largest  Optimistic  Port          Figure",
             "------  -------  ----------  ------------  --------------------"]
    for corner, (difference, port, figure), margin in summary:
        text.append("%-6s  %7.1f  %10.1f  %-12s  %s" % (
            corner, abs(difference), max(0.0, -margin), port, FIGURE_NAMES[figure]))
    text += ["",
             "Corner  Ports     Figure                Flat worst  Model worst  Largest  At",
             "------  --------  --------------------  ----------  -----------  -------  ------------"]
    for corner, group, figure, flat_worst, model_worst, largest, port in rows:
        text.append("%-6s  %-8s  %-20s  %10.1f  %11.1f  %7.1f  %s" % (
            corner, group, figure, flat_worst, model_worst, largest, port))
    with open(options.out + ".new", "w") as stream:
        stream.write("\n".join(text) + "\n")
    os.replace(options.out + ".new", options.out)
    print("\n".join(text))
    return 0


def read_report(path):
    summary = {}
    for line in open(path):
        found = re.match(r"(\w\w)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s+(.+)$", line.rstrip())
        if found and found.group(1) in CORNERS:
            summary[found.group(1)] = (float(found.group(2)), float(found.group(3)),
                                       found.group(4), found.group(5))
    return summary


# ============================================================================
# Manifest
# ============================================================================

def git(*arguments):
    return subprocess.run(["git"] + list(arguments), capture_output=True, text=True, check=True).stdout


def write_manifest(options):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["# Hand-off views of %s" % DESIGN,
             "# commit %s" % commit]
    if changed:
        lines.append("# tree dirty: %d files differ from the commit" % len(changed))
        lines += ["#   %s" % name for name in sorted(changed)]
    else:
        lines.append("# tree clean")
    # The database is named by its path inside the checkout, which is the
    # same on every machine, whatever folder the build link points to
    top = git("rev-parse", "--show-toplevel").strip()
    database = os.path.relpath(os.path.abspath(options.database), top)
    lines.append("# database %s" % database)
    database = os.path.join(top, database)
    for name in ("final.odb", "final.def"):
        path = os.path.join(database, name)
        if os.path.exists(path):
            lines.append("#   %s  %s" % (views.digest(path), name))
    for name in sorted(options.files):
        path = os.path.join(options.handoff, name)
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        lines.append("%s  %s" % (views.digest(path), name))
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


def check_manifest(folder, fail):
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        return fail("missing " + path)
    listed = {}
    commit = False
    for line in open(path):
        if line.startswith("# commit "):
            commit = True
        elif line.strip() and not line.startswith("#"):
            found = re.match(r"([0-9a-f]{64})  (.+)$", line.rstrip("\n"))
            if not found:
                fail("cannot read line '%s'" % line.strip())
                continue
            listed[found.group(2)] = found.group(1)
    if not commit:
        fail("no commit line")
    present = {name for name in os.listdir(folder) if name != MANIFEST}
    for name in sorted(present - set(listed)):
        fail("%s is not listed" % name)
    for name, digest in sorted(listed.items()):
        file = os.path.join(folder, name)
        if not os.path.isfile(file):
            fail("%s is listed but missing" % name)
        elif views.digest(file) != digest:
            fail("%s does not match its sum" % name)


# ============================================================================
# Other views
# ============================================================================

def check_readable(folder, names, fail):
    for name in names:
        path = os.path.join(folder, name)
        try:
            with open(path, "rb") as stream:
                if not stream.read(1):
                    fail("%s is empty" % name)
        except OSError as error:
            fail("%s: %s" % (name, error.strerror))


def check_gds(path, layout, fail):
    try:
        import klayout.db
    except ImportError:
        return fail("klayout.db is not available to read the GDS")
    if not os.path.isfile(path):
        return fail("missing " + path)
    cells = klayout.db.Layout()
    cells.read(path)
    tops = [cell.name for cell in cells.top_cells()]
    if tops != [DESIGN]:
        return fail("top cells %s, not %s" % (" ".join(tops), DESIGN))
    top = cells.top_cell()
    box = top.dbbox()
    width, height = layout["die"]
    if box.left < -views.TOLERANCE or box.bottom < -views.TOLERANCE or \
            box.right > width + views.TOLERANCE or box.top > height + views.TOLERANCE:
        fail("layout reaches %.3f %.3f %.3f %.3f, outside the die %.3f x %.3f" % (
            box.left, box.bottom, box.right, box.top, width, height))
    fillers = [cells.cell(index).name for index in top.called_cells()
               if re.match(r"(FILLER|DECAP)", cells.cell(index).name)]
    if not fillers:
        fail("no filler cells")


def check_sdc_text(path, fail):
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = re.findall(r"[^\s{}]+", line)
        if not words:
            continue
        if words[0].lstrip("[") in ("source", "exec", "open", "load", "package", "glob", "file"):
            fail("line %d runs %s" % (number, words[0].lstrip("[")))
        for word in words:
            if word.startswith(("/", "~", "$")) or "../" in word or word.startswith("./"):
                fail("line %d names %s" % (number, word))
                break


def check_sdc_read(path, netlist, platform, fail, sta):
    libraries = corner_libraries(platform, "SS")
    script = "".join("read_liberty {%s}\n" % library for library in libraries)
    script += "read_verilog {%s}\nlink_design %s\n" % (netlist, DESIGN)
    script += 'puts "READING"\nread_sdc {%s}\nputs "READ"\n' % path
    result = run_sta(script, sta)
    text = result.stdout + result.stderr
    after = text.split("READING", 1)[1] if "READING" in text else text
    problems = [line.strip() for line in after.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    if "READ" not in after.replace("READING", ""):
        problems.append("the timer stopped before the end of the file")
    for line in problems[:5]:
        fail("timer: " + line)


# ============================================================================
# Commands
# ============================================================================

def check(options):
    report = views.Report()
    folder = options.handoff
    names = expected_files(options.corners)

    fail = report.view("files")
    for name in names:
        if not os.path.isfile(os.path.join(folder, name)):
            fail("missing " + name)
    check_readable(folder, [name for name in names if os.path.isfile(os.path.join(folder, name))], fail)
    check_manifest(folder, report.view("manifest"))

    netlist = os.path.join(folder, DESIGN + ".v")
    ports = read_ports(netlist)
    layout = views.read_def(options.layout)
    width, height = layout["die"]
    report.notes["lef"] = "die %.3f x %.3f" % (width, height)
    views.check_lef(os.path.join(folder, DESIGN + ".lef"), DESIGN, layout, ports, report.view("lef"))
    check_gds(os.path.join(folder, DESIGN + ".gds"), layout, report.view("gds"))

    models = {}
    for corner in options.corners:
        model = check_model(os.path.join(folder, "%s_%s.lib" % (DESIGN, corner)), ports,
                            report.view("liberty " + corner), options.sta, "%s_%s" % (DESIGN, corner))
        if model is not None:
            models[corner] = model
    check_corner_order(models, report)

    models = {}
    for corner in options.corners:
        model = check_model(os.path.join(folder, model_name("shift", corner) + ".lib"), ports,
                            report.view("liberty shift " + corner), options.sta, model_name("shift", corner),
                            "shift")
        if model is not None:
            models[corner] = model
    check_corner_order(models, report, "shift")

    for corner in options.corners:
        views.check_spef(os.path.join(folder, "%s_%s.spef" % (DESIGN, corner)), DESIGN, ports, layout,
                         report.view("spef " + corner))

    for mode, committed in zip(MODES, (options.sdc_func, options.sdc_shift)):
        path = os.path.join(folder, "%s.%s.sdc" % (DESIGN, mode))
        fail = report.view("sdc " + mode)
        if not os.path.isfile(path):
            fail("missing " + path)
            continue
        check_sdc_text(path, fail)
        views.check_sdc(path, committed, ports, fail)
        check_sdc_read(path, netlist, options.platform, fail, options.sta)

    # Both modes' comparisons, held to the same tolerances
    for view, name in (("model timing", REPORT), ("model timing shift", SHIFT_REPORT)):
        fail = report.view(view)
        path = os.path.join(folder, name)
        summary = read_report(path) if os.path.isfile(path) else {}
        for corner in options.corners:
            if corner not in summary:
                fail("%s has no line for %s" % (name, corner))
                continue
            largest, optimistic, port, figure = summary[corner]
            if largest > options.largest:
                fail("%s differs from flat timing by %.1f ps at %s %s, more than %.1f" % (
                    corner, largest, port, figure, options.largest))
            if optimistic > options.optimistic:
                fail("%s is optimistic by %.1f ps, more than %.1f" % (corner, optimistic, options.optimistic))
        report.notes[view] = ", ".join(
            "%s %.1f ps" % (corner, summary[corner][0]) for corner in options.corners if corner in summary)
    return report.close()


def write_model_sdc(options):
    commands = [command for command in views.sdc_commands(options.sdc)
                if not command.startswith("set_driving_cell")]
    sys.stdout.write("# Written by check_handoff.py model-sdc from %s\n" % options.sdc)
    sys.stdout.write("\n".join(commands) + "\n")
    return 0


def check_one_model(options):
    report = views.Report()
    check_model(options.liberty, read_ports(options.ports), report.view("liberty"), options.sta, options.library,
                options.mode)
    return report.close()


def main():
    parser = argparse.ArgumentParser(description="Build and check the hand-off folder.")
    commands = parser.add_subparsers(dest="command", required=True)

    def folder_options(command):
        command.add_argument("--handoff", required=True, help="hand-off folder")
        command.add_argument("--corners", nargs="+", default=CORNERS)

    def timer_options(command):
        command.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        command.add_argument("--sta", default="sta", help="static timer")

    command = commands.add_parser("compare", help="time each model against the flat block")
    folder_options(command)
    timer_options(command)
    command.add_argument("--work", required=True, help="folder for the wrapper and the timer logs")
    command.add_argument("--out", required=True, help="report file")
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--jobs", type=int, default=2, help="timer sessions side by side")
    command.add_argument("--smp-period", type=float, default=1000.0, help="clk_smp period in ps")
    command.add_argument("--mode", choices=MODES, default="func", help="mode of the models")

    command = commands.add_parser("manifest", help="write the manifest to standard output")
    folder_options(command)
    command.add_argument("--database", required=True, help="folder of the routed database")
    command.add_argument("files", nargs="+", help="files of the folder")

    command = commands.add_parser("check", help="check the hand-off folder")
    folder_options(command)
    timer_options(command)
    command.add_argument("--def", dest="layout", required=True, help="routed DEF")
    command.add_argument("--sdc-func", required=True, help="committed constraints of mode func")
    command.add_argument("--sdc-shift", required=True, help="committed constraints of mode shift")
    command.add_argument("--largest", type=float, default=40.0, help="ps between model and flat timing")
    command.add_argument("--optimistic", type=float, default=3.0, help="ps the model may be optimistic")

    command = commands.add_parser("liberty", help="check one timing model against the ports")
    timer_options(command)
    command.add_argument("liberty")
    command.add_argument("--ports", required=True, help="netlist or RTL with the top module")
    command.add_argument("--library", help="library name the model must have")
    command.add_argument("--mode", choices=MODES, default="func", help="mode the model was written for")

    command = commands.add_parser("model-sdc", help="write a mode's constraints for the model writer, with "
                                  "the project files that they source and no driving cell")
    command.add_argument("sdc")

    options = parser.parse_args()
    if options.command == "model-sdc":
        return write_model_sdc(options)
    if options.command == "compare":
        return compare(options)
    if options.command == "manifest":
        return write_manifest(options)
    if options.command == "check":
        return check(options)
    return check_one_model(options)


if __name__ == "__main__":
    sys.exit(main())
