import argparse
import collections
import hashlib
import json
import os
import re
import statistics
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_census  # noqa: E402

EDGES = ("west", "east", "north", "south")
CORNERS = ("SS", "FF")
SRAM_MASTERS = ("fakeram_256x64", "fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256")

# Port groups timed in shift mode. Every other group is timed in functional mode.
SHIFT_GROUPS = ("scan_",)

# What each stock DRC rule asks, in the deck's terms. A rule that is not listed here stops the script,
# so that a new class of marker is described before the chip team sees it.
DRC_RULES = {
    "GATE.S.1": "horizontal gate pitch other than exactly 54 nm",
    "V0.S.1": "spacing between V0 cuts",
    "LIG.S.4-5": "spacing between short LIG edges",
    "LIG.LISD.S.7": "corner spacing between LISD and LIG on different nets",
    "M1.S.2": "M1 spacing next to an edge longer than 36 nm",
    "V2.M3.AUX.2": "V2 exactly as wide as the M3 above it",
    "M4.S.3": "M4 tip-to-tip spacing on adjacent tracks",
    "M4.S.4": "M4 tip-to-tip spacing on adjacent tracks (notch)",
    "M4.S.5": "M4 parallel run on adjacent tracks at least 44 nm",
    "V4.M5.AUX.2": "V4 exactly as wide as the M5 above it",
    "M5.S.5": "M5 parallel run on adjacent tracks at least 44 nm",
    "V5.M6.AUX.2": "V5 exactly as wide as the M6 above it",
    "V6.M7.AUX.2": "V6 exactly as wide as the M7 above it",
    "V7.M8.AUX.2": "V7 exactly as wide as the M8 above it",
}


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read_lines(path, what):
    need(os.path.isfile(path), "%s %s is missing" % (what, path))
    with open(path) as source:
        return source.read().splitlines()


def literal(text):
    return "``%s``" % text


def number(value, digits=1):
    return format(value, ",.%df" % digits)


def table(title, header, rows):
    need(rows, "no rows for the table '%s'" % title)
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    for row in cells:
        need(all(cell.strip() for cell in row), "an empty cell in the table '%s'" % title)
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: " + title, "", border]
    for index, row in enumerate(cells):
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(border)
    lines.append(border)
    return "\n".join(lines) + "\n"


def section(title):
    return "%s\n%s\n" % (title, "=" * len(title))


# SIGN-OFF REPORT
class Report:
    def __init__(self, path):
        need(os.path.isfile(path), "sign-off report %s is missing" % path)
        with open(path) as source:
            self.data = json.load(source)

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        need(isinstance(value, (int, float)) and not isinstance(value, bool),
             "the sign-off report has no figure %s" % name)
        return float(value)

    def item(self, check, name, pattern):
        for item in self.data.get("checks", {}).get(check, {}).get("items", []):
            if item.get("name") == name:
                found = re.match(pattern, item.get("text", ""))
                need(found, "cannot read the sign-off item %s/%s: %r" % (check, name, item.get("text")))
                return found.groups()
        raise Missing("the sign-off report has no item %s/%s" % (check, name))

    def note(self, check, pattern):
        for text in self.data.get("checks", {}).get(check, {}).get("notes", []):
            found = re.search(pattern, text)
            if found:
                return found.groups()
        raise Missing("the sign-off report has no %s note matching %r" % (check, pattern))


