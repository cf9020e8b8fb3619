import argparse
import json
import os
import re
import sys
import tomllib

from closing_paths import (Unreadable, figure, input_line, literal, ps, read_figures, read_paths, read_text,
                           simple_table)

SOUTH_ROW = "fakeram_256x64"
NORTH_ROW = "fakeram7_64x256"
BAND_LAYERS = ("M2", "M4", "M6")
RESERVED_LAYER = "M7"
TAGS = 256


# LAYOUT
def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = read_text(path)
        for name, width, height in re.findall(r"(?m)^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


class Wiring:
    """Centre lines of the signal wires and rectangles of the supply wires, by layer."""

    def __init__(self):
        self.segments = {}
        self.supply = {}

    def add(self, special, layer, width, start, end):
        if start == end:
            return
        if special:
            half = width / 2.0
            self.supply.setdefault(layer, []).append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                      max(start[0], end[0]) + half, max(start[1], end[1]) + half))
        else:
            self.segments.setdefault(layer, []).append((start[0], start[1], end[0], end[1]))


def read_routing(words, special, wiring, state):
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                state.update(layer=words[index + 2], width=0.0, previous=None)
                index += 3
                if special:
                    state["width"] = float(words[index])
                    index += 1
                continue
            if keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            state.update(layer=None, previous=None)
            index += 2
            continue
        if word == "NEW":
            state.update(layer=words[index + 1], width=0.0, previous=None)
            index += 2
            if special:
                state["width"] = float(words[index])
                index += 1
            continue
        if word == ";":
            state.update(layer=None, previous=None)
        elif word in ("RECT", "VIRTUAL"):
            closing = words.index(")", index)
            if word == "VIRTUAL":
                state["previous"] = (float(words[index + 2]), float(words[index + 3]))
            index = closing + 1
            continue
        elif word == "(" and state.get("layer"):
            closing = words.index(")", index)
            x_word, y_word = words[index + 1], words[index + 2]
            previous = state["previous"]
            x = previous[0] if x_word == "*" else float(x_word)
            y = previous[1] if y_word == "*" else float(y_word)
            if previous is not None:
                wiring.add(special, state["layer"], state["width"], previous, (x, y))
            state["previous"] = (x, y)
            index = closing + 1
            continue
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        elif word not in ("TAPER",) and state.get("layer") and not word.startswith("("):
            # A via ends the wire: the next point is on another layer.
            state["previous"] = None
        index += 1


