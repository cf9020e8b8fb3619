#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


def fail(message):
    print(f"CLOCK SPACING FAIL: {message}")
    sys.exit(1)


def words(text):
    """Tokens of a LEF or DEF text, with quoted strings kept whole and comments dropped."""
    return re.findall(r'"[^"]*"|[^\s"]+', re.sub(r"#[^\n\"]*$", "", text, flags=re.M))


# TECHNOLOGY LEF
def read_lef(paths):
    layers = {}
    vias = {}
    for path in paths:
        try:
            tokens = words(open(path).read())
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
                name = tokens[index + 1]
                end = index + 2
                while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                if end + 1 >= len(tokens):
                    raise Unreadable(f"{path}: {token} {name} has no END")
                body = statements(tokens[index + 2:end])
                if token == "LAYER":
                    layers[name] = lef_layer(body)
                elif token == "VIA":
                    vias[name] = lef_via(name, body)
                index = end + 2
            elif token in ("PROPERTYDEFINITIONS", "UNITS"):
                index = tokens.index("END", index) + 2
            else:
                index += 1
    return layers, vias


def statements(tokens):
    found = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
    return found


def lef_layer(body):
    layer = {"type": None, "width": None, "spacing": None}
    for statement in body:
        if statement[0] == "TYPE":
            layer["type"] = statement[1]
        elif statement[0] == "WIDTH" and len(statement) == 2:
            layer["width"] = float(statement[1])
        # The plain rule only, without RANGE, ENDOFLINE or a table.
        elif statement[0] == "SPACING" and len(statement) == 2:
            layer["spacing"] = float(statement[1])
        # Otherwise the first entry of the table, for the narrowest wire and no parallel run.
        elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in statement:
            table = float(statement[statement.index("WIDTH") + 2])
            layer["spacing"] = table if layer["spacing"] is None else layer["spacing"]
    return layer


def lef_via(name, body):
    shapes = []
    layer = None
    for statement in body:
        # The first statement carries the DEFAULT or GENERATED word of the via's own line.
        if statement[0].upper() in ("DEFAULT", "GENERATED"):
            statement = statement[1:]
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            values = statement[3:] if statement[1] == "MASK" else statement[1:]
            shapes.append((layer, tuple(float(value) for value in values[:4])))
        elif statement[0] in ("POLYGON", "VIARULE"):
            raise Unreadable(f"via {name} uses {statement[0]}, which is not read")
    return shapes


# DEF
def def_sections(path, wanted):
    """Entries of the named DEF sections, each entry as one string, and the distance units."""
    sections = {name: [] for name in wanted}
    units = None
    current = None
    entry = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                head = stripped.split(" ", 1)[0]
                if head in sections and re.match(rf"{head} \d+ ;", stripped):
                    current = head
                continue
            if stripped.startswith(f"END {current}"):
                if entry:
                    raise Unreadable(f"{path}: an entry of {current} has no closing semicolon")
                current = None
                continue
            if not entry and not stripped.startswith("-"):
                if stripped:
                    raise Unreadable(f"{path}: unparsed line in {current}: {stripped[:80]}")
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                sections[current].append(" ".join(entry))
                entry = []
    if current is not None:
        raise Unreadable(f"{path}: section {current} has no END")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    return sections, units


def def_vias(entries, layers):
    vias = {}
    for entry in entries:
        tokens = entry.split()
        name = tokens[1]
        options = {}
        rects = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            values = tokens[index + 2:end]
            if key == "RECT":
                numbers = [int(value) for value in values[1:] if value.lstrip("-").isdigit()]
                rects.append((values[0], tuple(numbers[-4:])))
            elif key == "POLYGON":
                raise Unreadable(f"via {name} has a polygon, which is not read")
            else:
                options[key] = values
            index = end
        if "VIARULE" in options:
            rects = generated_via(name, options)
        vias[name] = [(layer, box) for layer, box in rects if layers.get(layer, {}).get("type") == "ROUTING"]
    return vias