# LAYOUT
def read_layout(path):
    need(os.path.isfile(path), "DEF %s is missing" % path)
    layout = {"units": None, "die": None, "m7_tracks": None, "masters": collections.Counter(),
              "stripes": [], "supply_pins": collections.defaultdict(list), "straps": [], "design": None,
              "spares": collections.defaultdict(list), "spare_clocks": {}}
    section_name = None
    pin = None
    net = None
    with open(path) as source:
        for line in source:
            if section_name is None:
                if line.startswith("DESIGN "):
                    layout["design"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif re.match(r"TRACKS X -?\d+ DO \d+ STEP \d+ LAYER M7 ;", line):
                    layout["m7_tracks"] = [int(value) for value in re.findall(r"-?\d+", line)[:3]]
                elif line.startswith("NETS "):
                    section_name = "NETS"
                elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS) ", line):
                    section_name = line.split()[0]
                continue
            if line.startswith("END " + section_name):
                section_name = None
                continue
            if section_name == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) ", line)
                if found:
                    layout["masters"][found.group(2)] += 1
                spare = re.match(r"\s*- spare_(\d+)_\S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if spare:
                    layout["spares"][int(spare.group(1))].append((spare.group(2), int(spare.group(3)),
                                                                  int(spare.group(4))))
            elif section_name == "NETS":
                # Only the clock of each cluster's flops is taken from the nets.
                if line.startswith("    - "):
                    net = line.split()[1]
                for cluster in re.findall(r"\( spare_(\d+)_flop_\d+ CLK \)", line):
                    clock = re.search(r"(core_clk|pcie_clk)$", net)
                    need(clock, "spare flop of cluster %s on net %s, which names no clock" % (cluster, net))
                    layout["spare_clocks"][int(cluster)] = clock.group(1)
            elif section_name == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET \S+ .*\+ USE (POWER|GROUND)", line)
                if found:
                    pin = {"name": found.group(1), "boxes": []}
                    continue
                if pin is None:
                    continue
                found = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    pin["boxes"].append((found.group(1),) + tuple(int(value) for value in found.groups()[1:]))
                found = re.match(r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if found:
                    need(found.group(3) == "N", "supply pin %s is turned (%s)" % (pin["name"], found.group(3)))
                    x, y = int(found.group(1)), int(found.group(2))
                    for layer, left, bottom, right, top in pin["boxes"]:
                        layout["supply_pins"][pin["name"]].append((layer, x + left, y + bottom, x + right, y + top))
                    pin = None
                elif line.strip().startswith("- "):
                    pin = None
            elif section_name == "BLOCKAGES":
                found = re.match(r"\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    layout["stripes"].append([int(value) for value in found.groups()])
            elif section_name == "SPECIALNETS":
                found = re.match(r"\s*- (\S+) ", line)
                if found:
                    net = found.group(1)
                found = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                  line)
                if found:
                    layer, width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    layout["straps"].append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    need(layout["units"] and layout["die"] and len(layout["die"]) == 4, "no units or die area in %s" % path)
    need(layout["m7_tracks"], "no vertical M7 tracks in %s" % path)
    need(layout["masters"], "no components in %s" % path)
    return layout


# TIMING QUERIES
def read_timing(path):
    lines = read_lines(path, "timing query output")
    clocks = {}
    groups = {}
    need("timing figures: done" in lines, "%s did not finish" % path)
    for line in lines:
        if line.startswith(("Error", "FAIL")):
            raise Missing("%s: %s" % (path, line))
        if line.startswith("clock "):
            found = re.match(r"clock (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$", line)
            need(found, "cannot read %r in %s" % (line, path))
            name, pins, earliest, mean, latest = found.groups()
            clocks[name] = (int(pins), float(earliest), float(mean), float(latest))
        elif line.startswith("group "):
            found = re.match(r"group (\S+) (input|output) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$", line)
            need(found, "cannot read %r in %s" % (line, path))
            word, direction, ports, unread, setup, setup_clock, hold, hold_clock, buses = found.groups()
            for value in (setup, hold):
                need(value == "-" or re.match(r"-?\d+\.\d+$", value), "cannot read %r in %s" % (line, path))
            groups[(word, direction)] = {"ports": int(ports), "unread": int(unread), "setup": setup,
                                         "hold": hold, "clocks": {setup_clock, hold_clock} - {"-"},
                                         "buses": buses.split(",")}
    need(groups, "no port groups in %s" % path)
    return clocks, groups


# NETLIST
def read_netlist(path):
    need(os.path.isfile(path), "netlist %s is missing" % path)
    with open(path) as source:
        text = source.read()
    instances = {}
    sinks = collections.defaultdict(list)
    keywords = {"module", "input", "output", "inout", "wire", "assign"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(text):
        master, name, body = found.groups()
        if master in keywords:
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        pins = {pin: net.strip() for pin, net in pins.items()}
        instances[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK"):
                sinks[net].append((name.strip(), pin))
    need(instances, "no instances in %s" % path)
    return instances, sinks


# A chain is followed from its scan_in port through buffers and inverters to an SI pin, from that
# flop's output to the next SI, and so on to its scan_out port. Repair also uses the clock inverters
# (CKINVDC) on data nets, and a chain can pass through one.
def trace_chain(index, instances, sinks):
    start = "scan_in[%d]" % index
    end = "scan_out[%d]" % index
    net, parity, flops, inverting = start, 0, 0, 0
    seen = set()
    while True:
        found = []
        queue = [(net, parity, 0)]
        while queue:
            current, current_parity, inverters = queue.pop()
            if current == end:
                found.append(("end", None, current_parity, inverters))
                continue
            for name, pin in sinks.get(current, []):
                master, pins = instances[name]
                if master.startswith(("BUF", "HB")) and pin == "A":
                    queue.append((pins.get("Y"), current_parity, inverters))
                elif master.startswith(("INV", "CKINV")) and pin == "A":
                    queue.append((pins.get("Y"), current_parity ^ 1, inverters + 1))
                elif pin == "SI":
                    found.append(("flop", name, current_parity, inverters))
        need(len(found) == 1, "chain %d: %d next stages after %s" % (index, len(found), net))
        kind, name, parity, inverters = found[0]
        inverting += inverters
        if kind == "end":
            return flops, inverting, parity
        need(name not in seen, "chain %d passes %s twice" % (index, name))
        seen.add(name)
        flops += 1
        pins = instances[name][1]
        if "QN" in pins:
            net, parity, inverting = pins["QN"], parity ^ 1, inverting + 1
        else:
            need("Q" in pins, "chain %d: %s has no data output" % (index, name))
            net = pins["Q"]


# CONSTRAINTS
# A grade's constraints set the core period and read the 900 MHz file, whose defaults then stand
# back. The first value set for a name is the one that holds.
def constraint_lines(path):
    lines = []
    for line in read_lines(path, "constraints"):
        sourced = re.match(r"source \[file join \[file dirname \[info script\]\] (\S+)\]$", line.strip())
        lines.extend(constraint_lines(os.path.join(os.path.dirname(path), sourced.group(1))) if sourced else [line])
    return lines


def read_mode(path):
    lines = constraint_lines(path)
    values = {}
    for line in lines:
        found = re.search(r"\bset (\w+) ([\d.]+) ?\}?$", line.strip())
        if found and found.group(1) not in values:
            values[found.group(1)] = found.group(2)
    text = re.sub(r"\$(\w+)", lambda name: values.get(name.group(1), name.group(0)), "\n".join(lines))
    periods = dict((name, float(period)) for period, name in
                   re.findall(r"create_clock -name \S+ -period ([\d.]+) \[get_ports (\S+)\]", text))
    enable = re.search(r"set_case_analysis ([01]) \[get_ports scan_en\]", text)
    need(periods, "no clocks in %s" % path)
    need(enable, "no constant on scan_en in %s" % path)
    return periods, enable.group(1)


def pins_by_edge(path):
    pins = []
    for line in read_lines(path, "pin order"):
        if not line.strip() or line.startswith("#"):
            continue
        found = re.match(r"(north|east|south|west|inside)\s+(M\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$", line)
        need(found, "cannot read %r in %s" % (line, path))
        edge, layer, x, y, name = found.groups()
        pins.append((edge, layer, float(x), float(y), name))
    need(pins, "no pins in %s" % path)
    return pins


def interface(name):
    found = re.match(r"([A-Za-z0-9]+_)", name)
    return found.group(1) if found else name


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def pitch_text(places, units):
    steps = sorted({round(second - first) for first, second in zip(places, places[1:])})
    if not steps:
        return "single"
    if len(steps) == 1:
        return "%.3f" % (steps[0] / units)
    return "%.3f to %.3f" % (steps[0] / units, steps[-1] / units)


def group_label(word, buses):
    """A group of one or two buses is named by them, a larger one by the word they share."""
    buses = sorted(set(buses))
    return ", ".join(buses) if len(buses) <= 2 else word


# PAGE
def write_outline(report, layout):
    units = layout["units"]
    die_left, die_bottom, die_right, die_top = layout["die"]
    macros = ", ".join("%d x %s" % (layout["masters"][master], literal(master))
                       for master in SRAM_MASTERS if layout["masters"][master])
    need(macros, "no SRAM macros in the DEF")
    rows = [["Die", "%.3f x %.3f um" % ((die_right - die_left) / units, (die_top - die_bottom) / units)],
            ["Core", "%.3f x %.3f um" % (report.figure("core_width_um"), report.figure("core_height_um"))],
            ["Standard cells placed", number(report.figure("placed_cells"), 0)],
            ["SRAM macros", macros],
            ["Utilization of the core", "%.1f%%" % report.figure("utilisation_pct")]]
    return "\n".join([section("Outline"), table("Outline of the block", ["Item", "Value"], rows)])


def write_pins(pins):
    out = [section("Pins"), "Pins along the die edges, from the pin order of the hand-off.\n"]
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin[0] == edge]
        if not on_edge:
            continue
        along = 3 if edge in ("west", "east") else 2
        layers = sorted({pin[1] for pin in on_edge})
        pitches = []
        for layer in layers:
            places = sorted(pin[along] for pin in on_edge if pin[1] == layer)
            steps = [second - first for first, second in zip(places, places[1:])]
            if steps:
                pitches.append("%s %.3f (min %.3f)" % (layer, statistics.median(steps), min(steps)))
        positions = [pin[along] for pin in on_edge]
        rows.append([edge, len(on_edge), ", ".join(layers), "%.3f to %.3f" % (min(positions), max(positions)),
                     "; ".join(pitches) if pitches else "single pin"])
    out.append(table("Pins by edge (um along the edge, from its south or west end)",
                     ["Edge", "Pins", "Layers", "Span", "Median pitch per layer"], rows))
    rows = []
    groups = collections.OrderedDict()
    for edge, layer, x, y, name in pins:
        if edge == "inside":
            continue
        groups.setdefault((edge, interface(name)), []).append((layer, x if edge in ("north", "south") else y, name))
    for (edge, word), members in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), min(
            place for _, place, _ in item[1]))):
        places = [place for _, place, _ in members]
        label = group_label(word, [bus(name) for _, _, name in members])
        rows.append([literal(label), edge, len(members), "%.3f" % min(places), "%.3f" % max(places),
                     ", ".join(sorted({layer for layer, _, _ in members}))])
    out.append(table("Pins by interface (um along the edge)", ["Ports", "Edge", "Pins", "From", "To", "Layers"],
                     rows))
    return "\n".join(out)


