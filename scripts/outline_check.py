import argparse
import os
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


# LIBRARY SIZES
def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    macros = set()
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif words[:1] == ["CLASS"] and kind == "MACRO" and name and words[1] == "BLOCK":
                    macros.add(name)
                elif words[:1] == ["SIZE"] and name:
                    width, height = float(words[1]), float(words[3])
                    (sizes if kind == "MACRO" else sites)[name] = (width, height)
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                    name = None
    return sizes, sites, macros


# LAYOUT
def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise SystemExit("outline check: %s has a die that is not a rectangle" % path)
                die = points
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1], words[2]))
    if units is None or die is None or not rows:
        raise SystemExit("outline check: %s lacks units, die area or rows" % path)
    return units, die, rows, components


def core_box(rows, sites, units):
    west = south = float("inf")
    east = north = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        width, height = sites[site]
        west = min(west, x / units)
        south = min(south, y / units)
        east = max(east, x / units + max(across * step_x / units, width))
        north = max(north, y / units + max((up - 1) * step_y / units, 0) + height)
    return west, south, east, north


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ratio", type=float, default=1.5)
    parser.add_argument("--ratio-tolerance", type=float, default=0.005)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5)
    parser.add_argument("--spares-def", help="count the spare cells and ties of this layout into the start")
    options = parser.parse_args()
    failures = []
    for path in [options.start_def, options.final_def] + options.lef + \
            ([options.spares_def] if options.spares_def else []):
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        print("outline check: FAIL")
        sys.exit(1)

    sizes, sites, macros = read_lef_sizes(options.lef)
    outlines = {}
    for label, path in (("start", options.start_def), ("final", options.final_def)):
        units, die, rows, components = read_def(path)
        core = core_box(rows, sites, units)
        die_um = [value / units for value in die]
        outlines[label] = (die_um, core, units, components)

    # STARTING UTILIZATION
    # Standard cells after the scan swap and the macros over the core, as the floorplan sizes it.
    die_um, core, units, components = outlines["start"]
    cell_area = macro_area = 0.0
    taps = 0
    unknown = set()
    spares = []
    if options.spares_def:
        spares = [(name, master) for name, master in read_def(options.spares_def)[3] if name.startswith("spare_")]
        if not spares:
            failures.append("%s holds no spare cell" % options.spares_def)
    spare_area = 0.0
    for name, master in components + spares:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in macros:
            macro_area += width * height
        elif master.startswith(PHYSICAL_ONLY):
            taps += 1
        else:
            cell_area += width * height
            if name.startswith("spare_"):
                spare_area += width * height
    if unknown:
        failures.append("no LEF size for %s" % ", ".join(sorted(unknown)[:5]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print("start: cells %.1f um2 (%d spare cells and ties, %.1f um2), macros %.1f um2, core %.1f um2, "
          "%d physical-only cells left out" % (cell_area, len(spares), spare_area, macro_area, core_area, taps))
    print("start: utilization %.2f%% (limit %.1f +- %.1f)"
          % (utilization, options.utilization, options.utilization_tolerance))
    if abs(utilization - options.utilization) > options.utilization_tolerance:
        failures.append("starting utilization %.2f%% is not %.1f%%" % (utilization, options.utilization))

    # OUTLINE
    # The die is the outline that the chip sees; the core is held to the same ratio.
    for label in ("start", "final"):
        die_um, core, _, _ = outlines[label]
        for part, box in (("die", die_um), ("core", core)):
            width = box[2] - box[0]
            height = box[3] - box[1]
            ratio = width / height
            print("%s: %s %.3f x %.3f um, width over height %.4f" % (label, part, width, height, ratio))
            if width <= height:
                failures.append("%s %s is not wider west to east than north to south" % (label, part))
            if abs(ratio / options.ratio - 1) > options.ratio_tolerance:
                failures.append("%s %s ratio %.4f is more than %.1f%% off %.2f"
                                % (label, part, ratio, 100 * options.ratio_tolerance, options.ratio))
    if outlines["start"][0] != outlines["final"][0] or outlines["start"][1] != outlines["final"][1]:
        failures.append("the final outline differs from the starting one")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("outline check: FAIL")
        sys.exit(1)
    print("outline check: PASS")


if __name__ == "__main__":
    main()
