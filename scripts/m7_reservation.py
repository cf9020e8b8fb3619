import argparse
import os
import re
import sys

import klayout.db as db


def load_def(path, lefs, signal):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # Only the named LEF files: the reader would also take any LEF that lies beside the DEF.
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.produce_routing = signal
    config.produce_special_routing = not signal
    config.produce_fills = not signal
    config.produce_pins = signal
    config.produce_blockages = True
    config.produce_cell_outlines = False
    config.produce_net_names = True
    config.net_property_name = "net"
    layout = db.Layout()
    layout.read(path, options)
    return layout


def layer_shapes(layout, name):
    """Every shape on layers named NAME or NAME.<purpose>, flattened, with its net where known."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.split(".")[0] != name or info.name.endswith(".BLK"):
            continue
        shapes = layout.top_cell().begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            box = shape.bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            found.append((box, shape.property("net"), info.name))
            shapes.next()
    return found


def key(box):
    return tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


def overlapping(shapes, stripes):
    hits = []
    for box, net, layer in shapes:
        for west, east in stripes:
            if box.right > west and box.left < east:
                hits.append((box, net, layer))
                break
    return hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds-layer", default="70/0")
    parser.add_argument("--share", type=float, default=1.0 / 3)
    options = parser.parse_args()
    failures = []
    for path in [options.def_file] + options.lef:
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        print("M7 reservation: FAIL")
        sys.exit(1)

    # RESERVED STRIPES
    # Full-height M7 blockages mark the reserved tracks.
    signal = load_def(options.def_file, options.lef, True)
    die = signal.top_cell().dbbox()
    stripes = []
    for index in signal.layer_indexes():
        if signal.get_info(index).name != "M7.BLK":
            continue
        for shape in signal.top_cell().shapes(index).each():
            box = shape.dbbox()
            if box.bottom <= die.bottom + 0.001 and box.top >= die.top - 0.001:
                stripes.append((box.left, box.right))
    stripes.sort()

    # TRACKS
    tracks = None
    with open(options.def_file) as layout:
        units = 1000.0
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
            if found:
                start, count, step = (int(value) for value in found.groups())
                tracks = [(start + number * step) / units for number in range(count)]
                break
            if line.startswith("COMPONENTS"):
                break
    if not tracks:
        failures.append("no vertical M7 tracks in %s" % options.def_file)
        tracks = []
    reserved = sum(1 for x in tracks if any(west <= x <= east for west, east in stripes))
    share = reserved / len(tracks) if tracks else 0.0
    print("M7: %d full-height blockages, %d of %d vertical tracks reserved (%.1f%%)"
          % (len(stripes), reserved, len(tracks), 100 * share))
    if share < options.share - 1e-9:
        failures.append("reserved M7 tracks are %.1f%%, less than %.1f%%" % (100 * share, 100 * options.share))

    # SUPPLY AND FILL
    supply = load_def(options.def_file, options.lef, False)
    supply_shapes = layer_shapes(supply, "M7")
    hits = overlapping(supply_shapes, stripes)
    print("M7: %d supply and fill shapes, %d on reserved tracks" % (len(supply_shapes), len(hits)))
    for box, net, layer in hits[:10]:
        print("  %s on %s at x %.3f to %.3f um" % (net, layer, box.left, box.right))
    if hits:
        failures.append("%d supply or fill shapes on reserved M7 tracks" % len(hits))

    # SIGNAL WIRES, PINS AND VIAS
    # The reader gives the vias of supply nets with the signal routing too, so every shape that the
    # supply reading also has is taken out first.
    supply_boxes = {key(box) for box, _, _ in supply_shapes}
    signal_shapes = [item for item in layer_shapes(signal, "M7") if key(item[0]) not in supply_boxes]
    hits = overlapping(signal_shapes, stripes)
    print("M7: %d signal shapes, %d on reserved tracks" % (len(signal_shapes), len(hits)))
    for box, net, layer in hits[:10]:
        print("  %s on %s at x %.3f to %.3f um" % (net, layer, box.left, box.right))
    if hits:
        nets = sorted(set(str(net) for _, net, _ in hits))
        failures.append("%d signal shapes of %d nets on reserved M7 tracks" % (len(hits), len(nets)))

    # GDS
    # Whatever the stream holds on M7, fill included, must stay off the reserved tracks.
    if not os.path.isfile(options.gds):
        failures.append("GDS %s is missing" % options.gds)
        report(failures)
    layout = db.Layout()
    layout.read(options.gds)
    layer, datatype = (int(part) for part in options.gds_layer.split("/"))
    index = layout.find_layer(layer, datatype)
    drawn = []
    if index is not None:
        shapes = layout.top_cell().begin_shapes_rec(index)
        while not shapes.at_end():
            drawn.append((shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu), None,
                          options.gds_layer))
            shapes.next()
    hits = overlapping(drawn, stripes)
    print("GDS: %d shapes on %s, %d on reserved tracks" % (len(drawn), options.gds_layer, len(hits)))
    for box, _, _ in hits[:10]:
        print("  shape at x %.3f to %.3f um, y %.3f to %.3f um" % (box.left, box.right, box.bottom, box.top))
    if hits:
        failures.append("%d GDS shapes on reserved M7 tracks" % len(hits))

    report(failures)


def report(failures):
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("M7 reservation: FAIL")
        sys.exit(1)
    print("M7 reservation: PASS")


if __name__ == "__main__":
    main()
