import argparse
import math
import os
import re
import sys

import klayout.db as db

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# ABSTRACT
def read_lef(path, units):
    """SIZE, pins with direction, use and shapes, and obstructions, in database units."""
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "PIN" and pin is None and not in_obstruction:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(round(float(value) * units) for value in words[-4:])
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obstruction:
                    macro["obstructions"].append((layer, box))
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macro


# ROUTED LAYOUT
def read_def_pins(path):
    """Die, units and every pin with its absolute shapes, read from the PINS section."""
    die = None
    units = None
    pins = {}
    text = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS"):
                text = []
                for line in layout:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                break
    for entry in " ".join(text).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                pending.append((layer, tuple(int(value) for value in words[index:index + 4])))
                index += 3
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                turn = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [turn(x1, y1), turn(x2, y2)]
                    box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                           max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                    pin["shapes"].append((layer, box))
                pending = []
                index += 3
            index += 1
        pins[pin["name"]] = pin
    return die, units, pins


def def_m7_shapes(path, lefs):
    """Every M7 shape of the routed DEF: wires, straps, vias, pins and fill, flattened."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # Only the named LEF files: the reader would also take any LEF that lies beside the DEF.
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_fills = True
    config.produce_via_geometry = True
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(path, options)
    region = db.Region()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.split(".")[0] != "M7" or name.endswith((".BLK", ".OBS", ".LABEL")):
            continue
        region.insert(db.RecursiveShapeIterator(layout, layout.top_cell(), index))
    return region, layout.dbu


# RESERVED STRIPES
def reserved_stripes(die, units, pitch, tracks, period_tracks, share):
    """The stripes that the chip keeps: TRACKS of every PERIOD_TRACKS from the west die edge, and a
    SHARE of a part period at the east end rounded up to whole tracks."""
    pitch = round(pitch * units)
    width = tracks * pitch
    period = period_tracks * pitch
    stripes = []
    x = die[0]
    while x < die[2]:
        stripe = min(width, math.ceil((die[2] - x) * share / pitch) * pitch)
        stripes.append((x, min(x + stripe, die[2])))
        x += period
    return stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--kit-lef", nargs="+", required=True)
    parser.add_argument("--macro", default="vblk_xlat")
    parser.add_argument("--m7-pitch", type=float, default=0.064)
    parser.add_argument("--m7-spacing", type=float, default=0.032)
    parser.add_argument("--reserved-tracks", type=int, default=112)
    parser.add_argument("--period-tracks", type=int, default=336)
    options = parser.parse_args()
    failures = []
    for path in [options.lef, options.def_file, options.pins] + options.kit_lef:
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
    if failures:
        report(failures)

    # A LEF reader must take the abstract as a whole, beside the technology.
    try:
        options_lef = db.LoadLayoutOptions()
        options_lef.lefdef_config.lef_files = options.kit_lef[:1]
        abstract = db.Layout()
        abstract.read(options.lef, options_lef)
        if abstract.cell(options.macro) is None:
            failures.append("the LEF reader finds no macro %s in %s" % (options.macro, options.lef))
    except RuntimeError as error:
        failures.append("the LEF reader refuses %s: %s" % (options.lef, str(error).splitlines()[0]))

    die, units, def_pins = read_def_pins(options.def_file)
    if die is None or units is None or not def_pins:
        report(["%s has no die, units or pins" % options.def_file])
    macro = read_lef(options.lef, units)
    micron = lambda value: value / units

    # SIZE
    size = (die[2] - die[0], die[3] - die[1])
    print("die %.3f x %.3f um, LEF SIZE %s" % (micron(size[0]), micron(size[1]),
          "missing" if macro["size"] is None else "%.3f x %.3f um" % tuple(map(micron, macro["size"]))))
    if macro["size"] != size:
        failures.append("LEF SIZE differs from the die")

    # M7 OBSTRUCTION
    stripes = reserved_stripes(die, units, options.m7_pitch, options.reserved_tracks,
                               options.period_tracks, options.reserved_tracks / options.period_tracks)
    print("reserved M7 stripes: %d, %s um wide, the last %.3f um"
          % (len(stripes), micron(stripes[0][1] - stripes[0][0]), micron(stripes[-1][1] - stripes[-1][0])))
    lef_m7 = [box for layer, box in macro["obstructions"] if layer == "M7"]
    lef_m7 += [box for pin in macro["pins"].values() for layer, box in pin["shapes"] if layer == "M7"]
    # A wire on a stripe's outer track has its edge on the stripe's edge, so an obstruction must
    # stay one M7 spacing away for the chip to use that track.
    spacing = round(options.m7_spacing * units)
    touching = [(box, stripe) for box in lef_m7 for stripe in stripes
                if box[0] < stripe[1] + spacing and box[2] > stripe[0] - spacing]
    print("LEF M7 shapes: %d, %d over a reserved stripe or within %.3f um of one"
          % (len(lef_m7), len(touching), options.m7_spacing))
    for box, stripe in touching[:5]:
        print("  M7 x %.3f to %.3f um, stripe at x %.3f to %.3f um"
              % (micron(box[0]), micron(box[2]), micron(stripe[0]), micron(stripe[1])))
    if touching:
        failures.append("%d LEF M7 shapes lie over reserved stripes or within the M7 spacing of one" % len(touching))

    shapes, dbu = def_m7_shapes(options.def_file, options.kit_lef)
    factor = 1.0 / (units * dbu)
    cover = db.Region()
    for box in lef_m7:
        cover.insert(db.Box(*(round(value * factor) for value in box)))
    open_shapes = (shapes - cover).merged()
    print("routed M7 shapes: %d, %d outside the LEF's M7 obstruction" % (shapes.count(), open_shapes.count()))
    for polygon in list(open_shapes.each())[:5]:
        box = polygon.bbox().to_dtype(dbu)
        print("  M7 at x %.3f to %.3f um, y %.3f to %.3f um" % (box.left, box.right, box.bottom, box.top))
    if shapes.is_empty():
        failures.append("the routed DEF has no M7 shape, so the reader lost them")
    if not open_shapes.is_empty():
        failures.append("%d routed M7 shapes are not under an M7 obstruction" % open_shapes.count())

    # PINS AGAINST THE ROUTED LAYOUT
    lef_pins = macro["pins"]
    differing = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            differing.append("%s is not in the LEF" % name)
            continue
        if name not in def_pins:
            differing.append("%s is not in the routed DEF" % name)
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            layer, box = sorted(lef_pin["shapes"])[0] if lef_pin["shapes"] else ("none", (0, 0, 0, 0))
            differing.append("%s: LEF %s at %s, DEF %s at %s" % (
                name, layer, tuple(map(micron, box)), sorted(def_pin["shapes"])[0][0],
                tuple(map(micron, sorted(def_pin["shapes"])[0][1]))))
        elif lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            differing.append("%s: LEF %s %s, DEF %s %s" % (name, lef_pin["direction"], lef_pin["use"],
                                                           def_pin["direction"], def_pin["use"]))
    print("pins: %d in the routed DEF, %d in the LEF, %d differ" % (len(def_pins), len(lef_pins), len(differing)))
    for line in differing[:10]:
        print("  " + line)
    if differing:
        failures.append("%d LEF pins differ from the routed DEF" % len(differing))

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        straps = [box for layer, box in pin["shapes"] if layer == "M9"] if pin else []
        print("%s: %s" % (name, "%d M9 shapes, USE %s" % (len(straps), pin["use"]) if pin else "missing"))
        if not straps or pin["use"] != use:
            failures.append("supply pin %s is missing from M9 or is not USE %s" % (name, use))

    # PIN ORDER
    listed = {}
    order_faults = []
    edges = {}
    with open(options.pins) as order:
        for line in order:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                order_faults.append("unreadable line: %s" % line.strip())
                continue
            edge, layer, x, y, name = words
            listed[name] = (edge, layer, round(float(x) * units), round(float(y) * units))
            edges.setdefault(edge, []).append((round(float(x) * units), round(float(y) * units)))
    for name in sorted(set(def_pins) | set(listed)):
        if name not in listed:
            order_faults.append("%s is not in the pin order" % name)
            continue
        if name not in def_pins:
            order_faults.append("%s is in the pin order, not in the routed DEF" % name)
            continue
        shapes = def_pins[name]["shapes"]
        box = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
               max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        if box[0] == die[0]:
            edge = "west"
        elif box[2] == die[2]:
            edge = "east"
        elif box[1] == die[1]:
            edge = "south"
        elif box[3] == die[3]:
            edge = "north"
        else:
            edge = "inside"
        # The order file gives the centre to the nanometre, rounded down like the database.
        place = (edge, shapes[0][0], (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        if listed[name] != place:
            order_faults.append("%s: pin order %s %s %.3f %.3f, DEF %s %s %.3f %.3f" % (
                name, listed[name][0], listed[name][1], micron(listed[name][2]), micron(listed[name][3]),
                place[0], place[1], micron(place[2]), micron(place[3])))
    for edge, places in edges.items():
        along = [y for x, y in places] if edge in ("west", "east") else [x for x, y in places]
        if along != sorted(along):
            order_faults.append("the %s edge is not listed in order along the edge" % edge)
    print("pin order: %d pins listed, %d differ from the routed DEF" % (len(listed), len(order_faults)))
    for line in order_faults[:10]:
        print("  " + line)
    if order_faults:
        failures.append("%d pins of the pin order differ from the routed DEF" % len(order_faults))

    report(failures)


def report(failures):
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("hand-off LEF: FAIL")
        sys.exit(1)
    print("hand-off LEF: PASS")


if __name__ == "__main__":
    main()
