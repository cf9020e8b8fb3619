import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("_ASAP7_75t_R", "RVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_SL", "SLVT"))


def fail(message):
    print("vt area: FAIL " + message)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    counts = collections.Counter()
    areas = collections.Counter()
    inside = False
    try:
        with open(options.def_file) as layout:
            for line in layout:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                found = inside and re.match(r"\s*- (\S+) (\S+)", line)
                if not found:
                    continue
                master = found.group(2)
                name = flavour(master)
                if name is None:
                    continue
                if master not in sizes:
                    fail("no LEF size for %s" % master)
                kind = "physical" if PHYSICAL.match(master) else "logic"
                counts[(name, kind)] += 1
                areas[(name, kind)] += sizes[master]
    except OSError as problem:
        fail(str(problem))
    if not inside or not counts:
        fail("no standard cells in %s" % options.def_file)

    logic_count = sum(counts[(name, "logic")] for _, name in FLAVOURS)
    logic_area = sum(areas[(name, "logic")] for _, name in FLAVOURS)
    print("%-5s %8s %10s %7s %10s %12s" % ("Vt", "logic", "area_um2", "share", "physical", "physical_um2"))
    for _, name in FLAVOURS:
        print("%-5s %8d %10.1f %6.1f%% %10d %12.1f" % (name, counts[(name, "logic")], areas[(name, "logic")],
              100.0 * areas[(name, "logic")] / logic_area, counts[(name, "physical")], areas[(name, "physical")]))
    print("%-5s %8d %10.1f" % ("all", logic_count, logic_area))


if __name__ == "__main__":
    main()