def generated_via(name, options):
    """Metal shapes of a via given by its rule parameters, centred on the cut array."""
    try:
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        bottom, _, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        enclosure = [int(value) for value in options["ENCLOSURE"]]
    except (KeyError, ValueError):
        raise Unreadable(f"via {name} lacks CUTSIZE, LAYERS, CUTSPACING or ENCLOSURE")
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
            (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        centre_x = origin_x + shift_x
        centre_y = origin_y + shift_y
        shapes.append((layer, (centre_x - width // 2 - enclose_x, centre_y - height // 2 - enclose_y,
                               centre_x - width // 2 + width + enclose_x, centre_y - height // 2 + height + enclose_y)))
    return shapes


def def_rules(entries):
    rules = {}
    for entry in entries:
        tokens = entry.split()
        layers = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                values = {}
                index += 3
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    values[tokens[index]] = round(float(tokens[index + 1]))
                    index += 2
                layers[layer] = values
            else:
                index += 1
        rules[tokens[1]] = layers
    return rules


ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def placed(box, x, y, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * px + b * py, c * px + d * py) for px in (box[0], box[2]) for py in (box[1], box[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


class Net:
    def __init__(self, name):
        self.name = name
        self.use = None
        self.rule = None
        self.shapes = []  # (layer, box, required spacing in DEF units)


def parse_net(entry, layers, vias, rules, units):
    tokens = re.findall(r"\(|\)|[^\s()]+", entry)
    net = Net(tokens[1].replace("\\", ""))
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    wiring = []
    while index < len(tokens) and tokens[index] != ";":
        key = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        if key == "USE":
            net.use = tokens[index + 2]
        elif key == "NONDEFAULTRULE":
            net.rule = tokens[index + 2]
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(tokens[index + 2:end])
        index = end
    if net.rule is not None and net.rule not in rules:
        raise Unreadable(f"net {net.name} names the rule {net.rule}, which the DEF does not define")
    for part in wiring:
        paths = [[]]
        for token in part:
            if token == "NEW":
                paths.append([])
            else:
                paths[-1].append(token)
        for path in paths:
            if path:
                net.shapes.extend(path_shapes(net, path, layers, vias, rules, units))
    return net


def path_shapes(net, path, layers, vias, rules, units):
    layer = path[0]
    index = 1
    rule = net.rule
    if index < len(path) and path[index] == "TAPER":
        rule = None
        index += 1
    elif index < len(path) and path[index] == "TAPERRULE":
        rule = path[index + 1]
        index += 2
    if index < len(path) and path[index] == "STYLE":
        raise Unreadable(f"net {net.name} has a STYLE path, which is not read")

    def default(name):
        if layers.get(name, {}).get("type") != "ROUTING":
            return None, None
        width = round(layers[name]["width"] * units)
        spacing = round(layers[name]["spacing"] * units)
        values = rules.get(rule, {}).get(name, {}) if rule else {}
        return values.get("WIDTH", width), values.get("SPACING", spacing)

    shapes = []
    point = None
    virtual = False
    while index < len(path):
        token = path[index]
        if token == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            width, spacing = default(layer)
            if point is not None and not virtual and width is not None:
                shapes.append((layer, segment(net, point, (x, y), width, point[2], extension), spacing))
            point = (x, y, extension)
            virtual = False
            index = close + 1
        elif token == "MASK":
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            close = path.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
            width, spacing = default(layer)
            if width is not None:
                shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), spacing))
            index = close + 1
        else:
            if token not in vias:
                raise Unreadable(f"net {net.name} uses the via or keyword {token}, which is not defined")
            orientation = "N"
            if index + 1 < len(path) and path[index + 1] in ORIENTATIONS:
                orientation = path[index + 1]
                index += 1
            if index + 1 < len(path) and path[index + 1] == "DO":
                raise Unreadable(f"net {net.name} has a via array, which is not read")
            if point is None:
                raise Unreadable(f"net {net.name} has a via before any point")
            via_layers = []
            for via_layer, box in vias[token]:
                width, spacing = default(via_layer)
                shapes.append((via_layer, placed(box, point[0], point[1], orientation), spacing))
                via_layers.append(via_layer)
            # The path goes on on the via's other metal layer.
            others = [name for name in dict.fromkeys(via_layers) if name != layer]
            if others:
                layer = others[0]
            index += 1
    return shapes


def segment(net, start, end, width, start_extension, end_extension):
    half = width // 2
    if start[0] != end[0] and start[1] != end[1]:
        raise Unreadable(f"net {net.name} has a diagonal segment, which is not read")
    first = half if start_extension is None else start_extension
    last = half if end_extension is None else end_extension
    if (end[0], end[1]) < (start[0], start[1]):
        start, end, first, last = end, start, last, first
    if start[1] == end[1] and start[0] != end[0]:
        return (start[0] - first, start[1] - half, end[0] + last, end[1] + half)
    if start[0] == end[0] and start[1] != end[1]:
        return (start[0] - half, start[1] - first, end[0] + half, end[1] + last)
    reach = max(half, first, last)
    return (start[0] - reach, start[1] - reach, start[0] + reach, start[1] + reach)


# MEASUREMENT
def region(boxes):
    shapes = db.Region()
    for box in boxes:
        shapes.insert(db.Box(*box))
    shapes.merge()
    return shapes


def parallel(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        return min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x)) > \
            max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
    if first.dx() == 0 and second.dx() == 0:
        return min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y)) > \
            max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
    return False


