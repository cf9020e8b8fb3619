import argparse
import collections
import os
import re
import sys

import klayout.db as db

VT_SUFFIX = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def flavor(cell_name, macros):
    for suffix, name in VT_SUFFIX.items():
        if cell_name.endswith(suffix):
            return name
    if cell_name in macros:
        return "macro"
    return "other"


def tally(counts, cell_name, macros, number=1):
    kind = flavor(cell_name, macros)
    role = "physical" if cell_name.startswith(PHYSICAL_ONLY) else "logic"
    counts[(kind, role)] += number
    return kind


def report(title, counts, others):
    print(title)
    print("  %-6s %10s %10s %10s" % ("Vt", "logic", "physical", "share"))
    total = sum(number for (kind, _), number in counts.items() if kind in ("RVT", "LVT", "SLVT"))
    for kind in ("RVT", "LVT", "SLVT"):
        logic = counts[(kind, "logic")]
        physical = counts[(kind, "physical")]
        share = 100.0 * (logic + physical) / total if total else 0.0
        print("  %-6s %10d %10d %9.1f%%" % (kind, logic, physical, share))
    print("  %-6s %10d" % ("macro", counts[("macro", "logic")] + counts[("macro", "physical")]))
    if others:
        names = sorted(others)
        listed = ", ".join(names[:4]) + (", ..." if len(names) > 4 else "")
        print("  other  %10d  in %d cells (%s)" % (sum(others.values()), len(names), listed))


# NETLIST
def netlist_census(path, macros):
    counts = collections.Counter()
    others = collections.Counter()
    examples = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            cell_name = found.group(1)
            kind = tally(counts, cell_name, macros)
            if kind == "other":
                others[cell_name] += 1
            if kind == "SLVT" and len(examples) < 5:
                examples.append("%s (%s)" % (found.group(2), cell_name))
    return counts, others, examples


# LAYOUT
def gds_census(path, top_name, macros, slvt_layer):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise SystemExit("vt census: no cell %s in %s" % (top_name, path))
    counts = collections.Counter()
    others = collections.Counter()
    examples = []
    references = top.begin_instances_rec()
    while not references.at_end():
        instance = references.current_inst_element().inst()
        cell_name = layout.cell(instance.cell_index).name
        number = 1
        kind = tally(counts, cell_name, macros, number)
        if kind == "other":
            others[cell_name] += number
        if kind == "SLVT" and len(examples) < 5:
            examples.append(cell_name)
        references.next()
    # SLVT implant drawn anywhere below the top, whatever cell carries it.
    layer, datatype = (int(part) for part in slvt_layer.split("/"))
    implant = 0
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            implant += 1
            shapes.next()
    library_slvt = sorted(cell.name for cell in layout.each_cell() if flavor(cell.name, macros) == "SLVT")
    return counts, others, examples, implant, library_slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="vblk_xlat")
    parser.add_argument("--macros", default="fakeram_256x64,fakeram7_256x256,fakeram_256x128,fakeram7_64x256")
    parser.add_argument("--slvt-layer", default="97/0")
    options = parser.parse_args()
    macros = set(options.macros.split(","))
    failures = []

    if not os.path.isfile(options.netlist):
        failures.append("netlist %s is missing" % options.netlist)
    else:
        counts, others, examples = netlist_census(options.netlist, macros)
        report("netlist %s" % options.netlist, counts, others)
        slvt = counts[("SLVT", "logic")] + counts[("SLVT", "physical")]
        if slvt:
            failures.append("netlist has %d SLVT instances: %s" % (slvt, ", ".join(examples)))
        if others:
            failures.append("netlist has cells of no known flavor: %s" % ", ".join(sorted(others)))
        if not counts[("RVT", "logic")] + counts[("LVT", "logic")]:
            failures.append("netlist has no RVT or LVT instance")

    if not os.path.isfile(options.gds):
        failures.append("GDS %s is missing" % options.gds)
    else:
        counts, others, examples, implant, library_slvt = gds_census(options.gds, options.top, macros,
                                                                      options.slvt_layer)
        report("GDS %s" % options.gds, counts, others)
        print("  SLVT implant shapes on %s: %d" % (options.slvt_layer, implant))
        slvt = counts[("SLVT", "logic")] + counts[("SLVT", "physical")]
        if slvt:
            failures.append("GDS places %d SLVT cells: %s" % (slvt, ", ".join(examples)))
        if library_slvt:
            failures.append("GDS holds SLVT cell definitions: %s" % ", ".join(library_slvt[:5]))
        if implant:
            failures.append("GDS has %d SLVT implant shapes on %s" % (implant, options.slvt_layer))
        if not counts[("RVT", "logic")] + counts[("LVT", "logic")]:
            failures.append("GDS places no RVT or LVT cell")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("vt census: FAIL")
        sys.exit(1)
    print("vt census: PASS")


if __name__ == "__main__":
    main()
