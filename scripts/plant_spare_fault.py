import argparse
import collections
import re
import sys

from spare_check import (Unreadable, centre, cluster_boxes, drivers, is_functional, is_in_use, master_of, read_def,
                         read_lef, spare_cells)

PIN = re.compile(r"\s*\( (\S+) (\S+) \)")
PLUS = re.compile(r"(?:^|\s)\+(?=\s|$)")


class Edits:
    def __init__(self):
        self.drop_components = set()
        self.masters = {}
        self.drop_pins = set()
        self.add_pins = collections.defaultdict(list)
        self.new_nets = []
        self.drop_nets = set()


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def middle_cluster(layout, boxes):
    middle = layout.core_centre()
    return min(boxes, key=lambda cluster: (distance(centre(boxes[cluster]), middle), cluster))


# A spare that a metal-only change took is passed over, since the check holds it to other rules.
def gates(layout, masters, cells, cluster):
    return sorted(name for name, (owner, kind, _) in cells.items()
                  if owner == cluster and kind not in ("tie", "flop") and not is_in_use(layout, masters, cells, name))


def place(layout, masters, name):
    return centre(layout.box(layout.components[name], masters))


def plain_gates(layout, masters):
    """Functional combinational cells: no flops, clock gates, clock buffers or ties."""
    for component in layout.components.values():
        if not is_functional(component, masters):
            continue
        master = masters[component.master]
        if master.is_flop() or any(use == "CLOCK" for _, use in master.pins.values()):
            continue
        if component.name.startswith("clkbuf") or not master.signal_pins("INPUT"):
            continue
        yield component.name, master


def driven_by_function(layout, masters, net):
    sources = drivers(layout, masters, net)
    return (len(sources) == 1 and sources[0][0] != "PIN" and not sources[0][0].startswith("spare_")
            and net not in layout.special)


# FAULTS
def plant_count(layout, masters, cells, boxes, edits):
    gate = gates(layout, masters, cells, middle_cluster(layout, boxes))[0]
    edits.drop_components.add(gate)
    edits.drop_pins.update(pin for pin in layout.pin_nets if pin[0] == gate)
    return "deleted %s" % gate


def plant_resized(layout, masters, cells, boxes, edits):
    for gate in gates(layout, masters, cells, middle_cluster(layout, boxes)):
        master = master_of(layout, masters, gate)
        base, _, suffix = master.name.partition("_ASAP7")
        family = base.rsplit("x", 1)[0]
        siblings = sorted(name for name, other in masters.items()
                          if name != master.name and name.endswith("_ASAP7" + suffix)
                          and name.partition("_ASAP7")[0].rsplit("x", 1)[0] == family
                          and set(other.pins) == set(master.pins) and other.height == master.height)
        if siblings:
            edits.masters[gate] = siblings[0]
            return "%s from %s to %s" % (gate, master.name, siblings[0])
    sys.exit("spare fault: no spare gate of the middle cluster has a sibling master")


def plant_untied(layout, masters, cells, boxes, edits):
    gate = gates(layout, masters, cells, middle_cluster(layout, boxes))[0]
    pin = master_of(layout, masters, gate).signal_pins("INPUT")[0]
    here = place(layout, masters, gate)
    chosen = None
    for name, master in plain_gates(layout, masters):
        for output in master.signal_pins("OUTPUT"):
            for net in layout.pin_nets.get((name, output), []):
                if driven_by_function(layout, masters, net):
                    gap = distance(place(layout, masters, name), here)
                    if chosen is None or (gap, net) < chosen:
                        chosen = (gap, net)
    if chosen is None:
        sys.exit("spare fault: no functional net to move %s %s onto" % (gate, pin))
    edits.drop_pins.add((gate, pin))
    edits.add_pins[chosen[1]].append((gate, pin))
    return "%s %s moved onto %s" % (gate, pin, chosen[1])


def plant_loaded(layout, masters, cells, boxes, edits):
    gate = gates(layout, masters, cells, middle_cluster(layout, boxes))[0]
    output = master_of(layout, masters, gate).signal_pins("OUTPUT")[0]
    here = place(layout, masters, gate)
    chosen = None
    for name, master in plain_gates(layout, masters):
        for pin in master.signal_pins("INPUT"):
            nets = layout.pin_nets.get((name, pin), [])
            if len(nets) != 1 or not driven_by_function(layout, masters, nets[0]) or len(layout.nets[nets[0]]) < 3:
                continue
            gap = distance(place(layout, masters, name), here)
            if chosen is None or (gap, name, pin) < chosen:
                chosen = (gap, name, pin, nets[0])
    if chosen is None:
        sys.exit("spare fault: no functional load to move onto %s %s" % (gate, output))
    _, name, pin, net = chosen
    edits.drop_pins.add((name, pin))
    own = layout.pin_nets.get((gate, output), [])
    if own:
        edits.add_pins[own[0]].append((name, pin))
    else:
        edits.new_nets.append(("planted_spare_load", [(gate, output), (name, pin)]))
    return "%s %s moved from %s onto %s %s" % (name, pin, net, gate, output)