def write_m7(layout):
    units = layout["units"]
    _, die_bottom, _, die_top = layout["die"]
    full = sorted(stripe for stripe in layout["stripes"] if stripe[1] <= die_bottom and stripe[3] >= die_top)
    need(len(full) >= 2, "fewer than two full-height M7 blockages in the DEF")
    widths = [right - left for left, _, right, _ in full]
    starts = [left for left, _, _, _ in full]
    pitches = {second - first for first, second in zip(starts, starts[1:])}
    need(len(pitches) == 1, "the M7 blockages are not periodic: pitches %s" % sorted(pitches))
    pitch = pitches.pop()
    width = collections.Counter(widths).most_common(1)[0][0]
    last = full[-1]
    start, count, step = layout["m7_tracks"]
    tracks = [start + index * step for index in range(count)]
    reserved = sum(1 for x in tracks if any(left <= x <= right for left, _, right, _ in full))
    rows = [["M7 track pitch", "%.3f um" % (step / units)],
            ["First vertical M7 track", "x = %.3f um" % (start / units)],
            ["Vertical M7 tracks over the die", "%d" % count],
            ["Reserved stripes", "%d, full die height" % len(full)],
            ["West edge of the first stripe", "x = %.3f um" % (full[0][0] / units)],
            ["Stripe width", "%.3f um (%d tracks)" % (width / units, round(width / step))],
            ["Stripe pitch", "%.3f um (%d tracks)" % (pitch / units, round(pitch / step))]]
    if last[2] - last[0] != width:
        rows.append(["Last stripe (part period)", "x = %.3f to %.3f um (%d tracks)"
                     % (last[0] / units, last[2] / units, round((last[2] - last[0]) / step))])
    rows.append(["Tracks inside the stripes", "%d (%.1f%%)" % (reserved, 100.0 * reserved / count)])
    return "\n".join([section("Reserved M7 tracks"),
                      "From the routing blockages on M7 in the final DEF.\n",
                      table("Reserved M7 stripes", ["Item", "Value"], rows)])


