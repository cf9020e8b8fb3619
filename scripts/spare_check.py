import argparse
import collections
import os
import re
import sys

SPARE_CELL = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie_(high|low)$")
TIES = {
    "high": ("TIEHIx1_ASAP7_75t_R", "H", "one"),
    "low": ("TIELOx1_ASAP7_75t_R", "L", "zero"),
}
ROTATED = {"E", "W", "FE", "FW"}
SHOWN = 5


class Unreadable(Exception):
    pass


# MIX
def read_mix(path):
    rows = []
    limit = None
    with open(path) as mix:
        for number, line in enumerate(mix, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "distance_um" and len(words) == 2:
                try:
                    limit = float(words[1])
                except ValueError:
                    raise Unreadable("%s line %d: distance %r is not a number" % (path, number, words[1]))
                continue
            if len(words) != 3 or not words[2].isdigit() or int(words[2]) < 1:
                raise Unreadable("%s line %d: expected 'kind master count', got %r" % (path, number, line.strip()))
            rows.append((words[0], words[1], int(words[2])))
    if not rows or limit is None:
        raise Unreadable("%s gives no mix or no distance_um" % path)
    kinds = [kind for kind, _, _ in rows]
    if len(set(kinds)) != len(kinds) or "tie" in kinds:
        raise Unreadable("%s lists a kind twice or uses the reserved kind 'tie'" % path)
    return rows, limit


# LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return sorted(pin for pin, (way, use) in self.pins.items()
                      if way == direction and use not in ("POWER", "GROUND"))

    def is_flop(self):
        return any(use == "CLOCK" for _, use in self.pins.values()) and ("D" in self.pins or "SI" in self.pins)

    def is_pass_through(self):
        return len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    master.kind = words[1]
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = [None, "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                    master.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE" and len(words) > 1:
                    master.pins[pin][1] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
    for master in masters.values():
        if master.width is None or master.kind is None:
            raise Unreadable("LEF macro %s has no SIZE or CLASS" % master.name)
    if not masters:
        raise Unreadable("no LEF macros in %s" % " ".join(paths))
    return masters


# LAYOUT
class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.special = set()

    def core_corner(self):
        return min(row[0] for row in self.rows) / self.units, min(row[1] for row in self.rows) / self.units

    def core_centre(self):
        west, south = self.core_corner()
        east = max(row[2] for row in self.rows) / self.units
        north = max(row[1] for row in self.rows) / self.units
        return (west + east) / 2, (south + north) / 2

    def box(self, component, masters):
        master = masters[component.master]
        width, height = master.width, master.height
        if component.orient in ROTATED:
            width, height = height, width
        x = component.x / self.units
        y = component.y / self.units
        return x, y, x + width, y + height


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise Unreadable("%s line %d: component statement %r" % (path, number, " ".join(words[:6])))
    x = y = orient = None
    status = "UNPLACED"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            except (IndexError, ValueError):
                raise Unreadable("%s line %d: placement of %s" % (path, number, words[1]))
            status = word
    return Component(words[1], words[2], x, y, orient, status)


def parse_port(words, path, number):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable("%s line %d: pin statement %r" % (path, number, " ".join(words[:6])))
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION" and words[index - 1] == "+":
            return words[1], words[index + 1]
    return words[1], None


def read_def(path):
    layout = Layout(path)
    declared = {}
    parsed = collections.Counter()
    section = None
    pending = []
    net = None
    skipping = False
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            # Routing of the current net, up to the end of its statement
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                    if section in declared:
                        raise Unreadable("%s line %d: second %s section" % (path, number, section))
                    declared[section] = int(words[1])
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
                elif words[0] == "ROW" and len(words) > 12:
                    west, south, across, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout.rows.append((west, south, west + across * step))
                elif words[:2] == ["END", "DESIGN"]:
                    finished = True
                continue

            if words[0] == "END":
                if words[1:2] != [section] or pending or net is not None:
                    raise Unreadable("%s line %d: %s section ends inside a statement" % (path, number, section))
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                pending.extend(words)
                if pending[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    component = parse_component(pending, path, number)
                    if component.name in layout.components:
                        raise Unreadable("%s line %d: component %s twice" % (path, number, component.name))
                    layout.components[component.name] = component
                else:
                    name, direction = parse_port(pending, path, number)
                    layout.ports[name] = direction
                parsed[section] += 1
                pending = []
                continue

            # NETS and SPECIALNETS: the pin list only, never the routing
            index = 0
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable("%s line %d: net statement %r" % (path, number, line.strip()[:80]))
                net = words[1]
                index = 2
                parsed[section] += 1
                if section == "SPECIALNETS":
                    layout.special.add(net)
                layout.nets.setdefault(net, [])
            while index < len(words):
                word = words[index]
                if word == "(":
                    try:
                        close = words.index(")", index)
                    except ValueError:
                        raise Unreadable("%s line %d: unclosed pin of net %s" % (path, number, net))
                    if close < index + 3:
                        raise Unreadable("%s line %d: short pin of net %s" % (path, number, net))
                    owner, pin = words[index + 1], words[index + 2]
                    if owner != "*":
                        layout.nets[net].append((owner, pin))
                        layout.pin_nets.setdefault((owner, pin), []).append(net)
                    index = close + 1
                elif word == ";":
                    net = None
                    index += 1
                elif word == "+":
                    skipping = words[-1] != ";"
                    net = None
                    break
                else:
                    raise Unreadable("%s line %d: unexpected %r in net %s" % (path, number, word, net))

    if section is not None or not finished:
        raise Unreadable("%s ends before END DESIGN" % path)
    if layout.units is None or not layout.rows:
        raise Unreadable("%s has no units or no rows" % path)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise Unreadable("%s has no %s section" % (path, name))
    for name, count in declared.items():
        if parsed[name] != count:
            raise Unreadable("%s declares %d %s but holds %d" % (path, count, name, parsed[name]))
    return layout


# USED SPARES
def read_used(path):
    used = {}
    if path is None:
        return used
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if not SPARE_CELL.match(words[0]):
                raise Unreadable("%s line %d: %r is no spare name" % (path, number, words[0]))
            used[words[0]] = " ".join(words[1:])
    return used


# CHAINS
def read_chains(path):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise Unreadable("%s line %d: expected 'index clock length first last'" % (path, number))
            chains.append(words)
    if not chains:
        raise Unreadable("%s lists no chains" % path)
    return chains


# SPARE SETS
def spare_cells(layout):
    cells = {}
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        tie = SPARE_TIE.match(name)
        found = SPARE_CELL.match(name)
        if tie:
            cells[name] = (int(tie.group(1)), "tie", tie.group(2))
        elif found:
            cells[name] = (int(found.group(1)), found.group(2), int(found.group(3)))
        else:
            cells[name] = (None, None, None)
    return cells


def expected_members(cluster, mix):
    members = {}
    for kind, master, count in mix:
        for number in range(count):
            members["spare_%d_%s_%d" % (cluster, kind, number)] = master
    for side, (master, _, _) in TIES.items():
        members["spare_%d_tie_%s" % (cluster, side)] = master
    return members


def cluster_boxes(layout, masters, cells, mix):
    """Bounding box of every cluster, and whether it holds the whole mix with the listed masters."""
    boxes = {}
    for name, (cluster, _, _) in cells.items():
        if cluster is None or layout.components[name].x is None:
            continue
        west, south, east, north = layout.box(layout.components[name], masters)
        if cluster in boxes:
            old = boxes[cluster]
            boxes[cluster] = (min(old[0], west), min(old[1], south), max(old[2], east), max(old[3], north))
        else:
            boxes[cluster] = (west, south, east, north)
    full = set()
    for cluster in boxes:
        members = expected_members(cluster, mix)
        if all(name in layout.components and layout.components[name].master == master
               for name, master in members.items()):
            full.add(cluster)
    return boxes, full


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def is_functional(component, masters):
    master = masters[component.master]
    if master.kind != "CORE":
        return False
    if component.name.startswith(("spare_", "ECO_FILLER_")):
        return False
    return not component.master.startswith(("TAPCELL", "FILLER"))


# CONNECTIVITY
def drivers(layout, masters, net):
    found = []
    for owner, pin in layout.nets.get(net, ()):
        if owner == "PIN":
            if layout.ports.get(pin) == "INPUT":
                found.append((owner, pin))
        elif owner in layout.components:
            direction = masters[layout.components[owner].master].pins.get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                found.append((owner, pin))
    return found


def master_of(layout, masters, owner):
    return masters[layout.components[owner].master]


def clock_source(layout, masters, net, clocks):
    """Follow a clock net up through buffers, inverters and clock gates to its port."""
    seen = set()
    while net not in seen and len(seen) < 64:
        seen.add(net)
        sources = drivers(layout, masters, net)
        if len(sources) != 1:
            return None, "net %s has %d drivers" % (net, len(sources))
        owner, pin = sources[0]
        if owner == "PIN":
            if pin in clocks:
                return pin, None
            return None, "net %s comes from port %s, which clocks no chain" % (net, pin)
        if owner.startswith("spare_"):
            return None, "net %s is driven by the spare %s" % (net, owner)
        master = master_of(layout, masters, owner)
        inputs = master.signal_pins("INPUT")
        clock_inputs = [name for name in inputs if master.pins[name][1] == "CLOCK"]
        if clock_inputs and not master.is_flop():
            inputs = clock_inputs
        if len(inputs) != 1:
            return None, "net %s is driven by %s (%s), not a clock tree cell" % (net, owner, master.name)
        nets = layout.pin_nets.get((owner, inputs[0]), [])
        if len(nets) != 1:
            return None, "clock input %s %s is on %d nets" % (owner, inputs[0], len(nets))
        net = nets[0]
    return None, "clock net %s loops" % net


def scan_source(layout, masters, net):
    """The flop behind a scan input, found up through buffers and inverters, if there is one."""
    seen = set()
    while net not in seen:
        seen.add(net)
        for owner, pin in drivers(layout, masters, net):
            if owner == "PIN":
                continue
            master = master_of(layout, masters, owner)
            if master.is_flop():
                return owner
            if master.is_pass_through():
                nets = layout.pin_nets.get((owner, master.signal_pins("INPUT")[0]), [])
                if len(nets) == 1:
                    net = nets[0]
                    break
        else:
            return None
    return None


def scan_loads(layout, masters, net):
    """Scan inputs of flops that a net reaches through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in layout.nets.get(net, ()):
            if owner == "PIN" or owner not in layout.components:
                continue
            master = master_of(layout, masters, owner)
            if pin == "SI" and master.is_flop():
                found.append(owner)
            elif master.is_pass_through() and pin in master.signal_pins("INPUT"):
                queue.extend(layout.pin_nets.get((owner, master.signal_pins("OUTPUT")[0]), []))
    return found


def pin_text(pins):
    shown = " ".join("%s %s" % pin for pin in pins[:3])
    return shown + (" and %d more" % (len(pins) - 3) if len(pins) > 3 else "")


# CHECKS
def check_counts(layout, cells, mix, clusters, full, failures):
    kinds = collections.Counter()
    by_cluster = collections.Counter()
    listed = {kind for kind, _, _ in mix}
    for name, (cluster, kind, detail) in sorted(cells.items()):
        if cluster is None:
            failures["spare count"].append("%s does not follow the spare names" % name)
            continue
        if kind != "tie" and kind not in listed:
            failures["spare count"].append("%s is of no kind in the mix" % name)
        kinds[detail if kind == "tie" else kind] += 1
        by_cluster[(cluster, kind)] += 1

    print("spares: %-6s %-22s %11s %9s %6s" % ("kind", "master", "per cluster", "expected", "found"))
    for kind, master, count in mix:
        print("spares: %-6s %-22s %11d %9d %6d" % (kind, master, count, count * len(clusters), kinds[kind]))
    for side, (master, _, _) in TIES.items():
        print("spares: %-6s %-22s %11d %9d %6d" % ("tie", master, 1, len(clusters), kinds[side]))
    print("spares: %d clusters, %d full" % (len(clusters), len(full)))

    for cluster in sorted(clusters):
        for name, master in sorted(expected_members(cluster, mix).items()):
            component = layout.components.get(name)
            if component is None:
                failures["spare count"].append("cluster %d lacks %s" % (cluster, name))
            elif component.master != master:
                failures["spare count"].append("%s is %s, the mix lists %s" % (name, component.master, master))
        for kind, _, count in mix:
            if by_cluster[(cluster, kind)] > count:
                failures["spare count"].append("cluster %d has %d %s cells, the mix lists %d"
                                               % (cluster, by_cluster[(cluster, kind)], kind, count))
        if by_cluster[(cluster, "tie")] > 2:
            failures["spare count"].append("cluster %d has %d tie cells" % (cluster, by_cluster[(cluster, "tie")]))


def check_distance(layout, masters, boxes, full, limit, failures):
    centres = [(cluster, centre(boxes[cluster])) for cluster in sorted(full)]
    if not centres:
        failures["spare distance"].append("no full cluster to measure from")
        return
    worst = -1.0
    worst_cell = worst_cluster = None
    cells = 0
    far = 0
    for component in layout.components.values():
        if not is_functional(component, masters):
            continue
        if component.x is None:
            failures["spare distance"].append("functional cell %s is not placed" % component.name)
            continue
        cells += 1
        x, y = centre(layout.box(component, masters))
        nearest = None
        for cluster, (cluster_x, cluster_y) in centres:
            distance = abs(x - cluster_x) + abs(y - cluster_y)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, cluster)
        if nearest[0] > limit:
            far += 1
        if nearest[0] > worst:
            worst, worst_cluster = nearest
            worst_cell = component.name
    if not cells:
        failures["spare distance"].append("no functional cells in %s" % layout.path)
        return
    cluster_x, cluster_y = centre(boxes[worst_cluster])
    print("spares: %d functional cells, largest distance %.2f um from %s to cluster %d at %.2f %.2f um (limit %g um)"
          % (cells, worst, worst_cell, worst_cluster, cluster_x, cluster_y, limit))
    if worst > limit:
        failures["spare distance"].append("%d cells lie farther than %g um from a full cluster, %s by %.2f um"
                                          % (far, limit, worst_cell, worst))


def check_inputs(layout, masters, cells, clocks, used, failures):
    tied = 0
    roots = collections.Counter()
    for owner, pin in layout.pin_nets:
        if owner in cells and pin not in master_of(layout, masters, owner).pins:
            failures["untied spare input"].append("%s %s is no pin of %s" % (owner, pin, layout.components[owner].master))
    for name, (cluster, kind, _) in sorted(cells.items()):
        if cluster is None or kind == "tie" or name in used:
            continue
        master = master_of(layout, masters, name)
        own = ("spare_%d_zero" % cluster, "spare_%d_one" % cluster)
        for pin in master.signal_pins("INPUT"):
            nets = layout.pin_nets.get((name, pin), [])
            if kind == "flop" and pin == "CLK":
                if len(nets) != 1:
                    failures["spare flop clock"].append("%s CLK is on %d nets" % (name, len(nets)))
                    continue
                root, problem = clock_source(layout, masters, nets[0], clocks)
                if root is None:
                    failures["spare flop clock"].append("%s CLK: %s" % (name, problem))
                else:
                    roots[root] += 1
                continue
            if not nets:
                failures["untied spare input"].append("%s %s is unconnected" % (name, pin))
            elif len(nets) > 1 or nets[0] not in own:
                failures["untied spare input"].append("%s %s is on %s, not on %s or %s"
                                                      % (name, pin, " ".join(nets), own[0], own[1]))
            else:
                tied += 1

    # Tie cells drive their own nets
    for name, (cluster, kind, side) in sorted(cells.items()):
        if kind != "tie":
            continue
        _, pin, value = TIES[side]
        net = "spare_%d_%s" % (cluster, value)
        nets = layout.pin_nets.get((name, pin), [])
        if nets != [net]:
            failures["untied spare input"].append("%s %s is on %s, not on %s"
                                                  % (name, pin, " ".join(nets) or "no net", net))
        elif drivers(layout, masters, net) != [(name, pin)]:
            failures["untied spare input"].append("%s has drivers %s" % (net, pin_text(drivers(layout, masters, net))))
    print("spares: %d inputs on their own tie nets, flop clocks from %s"
          % (tied, ", ".join("%s (%d)" % item for item in sorted(roots.items())) or "no clock"))


def own_spare_input(layout, masters, cells, cluster, item):
    owner, pin = item
    if cells.get(owner, (None, None))[0] != cluster or cells[owner][1] == "tie":
        return False
    return master_of(layout, masters, owner).pins.get(pin, ("",))[0] == "INPUT"


def check_outputs(layout, masters, cells, used, failures):
    outputs = 0
    for name, (cluster, kind, side) in sorted(cells.items()):
        if cluster is None or name in used:
            continue
        master = master_of(layout, masters, name)
        for pin in master.signal_pins("OUTPUT"):
            outputs += 1
            for net in layout.pin_nets.get((name, pin), []):
                if net in layout.special:
                    failures["loaded spare output"].append("%s %s is on the supply net %s" % (name, pin, net))
                    continue
                others = [item for item in layout.nets[net] if item != (name, pin)]
                if kind == "tie":
                    others = [item for item in others if not own_spare_input(layout, masters, cells, cluster, item)]
                if others:
                    failures["loaded spare output"].append("%s %s drives %s on net %s" % (name, pin, pin_text(others), net))
    print("spares: %d spare and tie outputs checked for loads" % outputs)


def is_in_use(layout, masters, cells, name):
    cluster = cells[name][0]
    master = master_of(layout, masters, name)
    own = ("spare_%d_zero" % cluster, "spare_%d_one" % cluster)
    inputs = [net for pin in master.signal_pins("INPUT") for net in layout.pin_nets.get((name, pin), [])]
    loads = [item for pin in master.signal_pins("OUTPUT") for net in layout.pin_nets.get((name, pin), [])
             for item in layout.nets[net] if item != (name, pin)]
    return any(net not in own for net in inputs) or bool(loads)


def check_used(layout, masters, cells, used, failures):
    for name in sorted(used):
        if name not in cells:
            failures["used spare"].append("%s is listed as used but is not in the layout" % name)
        elif cells[name][1] in ("tie", "flop"):
            failures["used spare"].append("%s is listed as used; the list takes gate spares only" % name)
        elif not is_in_use(layout, masters, cells, name):
            failures["used spare"].append("%s is listed as used but is still tied and unloaded" % name)
        else:
            master = master_of(layout, masters, name)
            for pin in master.signal_pins("INPUT"):
                if not layout.pin_nets.get((name, pin)):
                    failures["used spare"].append("%s %s is unconnected" % (name, pin))
            for pin in master.signal_pins("OUTPUT"):
                nets = layout.pin_nets.get((name, pin), [])
                if not nets or not [item for item in layout.nets[nets[0]] if item != (name, pin)]:
                    failures["used spare"].append("%s %s drives nothing" % (name, pin))
    print("spares: %d spares listed as used" % len(used))


def report_left(layout, masters, cells, boxes, mix, used):
    left = collections.Counter()
    by_cluster = collections.defaultdict(collections.Counter)
    for name, (cluster, kind, _) in cells.items():
        if cluster is None or kind in ("tie", "flop") or name in used:
            continue
        left[kind] += 1
        by_cluster[cluster][kind] += 1
    functional = [centre(layout.box(component, masters)) for component in layout.components.values()
                  if is_functional(component, masters) and component.x is not None]
    print("spares: %-6s %6s %6s %28s" % ("kind", "used", "left", "largest distance to one, um"))
    for kind, _, count in mix:
        if kind == "flop":
            continue
        centres = [centre(boxes[cluster]) for cluster in sorted(by_cluster) if by_cluster[cluster][kind]]
        worst = max((min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in functional), default=0.0) \
            if centres else float("inf")
        spent = sum(1 for name in used if name in cells and cells[name][1] == kind)
        print("spares: %-6s %6d %6d %28.2f" % (kind, spent, left[kind], worst))
    touched = sorted({cells[name][0] for name in used if name in cells})
    for cluster in touched:
        print("spares: cluster %d left %s" % (cluster, " ".join(
            "%s %d" % (kind, by_cluster[cluster][kind]) for kind, _, _ in mix if kind != "flop")))


def check_chains(layout, masters, cells, chains, failures):
    flops = 0
    for name, (cluster, kind, _) in sorted(cells.items()):
        if kind != "flop":
            continue
        flops += 1
        master = master_of(layout, masters, name)
        for net in layout.pin_nets.get((name, "SI"), []):
            source = scan_source(layout, masters, net)
            if source is not None:
                failures["spare in a scan chain"].append("%s is in a scan chain: its SI is driven by %s" % (name, source))
        for pin in master.signal_pins("OUTPUT"):
            for net in layout.pin_nets.get((name, pin), []):
                for load in scan_loads(layout, masters, net):
                    failures["spare in a scan chain"].append("%s is in a scan chain: its %s reaches %s SI"
                                                             % (name, pin, load))
    for index, clock, length, first, last in chains:
        for end in (first, last):
            if end.startswith("spare_"):
                failures["spare in a scan chain"].append("%s is in a scan chain: chain %s lists it" % (end, index))
    print("spares: %d spare flops checked against %d chains" % (flops, len(chains)))


def check_stage(stage, final, stage_cells, final_cells, failures):
    for name in sorted(set(stage_cells) - set(final_cells)):
        failures["removed spare"].append("%s is in the stage DEF only" % name)
    for name in sorted(set(final_cells) - set(stage_cells)):
        failures["added spare"].append("%s is not in the stage DEF" % name)
    same = 0
    for name in sorted(set(stage_cells) & set(final_cells)):
        before = stage.components[name]
        after = final.components[name]
        if before.master != after.master:
            failures["resized spare"].append("%s is %s, the stage placed %s" % (name, after.master, before.master))
        elif (before.x, before.y, before.orient) != (after.x, after.y, after.orient):
            failures["moved spare"].append("%s is at %s %s %s, the stage placed it at %s %s %s"
                                           % (name, after.x, after.y, after.orient, before.x, before.y, before.orient))
        elif after.status != "FIXED":
            failures["moved spare"].append("%s is %s, not FIXED" % (name, after.status))
        else:
            same += 1
    print("spares: %d of %d stage spare and tie cells kept with master, place and orientation"
          % (same, len(stage_cells)))


def report(failures):
    reasons = [reason for reason, items in failures.items() if items]
    for reason in reasons:
        items = failures[reason]
        for item in items[:SHOWN]:
            print("spares: FAIL %s: %s" % (reason, item))
        if len(items) > SHOWN:
            print("spares: FAIL %s: %d more" % (reason, len(items) - SHOWN))
    if reasons:
        print("SPARE CHECK FAIL (%s)" % ", ".join(reasons))
        sys.exit(1)
    print("SPARE CHECK PASS")


def load(options):
    for path in [options.final_def, options.stage_def, options.mix, options.chains] + options.lef:
        if not os.path.isfile(path):
            raise Unreadable("%s is missing" % path)
    mix, limit = read_mix(options.mix)
    masters = read_lef(options.lef)
    for master in [master for _, master, _ in mix] + [master for master, _, _ in TIES.values()]:
        if master not in masters:
            raise Unreadable("spare master %s is in no LEF" % master)
        if any(way is None for way, use in masters[master].pins.values() if use not in ("POWER", "GROUND")):
            raise Unreadable("a pin of %s has no DIRECTION in the LEF" % master)
    chains = read_chains(options.chains)
    final = read_def(options.final_def)
    stage = read_def(options.stage_def)
    for layout in (final, stage):
        unknown = sorted({component.master for component in layout.components.values()} - set(masters))
        if unknown:
            raise Unreadable("%s places masters with no LEF: %s" % (layout.path, " ".join(unknown[:5])))
    return mix, limit, masters, chains, final, stage


def run_checks(mix, limit, masters, chains, final, stage, used, failures):
    final_cells = spare_cells(final)
    stage_cells = spare_cells(stage)
    print("spares: %d spare and tie cells in %s, %d in %s"
          % (len(final_cells), final.path, len(stage_cells), stage.path))
    if not final_cells or not stage_cells:
        failures["spare count"].append("no spare cells in %s" % (final.path if not final_cells else stage.path))
        return

    # COUNT
    boxes, full = cluster_boxes(final, masters, final_cells, mix)
    clusters = {cluster for cluster, _, _ in list(final_cells.values()) + list(stage_cells.values())
                if cluster is not None}
    check_counts(final, final_cells, mix, clusters, full, failures)

    # DISTANCE
    check_distance(final, masters, boxes, full, limit, failures)

    # TIES AND CLOCKS
    clocks = {clock for _, clock, _, _, _ in chains}
    check_inputs(final, masters, final_cells, clocks, used, failures)

    # OUTPUTS
    check_outputs(final, masters, final_cells, used, failures)

    # USED SPARES
    # A spare that a metal-only change took is listed. It must be in use, and every other spare is
    # held to the rules above.
    check_used(final, masters, final_cells, used, failures)
    report_left(final, masters, final_cells, boxes, mix, used)

    # SCAN CHAINS
    check_chains(final, masters, final_cells, chains, failures)

    # AGAINST THE STAGE
    check_stage(stage, final, stage_cells, final_cells, failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--stage-def", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="list of the spares that metal-only changes took")
    options = parser.parse_args()
    failures = collections.OrderedDict((reason, []) for reason in (
        "unreadable input", "spare count", "spare distance", "untied spare input", "spare flop clock",
        "loaded spare output", "used spare", "spare in a scan chain", "removed spare", "added spare", "resized spare",
        "moved spare"))

    try:
        mix, limit, masters, chains, final, stage = load(options)
        used = read_used(options.used)
    except (Unreadable, OSError, UnicodeDecodeError) as problem:
        failures["unreadable input"].append(str(problem))
        report(failures)
    try:
        run_checks(mix, limit, masters, chains, final, stage, used, failures)
    except Exception as problem:
        failures["unreadable input"].append("the check stopped on %s: %s" % (type(problem).__name__, problem))
    report(failures)


if __name__ == "__main__":
    main()
