import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from picture_units import fail, read_lefs, unescape

CELL_COLOUR = 0xD8D8D8
SPARE_COLOUR = 0x909090
USED_COLOUR = 0xEE7733
OLD_COLOUR = 0x4477AA
REGISTER_COLOUR = 0x228833
LAYER_COLOURS = {"M1": 0x777777, "M2": 0xAA3377, "M3": 0x0077BB, "M4": 0x009988, "M5": 0xCC3311}
WIRE_WIDTH = 0.05
LABEL_SIZE = 0.9


def read_listing(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    names = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            names.append(words[0])
    return names


# DEF
# Placed cells, and the routing of the listed nets: wire segments and via points by layer.
def read_def(path, wanted):
    units = 1000.0
    die = None
    components = {}
    wires = []
    vias = []
    section = None
    net = None
    text = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                elif line.startswith(("COMPONENTS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
            elif section == "NETS":
                if line.startswith("    - "):
                    net = unescape(line.split()[1])
                    text = []
                if net in wanted:
                    text.append(line)
                if line.rstrip().endswith(";") and net is not None:
                    if net in wanted:
                        routing(" ".join(text), units, wires, vias)
                    net = None
    if die is None or not components:
        fail("no DIEAREA or no components in %s" % path)
    return die, components, wires, vias


def routing(text, units, wires, vias):
    for path in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        last = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if last is not None and len(values) == 4:
                    index = close + 1
                    continue
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None and (x, y) != last:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
                index = close + 1
            elif words[index] in ("RECT", "VIRTUAL", "MASK", "+", ";", "SHAPE", "STYLE", "TAPER"):
                index += 1
            elif re.match(r"^[A-Za-z]\w*$", words[index]) and last is not None:
                vias.append((words[index], last))
                index += 1
            else:
                index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--old", required=True, help="ECO log that lists the old gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    nets = set(name for name in read_listing(options.nets) if not re.match(r"^spare_\d+_(zero|one)$", name))
    used = set(read_listing(options.spares))
    old = set(re.findall(r"^eco: old gate (\S+) ", open(options.old).read(), re.M)) if os.path.isfile(options.old) else None
    if not old:
        fail("no old gates listed in %s" % options.old)
    registers = set()
    for line in open(options.old):
        found = re.match(r"^eco: (\S+)/D moved from", line)
        if found:
            registers.add(unescape(found.group(1)))
    die, components, wires, vias = read_def(options.def_file, nets)
    if not wires:
        fail("no wiring found for the listed nets")

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    cell_layer = layout.layer(1, 0)
    spare_layer = layout.layer(2, 0)
    used_layer = layout.layer(3, 0)
    old_layer = layout.layer(4, 0)
    register_layer = layout.layer(5, 0)
    text_layer = layout.layer(6, 0)
    wire_layers = {name: layout.layer(20 + index, 0) for index, name in enumerate(LAYER_COLOURS)}
    via_layer = layout.layer(30, 0)

    def footprint(master, x, y, orient):
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    groups = {}
    frame_layer = layout.layer(7, 0)
    area = db.DBox()
    for layer, start, end in wires:
        area += db.DPoint(*start)
        area += db.DPoint(*end)
    area = area.enlarged(3.0, 3.0)
    for name, (master, x, y, orient) in components.items():
        if masters.get(master) is None:
            fail("no LEF for %s" % master)
        if masters[master]["class"].startswith(("CORE SPACER", "CORE WELLTAP")):
            continue
        box = footprint(master, x, y, orient)
        if not box.overlaps(area):
            continue
        if name in used:
            chosen = used_layer
        elif name in old:
            chosen = old_layer
        elif name in registers:
            chosen = register_layer
        elif name.startswith("spare_"):
            chosen = spare_layer
        else:
            chosen = cell_layer
        top.shapes(chosen).insert(box)
        found = re.match(r"^spare_(\d+)_", name)
        if found:
            groups.setdefault("cluster " + found.group(1), [db.DBox(), 0])
            groups["cluster " + found.group(1)][0] += box
            groups["cluster " + found.group(1)][1] += name in used
        elif chosen in (old_layer, register_layer):
            key = "old gates" if chosen == old_layer else "status registers"
            groups.setdefault(key, [db.DBox(), 0])
            groups[key][0] += box
            groups[key][1] += 1

    # Each touched cluster, the old gates and the registers are framed and named once.
    for key, (box, count) in sorted(groups.items()):
        if key.startswith("cluster") and not count:
            continue
        top.shapes(frame_layer).insert(box.enlarged(0.4, 0.4))
        text = "%s, %d used" % (key, count) if key.startswith("cluster") else "%s (%d)" % (key, count)
        label = db.DText(text, db.DTrans(db.DVector(box.right + 0.8, box.top + 0.6)))
        label.size = LABEL_SIZE
        top.shapes(text_layer).insert(label)
    for layer, start, end in wires:
        if layer not in wire_layers:
            fail("a routed net uses %s, which the picture does not draw" % layer)
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_WIDTH, WIRE_WIDTH / 2, WIRE_WIDTH / 2)
        top.shapes(wire_layers[layer]).insert(path)
    for name, (x, y) in vias:
        top.shapes(via_layer).insert(db.DBox(x - 0.04, y - 0.04, x + 0.04, y + 0.04))
    print("picture: %d wire segments and %d vias of %d nets, %d used spares, %d old gates, area %s um"
          % (len(wires), len(vias), len(nets), len(used), len(old), area))

    # LEGEND
    left = area.right + 2.0
    step = 2.2
    entries = [(used_layer, USED_COLOUR, "used spare"), (old_layer, OLD_COLOUR, "old gate, left unloaded"),
               (register_layer, REGISTER_COLOUR, "status register"), (spare_layer, SPARE_COLOUR, "free spare"),
               (cell_layer, CELL_COLOUR, "other cell")]
    entries += [(wire_layers[name], colour, "%s wire" % name) for name, colour in LAYER_COLOURS.items()]
    for index, (layer, _, text) in enumerate(entries):
        y = area.top - 1.0 - index * step
        top.shapes(layer).insert(db.DBox(left, y - 0.6, left + 1.8, y + 0.6))
        label = db.DText(text, db.DTrans(db.DVector(left + 2.5, y)))
        label.size = LABEL_SIZE
        label.valign = db.VAlign.VAlignCenter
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

    def show(index, colour, pattern=0, width=1):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % layout.get_info(index).layer
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(cell_layer, CELL_COLOUR)
    show(spare_layer, SPARE_COLOUR)
    show(register_layer, REGISTER_COLOUR)
    show(old_layer, OLD_COLOUR)
    show(used_layer, USED_COLOUR)
    for name, colour in LAYER_COLOURS.items():
        show(wire_layers[name], colour)
    show(via_layer, 0x000000)
    show(frame_layer, 0x000000, 1, 2)
    show(text_layer, 0x000000)

    extent = db.DBox(area.left, area.bottom, left + 22.0, area.top + 2.0)
    height = int(round(options.width * extent.height() / extent.width()))
    view.save_image_with_options(options.out, options.width, height, 0, 2, 0.5, extent, False)
    if not os.path.isfile(options.out):
        fail("no picture written")
    print("picture: %s, %d x %d pixels" % (options.out, options.width, height))


if __name__ == "__main__":
    main()
