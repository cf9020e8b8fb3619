#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# Routed wiring of the signal and clock nets, layer by layer, from the NETS section of a DEF.
def wire_lengths(path):
    units = None
    lengths = {}
    vias = 0
    nets = 0
    in_nets = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    nets += 1
                    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", text)[1:]:
                        words = part.split()
                        if not words:
                            continue
                        layer = words[0]
                        points = []
                        for x, y in POINT.findall(part):
                            previous = points[-1] if points else (None, None)
                            points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
                        for (x1, y1), (x2, y2) in zip(points, points[1:]):
                            lengths[layer] = lengths.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
                        tail = part.split(")")[-1].split()
                        if tail and not tail[0].startswith(("+", ";")) and tail[0] != "RECT":
                            vias += 1
    if units is None or not nets:
        raise SystemExit("wire lengths: %s has no units or no NETS section" % path)
    return {layer: length / units for layer, length in lengths.items()}, vias, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LABEL=DEF")
    options = parser.parse_args()
    results = []
    for item in options.defs:
        label, path = item.split("=", 1)
        results.append((label, *wire_lengths(path)))
    layers = sorted({layer for _, lengths, _, _ in results for layer in lengths}, key=lambda name: (len(name), name))
    print("%-8s" % "layer" + "".join("%16s" % label for label, _, _, _ in results))
    for layer in layers:
        print("%-8s" % layer + "".join("%16.0f" % lengths.get(layer, 0.0) for _, lengths, _, _ in results))
    print("%-8s" % "total" + "".join("%16.0f" % sum(lengths.values()) for _, lengths, _, _ in results))
    print("%-8s" % "nets" + "".join("%16d" % nets for _, _, _, nets in results))


if __name__ == "__main__":
    main()
