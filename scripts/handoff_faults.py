import argparse
import re
import sys


def whole_m7(lines):
    """The abstract's M7 obstruction becomes one rectangle over the whole block again."""
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    result, in_obstruction, in_m7, done = [], False, False, False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        if in_obstruction and words[:1] == ["LAYER"]:
            in_m7 = words[1] == "M7"
            result.append(line)
            if in_m7:
                result.append("     RECT  0 0 %s %s ;\n" % (size[1], size[3]))
                done = True
            continue
        if in_m7 and words[:1] == ["RECT"]:
            continue
        result.append(line)
    return result, done


def moved_pin(lines):
    """The first signal pin of the abstract moves one M5 track east."""
    result, in_pin, done = [], False, False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and not done:
            in_pin = True
        if in_pin and not done and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            line = "        RECT  %g %g %g %g ;\n" % (x1 + 0.048, y1, x2 + 0.048, y2)
            done = True
        result.append(line)
    return result, done


def swapped_layer(lines):
    """The first west pin of the pin order is listed on the other layer."""
    result, done = [], False
    for line in lines:
        words = line.split()
        if not done and words[:1] == ["west"] and words[1] in ("M4", "M6"):
            line = line.replace(" %s " % words[1], " %s " % ("M6" if words[1] == "M4" else "M4"), 1)
            done = True
        result.append(line)
    return result, done


def swapped_names(lines):
    """Two east pins of one layer, next to each other on it, trade places in the pin order."""
    result = list(lines)
    for index in range(len(result) - 2):
        first, second = result[index].split(), result[index + 2].split()
        if first[:1] == ["east"] and second[:1] == ["east"] and first[1] == second[1]:
            result[index] = result[index].rsplit(" ", 1)[0] + " " + second[4] + "\n"
            result[index + 2] = result[index + 2].rsplit(" ", 1)[0] + " " + first[4] + "\n"
            return result, True
    return result, False


def earlier_setup(lines, port="desc_tdata[0]", shift=6.0):
    """The setup tables of one input ask 2 ps less than the block needs. The views carry a 4 ps guard
    band on setup, so the tables are lowered by 6 ps."""
    result, in_pin, in_setup, tables, done = [], False, False, 0, False
    for line in lines:
        if 'pin("%s")' % port in line:
            in_pin = True
        if in_pin and "timing_type : setup_rising" in line:
            in_setup = True
        if in_setup and tables < 2 and re.match(r'\s*(values\()?"', line):
            line = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda found: "%g" % (float(found.group()) - shift), line)
            done = True
            if line.rstrip().endswith(");"):
                tables += 1
        result.append(line)
    return result, done


def dropped_net(lines):
    """The parasitics of the first net with a driver and a load are left out."""
    result, block, done = [], None, False
    for line in lines:
        if block is None and not done and line.startswith("*D_NET"):
            block = [line]
            continue
        if block is not None:
            block.append(line)
            if line.startswith("*END"):
                connections = sum(1 for entry in block if entry.startswith(("*I ", "*P ")))
                if connections >= 2:
                    done = True
                else:
                    result.extend(block)
                block = None
            continue
        result.append(line)
    return result, done


FAULTS = {"whole-m7": whole_m7, "moved-pin": moved_pin, "swapped-layer": swapped_layer,
          "swapped-names": swapped_names,
          "earlier-setup": earlier_setup, "dropped-net": dropped_net}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()
    with open(options.source) as source:
        lines = source.readlines()
    result, done = FAULTS[options.fault](lines)
    if not done:
        print("%s: nothing to change in %s" % (options.fault, options.source))
        sys.exit(1)
    with open(options.target, "w") as target:
        target.writelines(result)


if __name__ == "__main__":
    main()