def gap(pair):
    """Distance between the two edges of a pair, which are parallel to an axis or points."""
    first, second = pair.first.bbox(), pair.second.bbox()
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return (dx * dx + dy * dy) ** 0.5


def bounds(boxes, margin=0):
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def measure(listed, clocks, units, window):
    """Per listed net: run below the rule, least spacing there, corners, overlaps, nearest clock wire."""
    groups = {}
    for clock in clocks:
        for layer, box, spacing in clock.shapes:
            groups.setdefault((layer, clock.name, spacing), []).append(box)
    group_bounds = {key: bounds(boxes, max(key[2], window)) for key, boxes in groups.items()}
    regions = {}
    results = {}
    for net in listed:
        result = {"length": 0.0, "spacing": None, "corners": 0, "overlaps": 0, "clocks": set(),
                  "nearest": None, "nearest_net": None, "nearest_rule": None}
        results[net.name] = result
        by_layer = {}
        for layer, box, _ in net.shapes:
            by_layer.setdefault(layer, []).append(box)
        for layer, boxes in by_layer.items():
            signal = region(boxes)
            signal_bounds = bounds(boxes)
            runs = db.Edges()
            for key, limits in group_bounds.items():
                if key[0] != layer or not touches(signal_bounds, limits):
                    continue
                if key not in regions:
                    regions[key] = region(groups[key])
                clock = regions[key]
                spacing = key[2]
                hits = False
                if not (signal & clock).is_empty():
                    result["overlaps"] += 1
                    result["spacing"] = 0
                    result["nearest"], result["nearest_net"], result["nearest_rule"] = 0, key[1], spacing
                    hits = True
                for pair in signal.separation_check(clock, window, False, db.Region.Euclidian, None, None, None,
                                                    False).each():
                    distance = gap(pair)
                    if result["nearest"] is None or distance < result["nearest"]:
                        result["nearest"], result["nearest_net"], result["nearest_rule"] = distance, key[1], spacing
                for pair in signal.separation_check(clock, spacing, False, db.Region.Projection, None, None, None,
                                                    False).each():
                    runs.insert(pair.first)
                    distance = gap(pair)
                    if result["spacing"] is None or distance < result["spacing"]:
                        result["spacing"] = distance
                    hits = True
                for pair in signal.separation_check(clock, spacing, False, db.Region.Euclidian, None, None, None,
                                                    False).each():
                    if parallel(pair):
                        continue
                    result["corners"] += 1
                    distance = gap(pair)
                    if result["spacing"] is None or distance < result["spacing"]:
                        result["spacing"] = distance
                    hits = True
                if hits:
                    result["clocks"].add(key[1])
            runs.merge()
            result["length"] += runs.length() / units
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    parser.add_argument("--require-clean", action="store_true", help="fail when any listed wire is below the rule")
    parser.add_argument("--window", type=float, default=0.2, help="reach in um for the nearest clock wire")
    args = parser.parse_args()

    try:
        names = [line.strip() for line in open(args.nets) if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.nets}: {error.strerror}")
    if not names:
        fail(f"{args.nets} lists no nets")

    try:
        layers, lef_vias = read_lef(args.lef)
        routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
        if not routing:
            raise Unreadable("the LEF defines no routing layer")
        for name in routing:
            if layers[name]["width"] is None or layers[name]["spacing"] is None:
                raise Unreadable(f"routing layer {name} has no WIDTH or SPACING in the LEF")
        sections, units = def_sections(args.def_file, ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"))
        if not sections["NETS"]:
            raise Unreadable(f"{args.def_file} has no nets")
        vias = {name: [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes
                       if layers.get(layer, {}).get("type") == "ROUTING"]
                for name, shapes in lef_vias.items()}
        vias.update(def_vias(sections["VIAS"], layers))
        rules = def_rules(sections["NONDEFAULTRULES"])

        # Clock wiring held as special wiring is not read, so such a DEF cannot be judged.
        for entry in sections["SPECIALNETS"]:
            if re.search(r"\+ USE CLOCK\b", entry) and re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b", entry):
                raise Unreadable(f"clock net {entry.split()[1]} has special wiring, which is not read")

        wanted = set(names)
        listed = {}
        clocks = []
        for entry in sections["NETS"]:
            name = entry.split(None, 2)[1].replace("\\", "")
            is_clock = re.search(r"\+ (USE CLOCK|NONDEFAULTRULE)\b", entry)
            if name not in wanted and not is_clock:
                continue
            net = parse_net(entry, layers, vias, rules, units)
            if name in wanted:
                listed[name] = net
            elif is_clock:
                clocks.append(net)
    except Unreadable as error:
        fail(str(error))

    missing = [name for name in names if name not in listed]
    if missing:
        fail(f"{len(missing)} listed nets are not in {args.def_file}, such as {missing[0]}")

    # CLOCK RULES
    print(f"clock nets: {len(clocks)}, {sum(1 for net in clocks if net.shapes)} with wiring")
    lef_line = " ".join(f"{name} {layers[name]['spacing']:.3f}" for name in routing)
    print(f"  LEF spacing, um: {lef_line}")
    for rule_name, rule_layers in sorted(rules.items()):
        users = sorted(net.name for net in clocks if net.rule == rule_name)
        spacing_line = " ".join(f"{name} {values['SPACING'] / units:.3f}" for name, values in rule_layers.items()
                                if "SPACING" in values)
        print(f"  rule {rule_name} on {len(users)} nets ({', '.join(users) or 'none'}), spacing, um: {spacing_line}")
    print("  tapered paths of a net with a rule keep the LEF spacing")

    # LISTED NETS
    # The nearest clock wire within the window is given with the rule spacing that applies to it.
    results = measure([listed[name] for name in names], clocks, units, round(args.window * units))
    print(f"{'net':44s} {'run_um':>7s} {'min_um':>7s} {'corners':>7s} {'nearest_um':>10s} {'rule_um':>7s}  "
          f"nearest clock net / clock nets below the rule")
    for name in names:
        result = results[name]
        spacing = "-" if result["spacing"] is None else f"{result['spacing'] / units:.3f}"
        nearest = "-" if result["nearest"] is None else f"{result['nearest'] / units:.3f}"
        rule = "-" if result["nearest_rule"] is None else f"{result['nearest_rule'] / units:.3f}"
        below_rule = ", ".join(sorted(result["clocks"])) or "-"
        print(f"{name:44s} {result['length']:7.3f} {spacing:>7s} {result['corners']:7d} {nearest:>10s} {rule:>7s}  "
              f"{result['nearest_net'] or '-'} / {below_rule}")
        if result["overlaps"]:
            print(f"  {name} overlaps a clock wire {result['overlaps']} times")

    # TOTALS
    below = [name for name in names if results[name]["length"] > 0 or results[name]["corners"]
             or results[name]["overlaps"]]
    total = sum(results[name]["length"] for name in names)
    corners = sum(results[name]["corners"] for name in names)
    overlaps = sum(results[name]["overlaps"] for name in names)
    concerned = sorted(set().union(*(results[name]["clocks"] for name in names)))
    spacings = [results[name]["spacing"] for name in names if results[name]["spacing"] is not None]
    least = f"{min(spacings) / units:.3f} um" if spacings else "-"
    print(f"total: {len(below)} of {len(names)} nets below the clock rule, run {total:.3f} um, "
          f"{corners} corners, {overlaps} overlaps, least spacing {least}")
    print(f"clock nets concerned: {', '.join(concerned) or 'none'}")
    if below and args.require_clean:
        fail(f"{len(below)} of {len(names)} nets run {total:.3f} um below the clock rule "
             f"({corners} corners, {overlaps} overlaps)")
    if below:
        print(f"CLOCK SPACING: {len(below)} of {len(names)} nets run {total:.3f} um below the clock rule, "
              f"not required clean")
    else:
        print(f"CLOCK SPACING PASS: none of {len(names)} nets comes closer to a clock wire than its rule")


if __name__ == "__main__":
    main()