def write_supply(layout):
    units = layout["units"]
    die_left, die_bottom, die_right, die_top = layout["die"]
    rows = []
    for name in sorted(layout["supply_pins"]):
        shapes = layout["supply_pins"][name]
        for layer in sorted({shape[0] for shape in shapes}):
            boxes = sorted(shape[1:] for shape in shapes if shape[0] == layer)
            centres = [(left + right) / 2 for left, _, right, _ in boxes]
            rows.append([literal(name), "pin", layer, len(boxes), "%.3f" % ((boxes[0][2] - boxes[0][0]) / units),
                         pitch_text(centres, units), "x = %.3f to %.3f" % (centres[0] / units, centres[-1] / units)])
    need(rows, "no supply pins in the DEF")
    coverage = {}
    for net in sorted({strap[0] for strap in layout["straps"]}):
        for layer in ("M8", "M9"):
            straps = [strap for strap in layout["straps"] if strap[0] == net and strap[1] == layer]
            need(straps, "no %s straps of %s in the DEF" % (layer, net))
            horizontal = straps[0][4] == straps[0][6]
            across = sorted(strap[4] if horizontal else strap[3] for strap in straps)
            ends = {(strap[3], strap[5]) if horizontal else (strap[4], strap[6]) for strap in straps}
            need(len(ends) == 1, "the %s straps of %s have different ends" % (layer, net))
            low, high = ends.pop()
            widths = {strap[2] for strap in straps}
            need(len(widths) == 1, "the %s straps of %s have different widths" % (layer, net))
            width = widths.pop()
            if layer == "M8":
                coverage[net] = (len(straps) * width * (high - low), low, high)
            rows.append([literal(net), "strap", layer, len(straps), "%.3f" % (width / units),
                         pitch_text(across, units),
                         "%s = %.3f to %.3f, at %s = %.3f to %.3f"
                         % ("x" if horizontal else "y", low / units, high / units, "y" if horizontal else "x",
                            across[0] / units, across[-1] / units)])
    need(coverage, "no M8 straps in the DEF")
    die_area = (die_right - die_left) * (die_top - die_bottom)
    covered = sum(area for area, _, _ in coverage.values())
    span_left = min(low for _, low, _ in coverage.values())
    span_right = max(high for _, _, high in coverage.values())
    span_area = (span_right - span_left) * (die_top - die_bottom)
    text = ("M8 covers %.1f%% of the die area, and %.1f%% of the part between x = %.3f and %.3f um that its "
            "straps span. The die is %.3f um wide.\n"
            % (100.0 * covered / die_area, 100.0 * covered / span_area, span_left / units, span_right / units,
               (die_right - die_left) / units))
    return "\n".join([section("Supply pins and mesh"), "From the supply pins and straps in the final DEF.\n",
                      table("Supply pins on M9 and the M8 and M9 mesh (um)",
                            ["Net", "Shape", "Layer", "Count", "Width", "Pitch per net", "Extent"], rows), text])


