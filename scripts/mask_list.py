import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
ROUTING = re.compile(r"^[MV](\d+)$")
SHOWN = 5


class Unreadable(Exception):
    pass


# LAYER NAMES
# Names come from the kit's layer properties first and from the LEF/DEF map of its technology second,
# because the two disagree on 101/0 and only the second names the die area on 235/0.
def read_layer_names(technology_file):
    try:
        technology = ElementTree.parse(technology_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable("cannot read the layer map %s: %s" % (technology_file, error))
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise Unreadable("%s names no layer properties file" % technology_file)
    properties_file = os.path.join(os.path.dirname(technology_file), properties_name)
    try:
        properties = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable("cannot read the layer map %s: %s" % (properties_file, error))

    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            base, purpose = "_".join(words[:-1]), words[-1].lower()
        else:
            base, purpose = "_".join(words), "drawing"
        if not base:
            continue
        name = base if purpose == "drawing" else "%s.%s" % (base, purpose.upper())
        names.setdefault((int(source.group(1)), int(source.group(2))), name)

    lefdef_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", lefdef_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unreadable("the layer map %s names no layer" % properties_file)
    lefdef_layers = {element.text.strip() for element in technology.iter()
                     if element.tag.endswith("-layer") and element.text and element.text.strip()}
    return names, lefdef_layers


# The GDS merge also writes layers of the LEF/DEF reader itself (placement blockages), whose numbers
# the GDS writer picks. Their names must be the reader's own, and the caller gives the numbers.
def add_flow_layers(names, lefdef_layers, flow_layers):
    for item in flow_layers:
        found = re.match(r"^([\w.]+)=(\d+)/(\d+)$", item)
        if not found:
            raise Unreadable("flow layer %r is not NAME=LAYER/DATATYPE" % item)
        name, number = found.group(1), (int(found.group(2)), int(found.group(3)))
        if name not in lefdef_layers:
            raise Unreadable("flow layer %s is not a layer that the kit's LEF/DEF reader writes" % name)
        if number in names:
            raise Unreadable("flow layer %s on %d/%d clashes with %s of the kit's map" % (name, *number, names[number]))
        names[number] = name


def is_routing(name):
    found = ROUTING.match(name.split(".")[0])
    return bool(found) and int(found.group(1)) >= 1


def read_named(path, names):
    known = set(names.values())
    named = []
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                word = line.split("#")[0].strip()
                if not word:
                    continue
                if word not in known:
                    raise Unreadable("%s line %d: %s is not a layer of the map" % (path, number, word))
                named.append(word)
    except OSError as error:
        raise Unreadable("cannot read the named list %s: %s" % (path, error.strerror))
    if not named:
        raise Unreadable("the named list %s names no layer" % path)
    return named


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable("%s is missing" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable("%s has no cell %s" % (path, top_name))
    return layout, top


def layer_numbers(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


# CELLS
# A child of the top that holds nothing but metal and via shapes, on at least one via layer, is a via
# of the routing. Every other child is a placed cell (standard cell, physical cell or macro).
def is_via_cell(layout, cell, names):
    if cell.child_cells():
        return False
    layers = [(layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    if not layers or any(not is_routing(names.get(number, "")) for number in layers):
        return False
    return any(names[number].startswith("V") for number in layers)


def cell_digest(layout, cell):
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            lines.append("%d/%d %s" % (info.layer, info.datatype, shape.text if shape.is_text() else shape.polygon))
    for instance in cell.each_inst():
        lines.append("%s %s" % (layout.cell(instance.cell_index).name, instance.cplx_trans))
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def placements(layout, top, names):
    placed = collections.Counter()
    records = 0
    via_cells = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        via_cells[cell.name] = is_via_cell(layout, cell, names)
        if via_cells[cell.name]:
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() != top.cell_index():
                continue
            instance = parent.child_inst()
            records += 1
            trans = instance.cplx_trans if instance.is_complex() else instance.trans
            if not instance.is_regular_array():
                placed[(cell.name, trans.to_s())] += 1
                continue
            for column in range(instance.na):
                for row in range(instance.nb):
                    shift = type(trans)(instance.a * column + instance.b * row)
                    placed[(cell.name, (shift * trans).to_s())] += 1
    return placed, top.child_instances() - records, via_cells


def describe_placement(key, dbu):
    name, transformation = key
    words = transformation.split()
    x, y = (int(value) for value in words[-1].split(","))
    return "%s %s at (%.3f, %.3f)" % (name, words[0], x * dbu, y * dbu)


def compare_cells(base, base_top, eco, eco_top, names, failures, notes):
    base_placed, base_vias, base_kinds = placements(base, base_top, names)
    eco_placed, eco_vias, eco_kinds = placements(eco, eco_top, names)

    removed = base_placed - eco_placed
    added = eco_placed - base_placed
    if removed or added:
        failures.append("placed cells differ (placements only in base %d, only in ECO %d)"
                        % (sum(removed.values()), sum(added.values())))
        failures += ["  only in base: " + describe_placement(key, base.dbu) for key in sorted(removed)[:SHOWN]]
        failures += ["  only in ECO: " + describe_placement(key, eco.dbu) for key in sorted(added)[:SHOWN]]

    # Same name, other content: a cell that came from another library or was edited.
    for name in sorted(set(base_kinds) & set(eco_kinds)):
        if base_kinds[name] or eco_kinds[name]:
            continue
        if cell_digest(base, base.cell(name)) != cell_digest(eco, eco.cell(name)):
            failures.append("cell %s differs between the two layouts" % name)

    notes.append("placed cells: %d in base, %d in ECO, %d placements differ"
                 % (sum(base_placed.values()), sum(eco_placed.values()), sum((removed + added).values())))
    notes.append("routing vias: %d in base, %d in ECO" % (base_vias, eco_vias))


# SHAPE XOR
# One tiled pass over every layer at once. Each tile is flat and clipped to itself, and the pieces
# are merged afterwards, so that a polygon cut by a tile edge counts once.
def xor_layers(base, base_top, eco, eco_top, numbers, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = {}
    statements = []
    for position, number in enumerate(numbers):
        base_layer = base.layer(*number)
        eco_layer = eco.layer(*number)
        processor.input("base%d" % position, base_top.begin_shapes_rec(base_layer))
        processor.input("eco%d" % position, eco_top.begin_shapes_rec(eco_layer))
        results[number] = db.Region()
        processor.output("xor%d" % position, results[number])
        statements.append("_output(xor%d, (base%d ^ eco%d) & _tile)" % (position, position, position))
    processor.queue("; ".join(statements))
    processor.execute("mask list XOR")
    return {number: region.merged() for number, region in results.items()}


# Labels of the top are compared by string and place. Labels inside placed cells are covered by the
# cell comparison, because flattening two million of them takes longer than the whole XOR.
def top_labels(layout, top, number):
    index = layout.find_layer(*number)
    labels = collections.Counter()
    if index is None:
        return labels
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels[(shape.text.string, shape.text.trans.to_s())] += 1
    return labels


# REPORT
def write_report(lines, out):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        try:
            with open(out, "w") as report:
                report.write(text)
        except OSError as error:
            print("MASK LIST FAIL: cannot write %s: %s" % (out, error.strerror))
            sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the layout that the ECO starts from")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--named", required=True, help="layers that the ECO is expected to change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="vblk_xlat")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--flow-layer", action="append", default=[],
                        help="NAME=LAYER/DATATYPE of a layer that the GDS merge writes outside the kit's map")
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--threads", type=int, default=8)
    options = parser.parse_args()
    started = time.time()
    failures = []
    notes = []
    lines = ["mask list: base %s, ECO %s, top %s" % (options.base, options.eco, options.top)]

    # INPUTS
    try:
        names, lefdef_layers = read_layer_names(options.tech)
        add_flow_layers(names, lefdef_layers, options.flow_layer)
        named = read_named(options.named, names)
        base, base_top = read_layout(options.base, options.top)
        eco, eco_top = read_layout(options.eco, options.top)
    except Unreadable as error:
        write_report(lines + ["FAIL " + str(error), "MASK LIST FAIL: " + str(error)], options.out)
        sys.exit(1)
    if base.dbu != eco.dbu:
        reason = "database units differ (%g um in base, %g um in ECO)" % (base.dbu, eco.dbu)
        write_report(lines + ["FAIL " + reason, "MASK LIST FAIL: " + reason], options.out)
        sys.exit(1)
    read_seconds = time.time() - started

    numbers = sorted(layer_numbers(base) | layer_numbers(eco))
    unnamed = ["%d/%d" % number for number in numbers if number not in names]
    if unnamed:
        failures.append("layers %s have no name in the layer map" % ", ".join(unnamed))
        for number in numbers:
            names.setdefault(number, "%d/%d" % number)

    # CELL HIERARCHY
    step = time.time()
    compare_cells(base, base_top, eco, eco_top, names, failures, notes)
    cell_seconds = time.time() - step

    # XOR
    step = time.time()
    differences = xor_layers(base, base_top, eco, eco_top, numbers, options.tile_um, options.threads)
    xor_seconds = time.time() - step

    # TABLE
    rows = []
    for number in numbers:
        region = differences[number]
        base_labels = top_labels(base, base_top, number)
        eco_labels = top_labels(eco, eco_top, number)
        labels = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
        polygons = region.count()
        if polygons or labels:
            rows.append((names[number], number, region.area() * base.dbu * base.dbu, polygons, labels))

    lines.append("%-14s %-8s %14s %10s %8s" % ("layer", "GDS", "changed um2", "polygons", "labels"))
    for name, number, area, polygons, labels in rows:
        lines.append("%-14s %-8s %14.6f %10d %8d" % (name, "%d/%d" % number, area, polygons, labels))
    if not rows:
        lines.append("(no layer differs)")

    # RULES
    changed = [name for name, _, _, _, _ in rows]
    for name, number, area, polygons, labels in rows:
        if not is_routing(name):
            failures.append("%s (%d/%d) changed by %.6f um2 (XOR polygons %d, labels %d), and it is not a metal "
                            "or via layer" % (name, *number, area, polygons, labels))
        elif name not in named:
            failures.append("%s (%d/%d) changed by %.6f um2 (XOR polygons %d, labels %d), and it is not in the "
                            "named list %s" % (name, *number, area, polygons, labels, options.named))
    for name in named:
        if name not in changed:
            notes.append("named layer %s did not change" % name)
    notes.append("%d layers compared, %d changed; read %.0f s, cells %.0f s, XOR %.0f s, total %.0f s"
                 % (len(numbers), len(rows), read_seconds, cell_seconds, xor_seconds, time.time() - started))

    lines += ["note: " + note for note in notes]
    lines += [failure if failure.startswith(" ") else "FAIL " + failure for failure in failures]
    reasons = [failure for failure in failures if not failure.startswith(" ")]
    if reasons:
        further = len(reasons) - 1
        lines.append("MASK LIST FAIL: %s%s" % (reasons[0], " (and %d more failure%s above)"
                                                % (further, "s" if further > 1 else "") if further else ""))
    else:
        lines.append("MASK LIST PASS: %d layers changed: %s" % (len(rows), " ".join(changed)))
    write_report(lines, options.out)
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