def plant_chain(layout, masters, cells, boxes, edits):
    cluster = middle_cluster(layout, boxes)
    flop = sorted(name for name, (owner, kind, _) in cells.items() if owner == cluster and kind == "flop")[0]
    output = master_of(layout, masters, flop).signal_pins("OUTPUT")[0]
    here = place(layout, masters, flop)
    chosen = None
    for net, pins in layout.nets.items():
        sources = drivers(layout, masters, net)
        if len(sources) != 1 or sources[0][0] == "PIN" or sources[0][0].startswith("spare_"):
            continue
        if not master_of(layout, masters, sources[0][0]).is_flop():
            continue
        for owner, pin in pins:
            if pin == "SI" and owner != "PIN" and not owner.startswith("spare_"):
                gap = distance(place(layout, masters, sources[0][0]), here)
                if chosen is None or (gap, net) < chosen[:2]:
                    chosen = (gap, net, sources[0][0], owner)
    if chosen is None:
        sys.exit("spare fault: no link between two chain flops")
    _, net, first, second = chosen
    edits.drop_pins.update({(second, "SI"), (flop, "SI")})
    edits.add_pins[net].append((flop, "SI"))
    own = layout.pin_nets.get((flop, output), [])
    if own:
        edits.add_pins[own[0]].append((second, "SI"))
    else:
        edits.new_nets.append(("planted_spare_chain", [(flop, output), (second, "SI")]))
    return "%s put between %s and %s" % (flop, first, second)


def plant_distance(layout, masters, cells, boxes, edits, reach):
    corner = layout.core_corner()
    near = sorted(cluster for cluster, box in boxes.items() if distance(centre(box), corner) <= reach)
    if not near:
        sys.exit("spare fault: no cluster within %g um of the core corner" % reach)
    for name, (cluster, _, _) in cells.items():
        if cluster in near:
            edits.drop_components.add(name)
    edits.drop_pins.update(pin for pin in layout.pin_nets if pin[0] in edits.drop_components)
    for cluster in near:
        edits.drop_nets.update({"spare_%d_zero" % cluster, "spare_%d_one" % cluster})
    return "deleted clusters %s, %d cells" % (" ".join(str(cluster) for cluster in near), len(edits.drop_components))


# COPY
def write(source, target, edits):
    done = collections.Counter()
    section = None
    statement = None
    dropping = False
    in_pins = False
    with open(source) as layout, open(target, "w") as out:
        for line in layout:
            words = line.split()
            if section is None:
                if len(words) == 3 and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    count = int(words[1])
                    if section == "COMPONENTS":
                        count -= len(edits.drop_components)
                    elif section == "NETS":
                        count += len(edits.new_nets) - len(edits.drop_nets)
                    line = "%s %d ;\n" % (section, count)
                out.write(line)
                continue

            if words[:1] == ["END"] and statement is None:
                if section == "NETS":
                    for name, pins in edits.new_nets:
                        out.write("    - %s %s + USE SIGNAL ;\n" % (name, " ".join("( %s %s )" % pin for pin in pins)))
                        done["new net"] += 1
                section = None
                out.write(line)
                continue

            first = statement is None and words[:1] == ["-"]
            if first:
                statement = words[1]
                in_pins = True
                dropping = statement in (edits.drop_components if section == "COMPONENTS" else edits.drop_nets)
                if dropping:
                    done["dropped"] += 1
                elif section == "COMPONENTS" and statement in edits.masters:
                    line = re.sub(r"^(\s*- \S+ )\S+", lambda found: found.group(1) + edits.masters[statement], line)
                    done["master"] += 1
            ends = line.rstrip().endswith(";")

            # Pins come off the pin list only, never off the routing
            if not dropping and section in ("NETS", "SPECIALNETS") and in_pins:
                plus = PLUS.search(line)
                head, tail = (line[:plus.start()], line[plus.start():]) if plus else (line.rstrip("\n"), "\n")
                start = head.find("(")
                if start >= 0:
                    kept = []
                    last = start
                    for pin in PIN.finditer(head):
                        last = pin.end()
                        if (pin.group(1), pin.group(2)) in edits.drop_pins:
                            done["removed"] += 1
                        else:
                            kept.append(pin.group(0))
                    head = head[:start].rstrip() + "".join(kept) + head[last:]
                if first and statement in edits.add_pins:
                    head = re.sub(r"^(\s*- \S+)", lambda found: found.group(1) + "".join(
                        " ( %s %s )" % pin for pin in edits.add_pins[statement]), head)
                    done["added"] += len(edits.add_pins[statement])
                line = head + tail
                if plus:
                    in_pins = False

            if not dropping:
                out.write(line)
            if ends:
                statement = None
                dropping = False
    return done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("count", "resized", "untied", "loaded", "chain", "distance"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=45.0)
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef)
        layout = read_def(options.source)
        cells = spare_cells(layout)
        if not cells:
            raise Unreadable("no spare cells in %s" % options.source)
        boxes, _ = cluster_boxes(layout, masters, cells, [])
        edits = Edits()
        if options.kind == "distance":
            note = plant_distance(layout, masters, cells, boxes, edits, options.reach)
        else:
            plant = {"count": plant_count, "resized": plant_resized, "untied": plant_untied,
                     "loaded": plant_loaded, "chain": plant_chain}[options.kind]
            note = plant(layout, masters, cells, boxes, edits)
    except (Unreadable, OSError) as problem:
        sys.exit("spare fault: %s" % problem)

    done = write(options.source, options.target, edits)
    wanted = {
        "dropped": len(edits.drop_components) + len(edits.drop_nets),
        "master": len(edits.masters),
        "added": sum(len(pins) for pins in edits.add_pins.values()),
        "new net": len(edits.new_nets),
    }
    removals = sum(1 for pin in edits.drop_pins for net in layout.pin_nets.get(pin, []) if net not in edits.drop_nets)
    short = [key for key, count in wanted.items() if done[key] != count]
    if short or done["removed"] != removals:
        sys.exit("spare fault: the %s fault was not planted in full (%s)" % (options.kind, dict(done)))
    print("spare fault %s: %s" % (options.kind, note))


if __name__ == "__main__":
    main()
