import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colour-blind safe set for the units, in order of cell count.
UNIT_COLOURS = [0x4477AA, 0xCCBB44, 0x228833, 0xEE6677, 0x66CCEE, 0xAA3377, 0xEE7733, 0x009988, 0xEE3377]
CLOCK_COLOUR = 0x505050
SPARE_COLOUR = 0x000000
BUFFER_COLOUR = 0xB0B0B0
STRIPE_COLOUR = 0xDDE3EA
LABEL_SIZE = 2.6
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

# Cells that the layout flow adds have no unit prefix. The clock tree is told apart by name, and the
# port, repair and scan buffers are drawn together with the few gates that no unit claims.
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock_)")
SPARE_NAMES = re.compile(r"^spare_(\d+)_")
SPARES = "spare cells and ties"
OTHERS = "buffers and other cells"
SYNTHESIS_NAMES = re.compile(r"^_\d+_$")


def fail(message):
    print("picture: " + message)
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def blend(colour, share):
    """The colour mixed with white, keeping SHARE of the colour."""
    return sum(int(((colour >> shift) & 0xFF) * share + 0xFF * (1 - share)) << shift for shift in (0, 8, 16))


def unescape(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    units = 1000.0
    design = ""
    die = None
    components = []
    stripes = []
    nets = []
    section = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                elif line.startswith(("COMPONENTS", "BLOCKAGES", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((unescape(name), master, int(x) / units, int(y) / units, orient))
            elif section == "BLOCKAGES":
                found = re.match(r"\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    left, bottom, right, top = (int(value) / units for value in found.groups())
                    stripes.append(db.DBox(left, bottom, right, top))
            elif section == "NETS" and line.startswith("    - "):
                head = line.split(" + ")[0]
                nets.append([unescape(inst) for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"])
    if die is None:
        fail("no DIEAREA in %s" % path)
    if not components:
        fail("no placed components in %s" % path)
    return design, die, components, stripes, nets


# UNITS
# A cell named by synthesis (_123_) takes the unit that most of its neighbours have, round by round
# outward from the named registers. Nets of more than 64 pins (resets, enables) are left out.
def assign_units(cells, nets):
    unit = {}
    for name in cells:
        if name.startswith("u_") and "." in name:
            unit[name] = name.split(".")[0]
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > 64:
            continue
        for member in members:
            if SYNTHESIS_NAMES.match(member):
                neighbours[member].append(members)
    open_cells = [name for name in cells if SYNTHESIS_NAMES.match(name)]
    while open_cells:
        decided = {}
        for name in open_cells:
            votes = collections.Counter()
            for members in neighbours[name]:
                for member in members:
                    if member in unit:
                        votes[unit[member]] += 1
            if votes:
                decided[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not decided:
            break
        unit.update(decided)
        open_cells = [name for name in open_cells if name not in decided]
    return unit, len(open_cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    design, die, components, stripes, nets = read_def(options.def_file)

    # CLASSIFY
    missing = sorted({master for _, master, _, _, _ in components if master not in masters})
    if missing:
        fail("no LEF for %s" % ", ".join(missing[:5]))
    logic = [item for item in components
             if masters[item[1]]["class"] != "BLOCK" and not masters[item[1]]["class"].startswith(PHYSICAL_CLASSES)]
    macros = [item for item in components if masters[item[1]]["class"] == "BLOCK"]
    unit, undecided = assign_units([item[0] for item in logic], nets)

    groups = collections.Counter()
    group_of = {}
    for name, master, _, _, _ in logic:
        if SPARE_NAMES.match(name):
            group = SPARES
        elif name in unit:
            group = unit[name]
        elif CLOCK_NAMES.match(name):
            group = "clock tree"
        else:
            group = OTHERS
        group_of[name] = group
        groups[group] += 1
    units = [name for name, _ in groups.most_common() if name.startswith("u_")]
    if len(units) > len(UNIT_COLOURS):
        fail("%d units, but only %d colours" % (len(units), len(UNIT_COLOURS)))
    colour = dict(zip(units, UNIT_COLOURS))
    colour["clock tree"] = CLOCK_COLOUR
    colour[OTHERS] = BUFFER_COLOUR
    colour[SPARES] = SPARE_COLOUR
    print("picture: %d cells, %d macros, %d M7 stripes, %d gates of no unit"
          % (len(logic), len(macros), len(stripes), undecided))

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    order = units + ["clock tree", OTHERS] + ([SPARES] if groups[SPARES] else [])
    layer = {group: layout.layer(10 + index, 0) for index, group in enumerate(order)}
    stripe_layer = layout.layer(1, 0)
    outline_layer = layout.layer(2, 0)
    macro_layer = {group: layout.layer(40 + index, 0) for index, group in enumerate(order)}
    text_layer = layout.layer(3, 0)

    for box in stripes:
        top.shapes(stripe_layer).insert(box)
    top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                               db.DPoint(die.right, die.bottom), die.p1], 0.3))

    def footprint(master, x, y, orient):
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    for name, master, x, y, orient in logic:
        top.shapes(layer[group_of[name]]).insert(footprint(master, x, y, orient))

    # SPARE CLUSTERS
    # Each cluster is framed and numbered, since its cells alone are too small to see.
    clusters = collections.defaultdict(db.DBox)
    for name, master, x, y, orient in logic:
        found = SPARE_NAMES.match(name)
        if found:
            clusters[int(found.group(1))] += footprint(master, x, y, orient)
    cluster_layer = layout.layer(4, 0)
    for number, box in sorted(clusters.items()):
        top.shapes(cluster_layer).insert(box.enlarged(1.5, 1.5))
        label = db.DText(str(number), db.DTrans(db.DVector(box.right + 2.0, box.top + 1.5)))
        label.size = 0.7 * LABEL_SIZE
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    if clusters:
        print("picture: %d spare clusters" % len(clusters))

    # Inside a reserved stripe the cells are drawn paler, so that the stripes stand out across the units.
    reserved = db.Region([box.to_itype(layout.dbu) for box in stripes])
    faded_layer = {group: layout.layer(60 + index, 0) for index, group in enumerate(order)}
    for group in order:
        top.shapes(faded_layer[group]).insert(db.Region(top.shapes(layer[group])) & reserved)

    # MACROS
    # Each SRAM is filled with a pale shade of its unit and named by the part of its path below the unit.
    for name, master, x, y, orient in macros:
        box = footprint(master, x, y, orient)
        owner = name.split(".")[0]
        top.shapes(macro_layer.get(owner, macro_layer[OTHERS])).insert(box)
        parts = name.split(".")
        label = parts[1] if len(parts) > 2 else parts[0]
        size = re.search(r"\d+x\d+", master)
        lines = [label, size.group(0) if size else master]
        # Labels along a narrow macro run up its long side.
        turn = db.DTrans.R90 if box.width() < 25.0 else db.DTrans.R0
        for row, text in enumerate(lines):
            offset = (0.5 - row) * 1.8 * LABEL_SIZE
            if turn == db.DTrans.R90:
                where = db.DVector(box.center().x - offset, box.center().y)
            else:
                where = db.DVector(box.center().x, box.center().y + offset)
            shape = db.DText(text, db.DTrans(turn, where))
            shape.size = LABEL_SIZE
            shape.halign = db.HAlign.HAlignCenter
            shape.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(shape)

    # LEGEND
    left = die.right + 10.0
    top_y = die.top - 2.0
    step = 6.5
    entries = [(group, "%s  %s" % (group, format(groups[group], ","))) for group in order]
    entries.append(("stripes", "reserved M7 tracks"))
    entries.append(("macros", "SRAM macro"))
    if clusters:
        entries.append(("clusters", "spare cluster and its number"))
    title = db.DText("%s, cells by unit" % design, db.DTrans(db.DVector(left, top_y)))
    title.valign = db.VAlign.VAlignCenter
    title.size = LABEL_SIZE
    top.shapes(text_layer).insert(title)
    top_y -= 1.6 * step
    for index, (group, text) in enumerate(entries):
        y = top_y - index * step
        swatch = db.DBox(left, y - 2.0, left + 6.0, y + 2.0)
        if group == "stripes":
            top.shapes(stripe_layer).insert(swatch)
        elif group == "macros":
            top.shapes(macro_layer[OTHERS]).insert(swatch)
        elif group == "clusters":
            top.shapes(cluster_layer).insert(swatch)
        else:
            top.shapes(layer[group]).insert(swatch)
        label = db.DText(text, db.DTrans(db.DVector(left + 8.5, y)))
        label.valign = db.VAlign.VAlignCenter
        label.size = LABEL_SIZE
        top.shapes(text_layer).insert(label)

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    view.clear_layers()

    def show(index, fill, frame, pattern=0, width=1):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % layout.get_info(index).layer
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(stripe_layer, STRIPE_COLOUR, STRIPE_COLOUR)
    for group in order:
        show(layer[group], colour[group], colour[group])
    for group in order:
        show(faded_layer[group], blend(colour[group], 0.45), blend(colour[group], 0.45))
    for group in order:
        show(macro_layer[group], blend(colour[group], 0.3), 0x000000, 0, 2)
    show(cluster_layer, 0x000000, 0xD00000, 1, 2)
    show(outline_layer, 0x000000, 0x000000)
    show(text_layer, 0x000000, 0x000000)

    extent = db.DBox(die.left - 4.0, die.bottom - 4.0, left + 74.0, die.top + 4.0)
    height = int(round(options.width * extent.height() / extent.width()))
    view.save_image_with_options(options.out, options.width, height, 0, 2, 0.5, extent, False)
    if not os.path.isfile(options.out):
        fail("no picture written")
    print("picture: %s, %d x %d pixels, %d bytes" % (options.out, options.width, height, os.path.getsize(options.out)))


if __name__ == "__main__":
    main()