def read_def(path, sizes):
    layout = {"tracks": {}, "macros": [], "blockages": [], "wiring": Wiring(), "units": None, "die": None}
    section = None
    state = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    blockage = re.compile(r"^\s*-\s+LAYER\s+(\S+)\s.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "TRACKS":
                    axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                    layout["tracks"].setdefault((layer, axis), set()).update(start + n * step for n in range(count))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                    state = {}
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                found = component.match(line)
                if found and found.group(2) in sizes:
                    layout["macros"].append((found.group(1), found.group(2), int(found.group(3)),
                                             int(found.group(4)), found.group(5)))
            elif section == "BLOCKAGES":
                found = blockage.match(line)
                if found:
                    layout["blockages"].append((found.group(1),) + tuple(int(found.group(n)) for n in range(2, 6)))
            else:
                try:
                    read_routing(words, section == "SPECIALNETS", layout["wiring"], state)
                except (ValueError, IndexError):
                    raise Unreadable("%s line %d: the routing cannot be read" % (path, number))
    if not layout["units"] or not layout["die"]:
        raise Unreadable("%s has no UNITS or DIEAREA" % path)
    return layout


def covered(intervals, low, high):
    total = 0.0
    reach = low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def band_of(layout, sizes):
    units = layout["units"]
    rows = {}
    for name, master, x, y, orientation in layout["macros"]:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows.setdefault(master, []).append((x, y, x + width * units, y + height * units))
    if SOUTH_ROW not in rows or NORTH_ROW not in rows:
        raise Unreadable("the DEF places no %s or no %s macros" % (SOUTH_ROW, NORTH_ROW))
    south, north = rows[SOUTH_ROW], rows[NORTH_ROW]
    west = max(min(box[0] for box in south), min(box[0] for box in north))
    east = min(max(box[2] for box in south), max(box[2] for box in north))
    bottom = max(box[3] for box in south)
    top = min(box[1] for box in north)
    if east <= west or top <= bottom:
        raise Unreadable("the macro rows leave no band between them")
    return west, bottom, east, top


def band_use(layout, band, layer):
    """Horizontal wire in the band against the free length of the horizontal tracks in it."""
    west, bottom, east, top = band
    tracks = sorted(y for y in layout["tracks"].get((layer, "Y"), ()) if bottom <= y < top)
    if not tracks:
        raise Unreadable("the DEF has no horizontal %s tracks in the band" % layer)
    supply = layout["wiring"].supply.get(layer, [])
    capacity = 0.0
    for y in tracks:
        under = [(box[0], box[2]) for box in supply if box[1] <= y <= box[3]]
        capacity += (east - west) - covered(under, west, east)
    used = 0.0
    for x1, y1, x2, y2 in layout["wiring"].segments.get(layer, []):
        if y1 == y2 and bottom <= y1 < top:
            used += max(0.0, min(max(x1, x2), east) - max(min(x1, x2), west))
    return used, capacity, len(tracks)


def reserved_use(layout):
    """M7 signal wire outside and inside the full-height blockages, against the free track length."""
    die_bottom, die_top = layout["die"][1], layout["die"][3]
    stripes = sorted((box[1], box[3]) for box in layout["blockages"]
                     if box[0] == RESERVED_LAYER and box[2] <= die_bottom and box[4] >= die_top)
    if not stripes:
        raise Unreadable("the DEF has no full-height %s blockages" % RESERVED_LAYER)
    tracks = sorted(layout["tracks"].get((RESERVED_LAYER, "X"), ()))
    if not tracks:
        raise Unreadable("the DEF has no vertical %s tracks" % RESERVED_LAYER)
    inside = lambda x: any(west <= x <= east for west, east in stripes)
    supply = layout["wiring"].supply.get(RESERVED_LAYER, [])
    capacity = 0.0
    free_tracks = 0
    for x in tracks:
        if inside(x):
            continue
        free_tracks += 1
        under = [(box[1], box[3]) for box in supply if box[0] <= x <= box[2]]
        capacity += (die_top - die_bottom) - covered(under, die_bottom, die_top)
    outside_used = 0.0
    inside_wire = 0.0
    for x1, y1, x2, y2 in layout["wiring"].segments.get(RESERVED_LAYER, []):
        if x1 == x2:
            if inside(x1):
                inside_wire += abs(y2 - y1)
            else:
                outside_used += abs(y2 - y1)
        else:
            low, high = min(x1, x2), max(x1, x2)
            inside_wire += sum(max(0.0, min(high, east) - max(low, west)) for west, east in stripes)
    return outside_used, capacity, free_tracks, len(tracks), inside_wire, len(stripes)


# GLOBAL ROUTE
def congestion_table(log_path):
    text = read_text(log_path)
    at = text.rfind("Final congestion report")
    if at < 0:
        raise Unreadable("%s has no final congestion report" % log_path)
    layers = {}
    row = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
    for line in text[at:].splitlines()[1:]:
        found = row.match(line.strip())
        if found:
            layers[found.group(1)] = {"usage": float(found.group(4)), "overflow": int(found.group(7))}
            if found.group(1) == "Total":
                break
    if "Total" not in layers or not all(layer in layers for layer in BAND_LAYERS + (RESERVED_LAYER,)):
        raise Unreadable("the final congestion report of %s cannot be read" % log_path)
    return layers


def congestion_file(path):
    if not os.path.exists(path):
        return None
    text = read_text(path)
    edges = len(re.findall(r"(?im)^\s*violation type", text))
    if text.strip() and not edges:
        raise Unreadable("%s cannot be read" % path)
    return edges


# BENCH
def goal_limit(limits_path, name):
    with open(limits_path, "rb") as source:
        limits = tomllib.load(source)
    for goal in limits.get("goal", []):
        if goal.get("figure") == name and "max" in goal:
            return goal["max"]
    raise Unreadable("%s sets no maximum for %s" % (limits_path, name))


def worst(path):
    return min(read_paths(path), key=lambda found: found["slack"])


def write_risks(options):
    report = json.loads(read_text(options.report))
    rows = []

    # ROUTING ACROSS THE BLOCK
    route = congestion_table(options.route_log)
    overflow = sum(route[layer]["overflow"] for layer in route if layer != "Total")
    usage = ", ".join("%s %.1f%%" % (layer, route[layer]["usage"]) for layer in BAND_LAYERS + (RESERVED_LAYER,))
    rows.append(("West-to-east buses", "Global-route overflow after the congestion iterations",
                 "%d tracks (use over the die %s)" % (overflow, usage), "none",
                 "flow, %s" % literal(os.path.basename(options.route_log))))
    for path in options.congestion:
        edges = congestion_file(path)
        measured = "no report written, so no edge over" if edges is None else "%d edges over" % edges
        rows.append(("West-to-east buses", "Overflow in %s" % literal(os.path.basename(path)), measured, "none",
                     "flow"))

    sizes = macro_sizes(options.lef)
    layout = read_def(options.def_file, sizes)
    units = layout["units"]
    band = band_of(layout, sizes)
    layout_source = "final layout, %s" % literal(os.path.basename(options.def_file))
    for layer in BAND_LAYERS:
        used, capacity, tracks = band_use(layout, band, layer)
        rows.append(("West-to-east buses", "%s track use in the band" % layer, "%.1f%% (%.0f of %.0f um)"
                     % (100.0 * used / capacity, used / units, capacity / units), "none", layout_source))
    outside, capacity, free_tracks, all_tracks, inside, stripes = reserved_use(layout)
    rows.append(("West-to-east buses", "M7 track use outside the reserved stripes", "%.1f%% (%.0f of %.0f um)"
                 % (100.0 * outside / capacity, outside / units, capacity / units), "none", layout_source))
    rows.append(("West-to-east buses", "M7 signal wire inside the reserved stripes", "%.1f um" % (inside / units),
                 "0", layout_source))

    # CONTEXT SRAM AND FREE-LIST SEARCH
    run_dir = os.path.join(options.own, "func_SS")
    own_source = "own run, func SS"
    read = worst(os.path.join(run_dir, "context_read.rpt"))
    address = worst(os.path.join(run_dir, "context_address.rpt"))
    behind = worst(os.path.join(run_dir, "context_data.rpt"))
    rows.append(("Context SRAM read", "Worst setup slack from the read data pins",
                 "%s ps at %s" % (ps(read["slack"]), literal(read["endpoint"])), ">= 0", own_source))
    rows.append(("Context SRAM read", "Worst setup slack from the read data register",
                 "%s ps at %s" % (ps(behind["slack"]), literal(behind["endpoint"])), ">= 0", own_source))
    rows.append(("Context SRAM read", "Worst setup slack into the address pins",
                 "%s ps from %s" % (ps(address["slack"]), literal(address["startpoint"])), ">= 0", own_source))

    figures = read_figures(os.path.join(run_dir, "figures.txt"))
    if figures.get("search_busy_startpoints") != TAGS:
        raise Unreadable("the search ends are reached from %s busy registers, not %d"
                         % (figures.get("search_busy_startpoints", "no"), TAGS))
    search = worst(os.path.join(run_dir, "free_search.rpt"))
    rows.append(("Free-list search", "Worst setup slack through the search",
                 "%s ps, %d levels, %s to %s" % (ps(search["slack"]), search["levels"],
                                                 literal(search["startpoint"]), literal(search["endpoint"])),
                 ">= 0", own_source))

    # USED-RING LATENCY
    name = "bench_used_ring_latency_cycles"
    latency = figure(report, name)
    low = figure(report, "bench_min_used_ring_latency_cycles")
    high = figure(report, "bench_max_used_ring_latency_cycles")
    limit = goal_limit(options.limits, name)
    rows.append(("Used-ring latency", "Completion to used-ring write, core cycles",
                 "%g (%g to %g)" % (latency, low, high), "at most %g" % limit,
                 "sign-off bench, %s" % literal(name)))

    # TABLE
    west, bottom, east, top = (value / units for value in band)
    header = ("Risk", "Figure", "Measured", "Limit", "Source")
    text = [input_line(options.root, options.report, report,
                       ", the flow's global route log ``%s``, the final DEF ``%s`` and the own timer run on it"
                       % (options.route_log, options.def_file)), "",
            simple_table(header, rows), "",
            "The band is the macro-free channel between the PRP row and the SQ row, over the span that both "
            "rows cover: x = %.1f to %.1f um and y = %.1f to %.1f um, from the macro placements of the DEF. "
            "Track use on a horizontal layer is the length of its horizontal signal wire in the band, divided "
            "by the length of its horizontal tracks in the band less the parts under supply wires of that "
            "layer (M2 rails and M6 straps). M7 use is taken over the whole die height in the same way, "
            "with its vertical wire and tracks, %d of whose %d tracks lie outside the %d reserved stripes. "
            "Wires are counted by their centre lines, so the figures say how many tracks are taken, not "
            "how close the wires come to a stripe." % (west, east, bottom, top, free_tracks, all_tracks, stripes),
            "",
            "The context SRAM's read data goes straight into a register (``u_request.u_context_store.rd_data``), "
            "so the completion logic behind it is timed from that register. The free-list search is flattened "
            "into unnamed gates and is found by its only loads, the grant tag and available flag of "
            "``u_request.u_tag_allocator``, whose fan-in holds all %d busy registers." % TAGS,
            "",
            "The global-route overflow is taken from the router's last final congestion report in the log. "
            "The router writes a congestion report file only where an edge is over capacity, and the flow "
            "deletes the files of the previous run before it routes, so a missing file means that its route "
            "left no edge over."]
    if not options.congestion:
        text[-1] += " No congestion report file was looked for."
    for row in rows:
        print("  ".join(str(cell) for cell in row))
    with open(options.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print("closing risks: %d rows written to %s" % (len(rows), options.out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--congestion", nargs="*", default=[])
    parser.add_argument("--own", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        write_risks(options)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print("FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
