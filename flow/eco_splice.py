#!/usr/bin/env python3

import argparse
import re
import sys


def sections(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        return None, None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Entries of a DEF section by name, each as its list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = match.group(1)
            found[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"eco_splice: unparsed line in section: {line.rstrip()}")
        found[current].append(line)
    return found, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    text = text.split(" + ROUTED", 1)[0].split(" + USE", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).readlines()
    routed = open(args.routed).readlines()
    names = [line.strip() for line in open(args.nets) if line.strip()]

    # NETS
    edited_start, edited_end = sections(edited, "NETS")
    routed_start, routed_end = sections(routed, "NETS")
    edited_nets, order = entries(edited, edited_start, edited_end)
    routed_nets, _ = entries(routed, routed_start, routed_end)
    # The held nets are special there, so their regular entries must carry no wiring.
    missing = set(names) - set(routed_nets)
    if missing:
        sys.exit(f"eco_splice: {len(missing)} listed nets are not in the routed DEF, such as {sorted(missing)[0]}")
    rerouted = [name for name, entry in routed_nets.items()
                if name not in names and any("+ ROUTED" in line for line in entry)]
    if rerouted:
        sys.exit(f"eco_splice: {len(rerouted)} nets that are not listed have regular wiring, such as {rerouted[0]}")
    for name in names:
        if name not in edited_nets:
            sys.exit(f"eco_splice: {name} is not in the edited DEF")
        if connections(edited_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"eco_splice: {name} has other pins in the routed DEF")
        if not any("+ ROUTED" in line for line in routed_nets[name]) and len(connections(routed_nets[name])) > 1:
            sys.exit(f"eco_splice: {name} has no wiring in the routed DEF")
        edited_nets[name] = routed_nets[name]
    body = [line for name in order for line in edited_nets[name]]
    output = edited[:edited_start + 1] + body + edited[edited_end:]

    # VIAS
    # A via that the router made for these nets is added to the via list.
    used = set(re.findall(r"[^\s()]+", "".join(line for name in names for line in routed_nets[name])))
    edited_vias_start, edited_vias_end = sections(output, "VIAS")
    routed_vias_start, routed_vias_end = sections(routed, "VIAS")
    known = set()
    if edited_vias_start is not None:
        known, _ = entries(output, edited_vias_start, edited_vias_end)
    added = []
    if routed_vias_start is not None:
        routed_vias, via_order = entries(routed, routed_vias_start, routed_vias_end)
        for via in via_order:
            if via not in known and via in used:
                added.extend(routed_vias[via])
                print(f"eco_splice: via {via} added")
    if added:
        if edited_vias_start is None:
            sys.exit("eco_splice: the edited DEF has no via list to add to")
        count = int(output[edited_vias_start].split()[1]) + sum(1 for line in added if line.startswith("    - "))
        output[edited_vias_start] = f"VIAS {count} ;\n"
        output[edited_vias_end:edited_vias_end] = added

    open(args.out, "w").writelines(output)
    print(f"eco_splice: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
