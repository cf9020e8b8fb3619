#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

MACRO_LAYERS = ("M1", "M2", "M3", "M4")


# INPUTS
def read_tech(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            # Via definitions name their layers too, after the layers' own sections.
            if words[:1] == ["LAYER"] and len(words) == 2 and words[1] not in layers:
                name = words[1]
                layers[name] = {}
            elif name and words[:1] == ["DIRECTION"]:
                layers[name]["direction"] = words[1]
            elif name and words[:1] == ["PITCH"]:
                layers[name]["pitches"] = [float(value) for value in words[1:3] if re.match(r"^[0-9.]+$", value)]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    # A pitch pair is x then y: a horizontal layer's tracks follow the y pitch.
    for values in layers.values():
        if "pitches" in values and "direction" in values:
            pitches = values["pitches"]
            values["pitch"] = pitches[-1] if values["direction"] == "HORIZONTAL" else pitches[0]
    return {layer: values for layer, values in layers.items() if "direction" in values and "pitch" in values}


def read_def(path, macro_pattern):
    units = None
    die = None
    macros = []
    blockages = []
    section = None
    layer = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                words = line.split()
                found = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
                if re.match(macro_pattern, words[2]) and found:
                    macros.append((words[2], int(found.group(1)), int(found.group(2)), found.group(3)))
            elif section == "BLOCKAGES":
                if line.lstrip().startswith("- "):
                    named = re.search(r"- LAYER (\S+)", line)
                    layer = named.group(1) if named else None
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if box and layer:
                    blockages.append((layer, [int(value) for value in box.groups()]))
    if units is None or die is None or len(die) != 4:
        raise SystemExit("congestion map: %s lacks units or a rectangular die" % path)
    return units, die, macros, blockages


def read_macro_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path):
    boxes = []
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 5:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not boxes:
        raise SystemExit("congestion map: %s holds no guide" % path)
    return boxes


