import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db

# Sign-off cuts the die into equal tiles of at most 10 um, one per window, and runs the deck on a
# sample of them. Each window's GDS holds its tile with a margin, so the tile is found from the
# middle of its layers' extents.


def fail(message):
    print("drc windows: FAIL " + message)
    sys.exit(1)


def tiles(folder, columns, rows, die):
    found = {}
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        fail("no window GDS in %s" % folder)
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty() and box.width() < die[0] / 4]
        if not boxes:
            fail("no shapes in %s" % path)
        centre_x = sorted(box.center().x for box in boxes)[len(boxes) // 2]
        centre_y = sorted(box.center().y for box in boxes)[len(boxes) // 2]
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        found[number] = (int(centre_x // (die[0] / columns)), int(centre_y // (die[1] / rows)))
    return found


def markers(folder, columns, rows, die):
    counts = collections.defaultdict(collections.Counter)
    path = os.path.join(folder, "violations.txt")
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    with open(path) as source:
        for line in source:
            found = re.match(r"(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$", line.strip())
            if not found:
                fail("cannot read %r in %s" % (line, path))
            rule = found.group(1)
            x = (float(found.group(2)) + float(found.group(4))) / 2
            y = (float(found.group(3)) + float(found.group(5))) / 2
            counts[(int(x // (die[0] / columns)), int(y // (die[1] / rows)))][rule] += 1
    return counts


# Tiles that the wiring of the listed nets crosses, from the routing points of the DEF.
def net_tiles(def_path, names, columns, rows, die):
    wanted = set(names)
    found = {name: set() for name in names}
    units = 1000.0
    current = None
    section = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            if line.startswith("    - "):
                current = line.split()[1].replace("\\", "")
            if current not in wanted:
                continue
            for path in re.split(r"\+ ROUTED |\bNEW ", line)[1:]:
                last = None
                for x_text, y_text in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                    if x_text.lstrip("-").isdigit() is False and x_text != "*":
                        continue
                    x = last[0] if x_text == "*" else int(x_text) / units
                    y = last[1] if y_text == "*" else int(y_text) / units
                    points = [(x, y)] if last is None else [last, (x, y)]
                    low_x, high_x = min(p[0] for p in points), max(p[0] for p in points)
                    low_y, high_y = min(p[1] for p in points), max(p[1] for p in points)
                    for column in range(int(low_x // (die[0] / columns)), int(high_x // (die[0] / columns)) + 1):
                        for row in range(int(low_y // (die[1] / rows)), int(high_y // (die[1] / rows)) + 1):
                            found[current].add((column, row))
                    last = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="drc folder of the earlier run")
    parser.add_argument("--after", required=True, help="drc folder of the later run")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--def", dest="def_file", help="layout whose listed nets are looked up in the sample")
    parser.add_argument("--nets", help="list of nets, one a line")
    options = parser.parse_args()

    die = options.die
    columns = int(math.ceil(die[0] / options.window))
    rows = int(math.ceil(die[1] / options.window))
    before = tiles(options.before, columns, rows, die)
    after = tiles(options.after, columns, rows, die)
    before_markers = markers(options.before, columns, rows, die)
    after_markers = markers(options.after, columns, rows, die)

    both = sorted(set(before.values()) & set(after.values()))
    print("drc windows: %d x %d tiles, %d sampled before, %d after, %d in both"
          % (columns, rows, len(before), len(after), len(both)))
    print("%-8s %8s %8s %8s  %s" % ("tile", "before", "after", "change", "largest changes by rule"))
    total_before = total_after = 0
    rules = collections.Counter()
    for tile in both:
        old = before_markers.get(tile, collections.Counter())
        new = after_markers.get(tile, collections.Counter())
        change = {rule: new[rule] - old[rule] for rule in set(old) | set(new) if new[rule] != old[rule]}
        rules.update(change)
        total_before += sum(old.values())
        total_after += sum(new.values())
        largest = sorted(change.items(), key=lambda item: -abs(item[1]))[:3]
        print("%-8s %8d %8d %+8d  %s" % ("%d,%d" % tile, sum(old.values()), sum(new.values()),
                                         sum(new.values()) - sum(old.values()),
                                         ", ".join("%s %+d" % item for item in largest)))
    print("%-8s %8d %8d %+8d" % ("total", total_before, total_after, total_after - total_before))
    print("by rule: " + ", ".join("%s %+d" % item for item in sorted(rules.items()) if item[1]))
    for name, sampled, counts in (("before", before, before_markers), ("after", after, after_markers)):
        alone = sorted(set(sampled.values()) - set(both))
        print("sampled %s only: %d tiles, %d markers" % (name, len(alone),
                                                        sum(sum(counts.get(tile, {}).values()) for tile in alone)))

    # LISTED NETS IN THE SAMPLE
    if options.def_file and options.nets:
        names = [line.split()[0] for line in open(options.nets) if line.strip()]
        crossed = net_tiles(options.def_file, names, columns, rows, die)
        sampled = set(after.values())
        inside = 0
        for name in names:
            tiles_of_net = sorted(crossed[name])
            hit = [tile for tile in tiles_of_net if tile in sampled]
            inside += bool(hit)
            print("net %s: %d tiles, %d sampled%s" % (name, len(tiles_of_net), len(hit),
                  " (" + " ".join("%d,%d" % tile for tile in hit) + ")" if hit else ""))
        print("listed nets: %d of %d have wiring in a sampled tile" % (inside, len(names)))


if __name__ == "__main__":
    main()