def write_power(report):
    total = report.figure("power_mw")
    run = report.item("power", "total", r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
    rows = [["Total", number(total, 2)],
            ["SRAM macros (estimate)", number(report.figure("macro_power_mw"), 2)],
            ["Clock network", number(report.figure("clock_power_mw"), 2)],
            ["Registers", number(report.figure("sequential_power_mw"), 2)],
            ["Combinational logic", number(report.figure("combinational_power_mw"), 2)],
            ["Leakage, included above", number(report.figure("leakage_power_mw"), 2)]]
    out = [section("Power and IR drop"),
           "Power of the bench run %s in mode %s at corner %s, %s ns long (%s nJ).\n"
           % (literal(run[1]), run[2], run[3], number(report.figure("workload_ns"), 0),
              number(report.figure("workload_energy_nj"), 1)),
           table("Power by group (mW)", ["Group", "Power"], rows)]
    share = report.item("goals", "ir_drop_pct", r"([\d.]+) \(at most ([\d.]+)\)$")
    rows = []
    for rail in ("VDD", "VSS"):
        percent, millivolts, place, x, y = report.item(
            "ir", "drop/" + rail, r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
        supply = float(millivolts) / float(percent) * 100.0
        rows.append([rail, "%.3f" % float(percent), "%.2f" % float(millivolts), "%.1f" % (total / supply * 1000.0),
                     "%s at (%s, %s)" % (literal(place), x, y)])
    out.append(table("Static IR drop per rail (at %s, M9 pins as ideal sources)" % run[3],
                     ["Rail", "Drop (%)", "Drop (mV)", "Mean current (mA)", "Worst place"], rows))
    out.append("The block's own share of the drop is held to %s%% per rail, and the worst rail is at %s%%. "
               "The mean current is the total power over the supply voltage that the drop implies.\n"
               % (share[1], share[0]))
    return "\n".join(out)


def write_clocks(report, timing, skew_path):
    rows = []
    for clock in sorted(timing[("func", CORNERS[0])][0]):
        for corner in CORNERS:
            clocks = timing[("func", corner)][0]
            need(clock in clocks, "no arrival of %s at %s" % (clock, corner))
            pins, earliest, mean, latest = clocks[clock]
            signoff = report.figure("clock_arrival_%s_func_%s_ns" % (clock, corner)) * 1000.0
            rows.append([clock, corner, number(pins, 0), "%.1f" % earliest, "%.1f" % mean, "%.1f" % latest,
                         "%.1f" % (latest - earliest), "%.1f" % signoff])
    out = [section("Clocks"),
           "Arrival at the register clock pins from the clock port, midway between the early and the late "
           "arrival, so without the 5% derates. Clock gates and SRAM clock pins are left out. The last column "
           "is the mean arrival that sign-off measured on its own extraction.\n",
           table("Clock insertion delay (ps)", ["Clock", "Corner", "Registers", "Earliest", "Mean", "Latest",
                                                "Spread", "Sign-off mean"], rows)]
    rows = []
    for corner in CORNERS:
        for clock in sorted(timing[("func", CORNERS[0])][0]):
            skew, limit, pin, _, _, _, registers = report.item(
                "clocks", "port_skew/func/%s/%s" % (corner, clock),
                r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
                r"(\d+) of (\d+) port registers over$")
            rows.append([clock, corner, registers, "%.1f" % (float(skew) * 1000), "%.1f" % (float(limit) * 1000),
                         literal(pin)])
    out.append(table("Skew of the port registers from the mean arrival, by sign-off (ps)",
                     ["Clock", "Corner", "Port registers", "Skew", "Limit", "Farthest register"], rows))
    rows = []
    lines = read_lines(skew_path, "skew report")
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        block = lines[index:index + 7]
        need(len(block) == 7, "cannot read the skew report from line %d" % (index + 1))
        clock = re.match(r"Clock (\S+)$", block[0])
        source = re.match(r"\s*(-?[\d.]+) source latency (\S+) [\^v]$", block[1])
        target = re.match(r"\s*(-?[\d.]+) target latency (\S+) [\^v]$", block[2])
        uncertainty = re.match(r"\s*-?[\d.]+ clock uncertainty$", block[3])
        reconvergence = re.match(r"\s*-?[\d.]+ CRPR$", block[4])
        result = re.match(r"\s*(-?[\d.]+) (setup|hold) skew$", block[6])
        need(clock and source and target and uncertainty and reconvergence and result and block[5].startswith("---"),
             "cannot read the skew report at line %d" % (index + 1))
        rows.append([clock.group(1), result.group(2), result.group(1), source.group(1), literal(source.group(2)),
                     "%.2f" % -float(target.group(1)), literal(target.group(2))])
        index += 7
    out.append(table("Largest skew between a launching and a capturing clock pin (layout timer, both corners, "
                     "with uncertainty and reconvergence, ps)",
                     ["Clock", "Check", "Skew", "Launch", "Launch pin", "Capture", "Capture pin"], rows))
    return "\n".join(out)


def write_ports(timing, pins):
    edge_of = {}
    for edge, _, _, _, name in pins:
        edge_of.setdefault(interface(name), edge)
    keys = sorted(timing[("func", CORNERS[0])][1],
                  key=lambda key: (EDGES.index(edge_of.get(key[0], "south")), key[0], key[1]))
    rows = []
    for word, direction in keys:
        mode = "shift" if word in SHIFT_GROUPS else "func"
        figures = []
        clocks = set()
        for corner in CORNERS:
            groups = timing[(mode, corner)][1]
            need((word, direction) in groups, "no %s %s ports in the %s %s query" % (word, direction, mode, corner))
            group = groups[(word, direction)]
            clocks |= group["clocks"]
            need(group["setup"] != "-", "%s %s: no setup path at %s in %s mode" % (word, direction, corner, mode))
            # A group with no clock at all is bounded by set_max_delay alone and has no hold check.
            need(group["hold"] != "-" or not group["clocks"],
                 "%s %s: no hold path at %s in %s mode" % (word, direction, corner, mode))
            figures += [group["setup"], group["hold"] if group["hold"] != "-" else "not checked"]
        clock_text = ", ".join(sorted(clocks)) or "none, bounded"
        rows.append([literal(group_label(word, group["buses"])), direction, mode, clock_text, group["ports"],
                     group["unread"]] + figures)
    return "\n".join([section("Port timing"),
                      "Worst slack of the paths through each group of ports, from the hand-off netlist and "
                      "parasitics with the project's constraints, per mode as signed off. The clock is that of the "
                      "worst paths. Unread ports connect to nothing inside the block.\n",
                      table("Setup and hold slack at the ports (ps)",
                            ["Group", "Direction", "Mode", "Clock", "Ports", "Unread", "Setup SS", "Hold SS",
                             "Setup FF", "Hold FF"], rows)])


def write_scan(chains_path, netlist_path, pins, func_sdc, shift_sdc):
    chains = []
    for line in read_lines(chains_path, "chain list"):
        if not line.strip():
            continue
        found = re.match(r"(\d+) (\S+) (\d+) (\S+) (\S+)$", line)
        need(found, "cannot read %r in %s" % (line, chains_path))
        chains.append((int(found.group(1)), found.group(2), int(found.group(3))))
    need(chains, "no chains in %s" % chains_path)
    instances, sinks = read_netlist(netlist_path)
    position = {name: x for edge, _, x, _, name in pins if edge == "south"}
    rows = []
    for index, clock, length in chains:
        flops, inverting, parity = trace_chain(index, instances, sinks)
        need(flops == length, "chain %d has %d flops in the netlist and %d in the list" % (index, flops, length))
        need("scan_in[%d]" % index in position and "scan_out[%d]" % index in position,
             "chain %d has no pins on the south edge" % index)
        rows.append([index, clock, number(flops, 0), number(inverting, 0),
                     "inverted" if parity else "true", "%.3f" % position["scan_in[%d]" % index],
                     "%.3f" % position["scan_out[%d]" % index]])
    modes = []
    for name, path in (("func", func_sdc), ("shift", shift_sdc)):
        periods, enable = read_mode(path)
        modes.append([name, enable] + ["%s ps (%.0f MHz)" % (number(periods[clock], 0), 1e6 / periods[clock])
                                       for clock in sorted(periods)])
    clocks = sorted(read_mode(func_sdc)[0])
    return "\n".join([section("Scan"),
                      "Chains traced in the hand-off netlist from each ``scan_in`` to its ``scan_out``. An inverting "
                      "stage is a flop that passes its ``QN`` on, or an inverter between two flops. The polarity tells "
                      "whether a bit reaches ``scan_out`` as it was shifted in or inverted.\n",
                      table("Scan chains (pin positions in um along the south edge)",
                            ["Chain", "Clock", "Flops", "Inverting stages", "Polarity at scan_out", "scan_in at",
                             "scan_out at"], rows),
                      table("Modes", ["Mode", "scan_en"] + clocks, modes)])


def write_spares(layout):
    clusters = layout["spares"]
    need(clusters, "no spare cells in the DEF")
    units = layout["units"]
    kinds = collections.Counter(master for cells in clusters.values() for master, _, _ in cells)
    rows = []
    for number_of, cells in sorted(clusters.items()):
        need(number_of in layout["spare_clocks"], "cluster %d has no clocked spare flop" % number_of)
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        rows.append([str(number_of), "%.1f" % ((min(xs) + max(xs)) / 2 / units),
                     "%.1f" % ((min(ys) + max(ys)) / 2 / units), layout["spare_clocks"][number_of],
                     number(len(cells), 0)])
    counts = [[literal(master), number(count, 0)] for master, count in sorted(kinds.items())]
    clocks = collections.Counter(layout["spare_clocks"].values())
    return "\n".join([section("Spare cells"),
                      "%d clusters of spare cells with their tie cells, %s cells in all. The position of a cluster "
                      "is the middle of its cells' lower-left corners, in um from the block's south-west corner "
                      "(R0). The clock is the one that the cluster's spare flops take: %d clusters on core_clk "
                      "and %d on pcie_clk.\n"
                      % (len(clusters), number(sum(kinds.values()), 0), clocks["core_clk"], clocks["pcie_clk"]),
                      table("Spare cells by master", ["Master", "Cells"], counts),
                      table("Spare clusters", ["Cluster", "x (um)", "y (um)", "Clock", "Cells"], rows)])


def write_census(layout):
    counts = collections.Counter()
    macros = set(SRAM_MASTERS)
    for master, number_of in layout["masters"].items():
        vt_census.tally(counts, master, macros, number_of)
    total = sum(counts[(kind, "logic")] for kind in ("RVT", "LVT", "SLVT"))
    need(total, "no logic cells in the DEF")
    rows = []
    for kind in ("RVT", "LVT", "SLVT"):
        logic = counts[(kind, "logic")]
        physical = counts[(kind, "physical")]
        rows.append([kind, number(logic, 0), "%.1f" % (100.0 * logic / total), number(physical, 0)])
    others = sum(value for (kind, _), value in counts.items() if kind == "other")
    need(not others, "%d instances of no known threshold voltage in the DEF" % others)
    return "\n".join([section("Threshold voltages"),
                      "Placed instances of the final DEF by threshold voltage, with the classes of the Vt census "
                      "script. Physical cells are fill and tap cells. The %d SRAM macros are not counted.\n"
                      % (counts[("macro", "logic")] + counts[("macro", "physical")]),
                      table("Vt census", ["Vt", "Logic cells", "Share of logic cells (%)", "Physical cells"], rows)])


def write_drc(report, path):
    counts = collections.Counter()
    for line in read_lines(path, "DRC markers"):
        if not line.strip():
            continue
        found = re.match(r"(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$", line)
        need(found, "cannot read %r in %s" % (line, path))
        counts[found.group(1)] += 1
    need(counts, "no DRC markers in %s" % path)
    unknown = sorted(rule for rule in counts if rule not in DRC_RULES)
    need(not unknown, "DRC rules with no description: %s" % ", ".join(unknown))
    stock = report.figure("drc_stock_markers")
    need(sum(counts.values()) == stock, "%s holds %d markers, the sign-off report %d"
         % (path, sum(counts.values()), stock))
    need(report.figure("drc_violations") == 0, "the sign-off report counts DRC violations beyond the stock classes")
    sampled, windows = report.note("drc", r"ran on (\d+) of the die's (\d+) windows")
    rows = [[literal(rule), number(count, 0), DRC_RULES[rule]] for rule, count in counts.most_common()]
    rows.append(["total", number(sum(counts.values()), 0), "%d rules" % len(counts)])
    return "\n".join([section("DRC markers of the stock classes"),
                      "Markers of the kit's deck in the %s of the die's %s windows that sign-off sampled, all in "
                      "rules that stock blocks break too. The whole block holds more.\n" % (sampled, windows),
                      table("DRC markers by rule in the sampled windows", ["Rule", "Markers", "What the rule asks"],
                            rows)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--skew", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="MODE:CORNER=FILE of the timing query")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", help="speed grade named in the title, such as '1 GHz'")
    parser.add_argument("--derivative", help="derivative named in the title, such as 'compact'")
    options = parser.parse_args()

    try:
        report = Report(options.report)
        need(report.data.get("verdict"), "the sign-off report has no verdict")
        need(os.path.isfile(options.def_file), "DEF %s is missing" % options.def_file)
        with open(options.def_file, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
        need(digest in report.data.get("inputs", {}).values(),
             "%s is not the layout that the sign-off report was made from" % options.def_file)

        timing = {}
        for entry in options.timing:
            found = re.match(r"(func|shift):(SS|FF)=(.+)$", entry)
            need(found, "cannot read the timing argument %r" % entry)
            timing[(found.group(1), found.group(2))] = read_timing(found.group(3))
        for mode in ("func", "shift"):
            for corner in CORNERS:
                need((mode, corner) in timing, "no timing query for %s at %s" % (mode, corner))

        layout = read_layout(options.def_file)
        pins = pins_by_edge(options.pins)
        title = "%s integration figures" % layout["design"]
        if options.grade:
            title += " (%s grade)" % options.grade
        if options.derivative:
            title += " (%s derivative)" % options.derivative
        parts = [".. Generated by scripts/integration_figures.py from the run of layout %s (DEF SHA-256).\n"
                 "   Sign-off verdict of that run: %s. Edit the script, not this file.\n"
                 % (digest[:16], report.data["verdict"]),
                 "{0}\n{1}\n{0}\n".format("=" * len(title), title),
                 "The figures of the final run that the physical integration notes refer to.\n",
                 write_outline(report, layout),
                 write_pins(pins),
                 write_m7(layout),
                 write_supply(layout),
                 write_power(report),
                 write_clocks(report, timing, options.skew),
                 write_ports(timing, pins),
                 write_scan(options.chains, options.netlist, pins, options.func_sdc, options.shift_sdc),
                 write_spares(layout),
                 write_census(layout),
                 write_drc(report, options.drc)]
    except Missing as problem:
        print("integration figures: FAIL %s" % problem)
        sys.exit(1)

    # Prose lines are wrapped, tables and comments are left as they are.
    lines = []
    for line in "\n".join(parts).split("\n"):
        if len(line) > 100 and not line.startswith((" ", "..")):
            line = textwrap.fill(line, 100, break_on_hyphens=False, break_long_words=False)
        lines.append(line)
    temporary = options.out + ".new"
    with open(temporary, "w") as page:
        page.write("\n".join(lines))
    os.replace(temporary, options.out)
    print("integration figures: written to %s" % options.out)


if __name__ == "__main__":
    main()