# PICTURE
def colour(ratio):
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 90, 200)), (0.7, (60, 190, 90)), (0.9, (240, 220, 40)),
             (1.0, (240, 120, 20)), (1.2, (220, 20, 20))]
    if ratio >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[0][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--adjust-from", required=True, help="the global route script, for its layer adjustments")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", action="append", default=[],
                        help="NAME=X1,Y1,X2,Y2 in um: also print each layer's use inside this box")
    options = parser.parse_args()

    tech = read_tech(options.tech_lef)
    layers = options.layers.split(",")
    for layer in layers:
        if layer not in tech:
            raise SystemExit("congestion map: no pitch or direction for %s in %s" % (layer, options.tech_lef))
    with open(options.adjust_from) as script:
        adjust = {layer: float(fraction) for layer, fraction in
                  re.findall(r"^set_global_routing_layer_adjustment (\S+) ([0-9.]+)", script.read(), re.M)}
    if not adjust:
        raise SystemExit("congestion map: no layer adjustment in %s" % options.adjust_from)
    units, die, macros, blockages = read_def(options.def_file, r"^fakeram")
    sizes = read_macro_sizes(options.macro_lef)
    gcell = int(round(options.gcell * units))
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # CAPACITY
    # Tracks a gcell offers on each layer less the router's adjustment, none where a macro blocks the
    # layer or an obstruction covers the gcell.
    capacity = {}
    for layer in layers:
        tracks = options.gcell / tech[layer]["pitch"] * (1.0 - adjust.get(layer, 0.0))
        capacity[layer] = [[tracks] * columns for _ in range(rows)]
    covered = []
    for master, x, y, orient in macros:
        width, height = sizes[master]
        covered.append(("macro", (x, y, x + int(round(width * units)), y + int(round(height * units)))))
    for layer, box in blockages:
        covered.append((layer, tuple(box)))
    for kind, (x1, y1, x2, y2) in covered:
        targets = [layer for layer in layers if (kind == "macro" and layer in MACRO_LAYERS) or kind == layer]
        for row in range(max(0, y1 // gcell), min(rows, (y2 + gcell - 1) // gcell)):
            for column in range(max(0, x1 // gcell), min(columns, (x2 + gcell - 1) // gcell)):
                inside = (min(x2, (column + 1) * gcell) - max(x1, column * gcell)) * \
                    (min(y2, (row + 1) * gcell) - max(y1, row * gcell)) / float(gcell * gcell)
                for layer in targets:
                    capacity[layer][row][column] *= max(0.0, 1.0 - inside)

    # DEMAND
    # A guide box that runs along its layer's direction over more than one gcell is a wire, and takes
    # one track of every gcell that it covers. Boxes of a single gcell are pin access and vias.
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in layers}
    for x1, y1, x2, y2, layer in read_guides(options.guides):
        if layer not in demand:
            continue
        along = (x2 - x1) if tech[layer]["direction"] == "HORIZONTAL" else (y2 - y1)
        if along <= gcell:
            continue
        for row in range(max(0, y1 // gcell), min(rows, (y2 - 1) // gcell + 1)):
            line = demand[layer][row]
            for column in range(max(0, x1 // gcell), min(columns, (x2 - 1) // gcell + 1)):
                line[column] += 1

    # FIGURES
    print("congestion map: %d x %d gcells of %.2f um from %s" % (columns, rows, options.gcell, options.guides))
    print("layer  dir  use_of_capacity  gcells_over_90%  gcells_over_100%")
    for layer in layers:
        total_demand = sum(map(sum, demand[layer]))
        total_capacity = sum(map(sum, capacity[layer]))
        over = [demand[layer][r][c] / capacity[layer][r][c] for r in range(rows) for c in range(columns)
                if capacity[layer][r][c] > 0.5]
        print("%-5s  %-4s %14.1f%% %16d %17d" % (layer, tech[layer]["direction"][0], 100.0 * total_demand / total_capacity,
                                               sum(1 for ratio in over if ratio > 0.9), sum(1 for ratio in over if ratio > 1.0)))

    # WINDOWS
    for window in options.window:
        name, _, box = window.partition("=")
        try:
            x1, y1, x2, y2 = (int(round(float(value) * units)) for value in box.split(","))
        except ValueError:
            raise SystemExit("congestion map: window %r is not NAME=X1,Y1,X2,Y2" % window)
        cells = [(r, c) for r in range(max(0, y1 // gcell), min(rows, (y2 - 1) // gcell + 1))
                 for c in range(max(0, x1 // gcell), min(columns, (x2 - 1) // gcell + 1))]
        if not cells:
            raise SystemExit("congestion map: window %s holds no gcell" % name)
        uses = []
        for layer in layers:
            total_capacity = sum(capacity[layer][r][c] for r, c in cells)
            total_demand = sum(demand[layer][r][c] for r, c in cells)
            uses.append("%s %s" % (layer, "%.1f%%" % (100.0 * total_demand / total_capacity) if total_capacity > 0.5
                                   else "blocked"))
        print("window %s (%d gcells): %s" % (name, len(cells), ", ".join(uses)))

    # MAP
    # Each pixel shows the fuller direction of its gcell: demand over capacity summed over the
    # horizontal layers, or over the vertical ones. Macro outlines are drawn in white.
    width = columns * options.scale
    height = rows * options.scale
    pixels = bytearray(width * height * 3)
    hottest = []
    for row in range(rows):
        for column in range(columns):
            ratios = []
            for direction in ("HORIZONTAL", "VERTICAL"):
                members = [layer for layer in layers if tech[layer]["direction"] == direction]
                room = sum(capacity[layer][row][column] for layer in members)
                used = sum(demand[layer][row][column] for layer in members)
                ratios.append(used / room if room > 0.5 else 0.0)
            ratio = max(ratios)
            hottest.append((ratio, column, row))
            rgb = colour(ratio)
            for dy in range(options.scale):
                y = height - 1 - (row * options.scale + dy)
                for dx in range(options.scale):
                    offset = (y * width + column * options.scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    for kind, (x1, y1, x2, y2) in covered:
        if kind != "macro":
            continue
        left, right = x1 * options.scale // gcell, min(width - 1, x2 * options.scale // gcell)
        bottom, top = y1 * options.scale // gcell, min(height - 1, y2 * options.scale // gcell)
        for x in range(left, right + 1):
            for y in (bottom, top):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
        for y in range(bottom, top + 1):
            for x in (left, right):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
    write_png(options.out, pixels, width, height)
    hottest.sort(reverse=True)
    print("fullest gcells (direction summed):")
    for ratio, column, row in hottest[:8]:
        print("  %5.0f%% at %.1f %.1f um" % (100 * ratio, (column + 0.5) * options.gcell, (row + 0.5) * options.gcell))
    print("congestion map: %s, %d x %d pixels" % (options.out, width, height))


if __name__ == "__main__":
    main()
