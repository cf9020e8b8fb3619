#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("north", "east", "south", "west", "inside")


class Unreadable(Exception):
    pass


# PIN ORDER FILES
def read_order(path):
    header = []
    pins = []
    with open(path) as order:
        for number, line in enumerate(order, 1):
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
                continue
            words = line.split()
            if len(words) != 5 or words[0] not in EDGES:
                raise Unreadable("%s line %d: expected 'edge layer x_um y_um pin', got %r" % (path, number, line.rstrip()))
            try:
                x, y = float(words[2]), float(words[3])
            except ValueError:
                raise Unreadable("%s line %d: unreadable position %r" % (path, number, line.rstrip()))
            pins.append({"edge": words[0], "layer": words[1], "x": x, "y": y, "name": words[4]})
    if len(header) != 2 or not pins:
        raise Unreadable("%s: expected two header lines and at least one pin" % path)
    return header, pins


def read_die(path, macro):
    with open(path) as lef:
        text = lef.read()
    found = re.search(r"^MACRO %s\n.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;" % re.escape(macro), text, re.M | re.S)
    if not found:
        raise Unreadable("%s has no SIZE for MACRO %s" % (path, macro))
    return float(found.group(1)), float(found.group(2))


# CHECKS
def edge_offset(pin, width, height):
    return {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"],
            "inside": 0.0}[pin["edge"]]


def compare(reference, reference_die, pins, width, height, tolerance):
    failures = []
    by_name = {pin["name"]: pin for pin in pins}
    reference_names = {pin["name"] for pin in reference}
    if len(by_name) != len(pins):
        failures.append("%d pins are listed twice" % (len(pins) - len(by_name)))
    missing = sorted(reference_names - set(by_name))
    extra = sorted(set(by_name) - reference_names)
    if missing:
        failures.append("%d pins missing: %s" % (len(missing), " ".join(missing[:8])))
    if extra:
        failures.append("%d pins not in the reference: %s" % (len(extra), " ".join(extra[:8])))

    moved = [pin["name"] for pin in reference if pin["name"] in by_name and
             (by_name[pin["name"]]["edge"], by_name[pin["name"]]["layer"]) != (pin["edge"], pin["layer"])]
    if moved:
        failures.append("%d pins on another edge or layer: %s" % (len(moved), " ".join(moved[:8])))

    # A pin's centre stands as far inside its edge as the same pin does in the reference.
    outside = []
    reference_by_name = {pin["name"]: pin for pin in reference}
    for pin in pins:
        x, y = pin["x"], pin["y"]
        inside = 0 <= x <= width and 0 <= y <= height
        match = reference_by_name.get(pin["name"])
        on_edge = match is None or match["edge"] != pin["edge"] or \
            abs(edge_offset(pin, width, height) - edge_offset(match, *reference_die)) <= tolerance
        if not inside or not on_edge:
            outside.append(pin["name"])
    if outside:
        failures.append("%d pins off their edge of the %.3f x %.3f um die: %s" %
                        (len(outside), width, height, " ".join(outside[:8])))

    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        expected = [pin["name"] for pin in sorted((p for p in reference if p["edge"] == edge), key=lambda p: p[along])]
        found = [pin["name"] for pin in sorted((p for p in pins if p["edge"] == edge), key=lambda p: p[along])]
        if edge == "inside":
            expected, found = sorted(expected), sorted(found)
        first = next((index for index, (a, b) in enumerate(zip(expected, found)) if a != b), None)
        if first is not None:
            failures.append("%s edge out of order from position %d: %s where the reference has %s" %
                            (edge, first, found[first], expected[first]))
        print("pin order: %-6s %4d pins, reference %4d" % (edge, len(found), len(expected)))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference-pins", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001)
    options = parser.parse_args()

    try:
        reference_header, reference = read_order(options.reference_pins)
        header, pins = read_order(options.pins)
        reference_die = read_die(options.reference_lef, options.macro)
        width, height = read_die(options.lef, options.macro)
    except (OSError, Unreadable) as problem:
        print("FAIL unreadable input: %s" % problem)
        print("pin order compatibility: FAIL")
        sys.exit(1)

    failures = []
    if header != reference_header:
        failures.append("header differs from the reference's: %r" % header)
    print("pin order: die %.3f x %.3f um, %d pins against %d in the reference" % (width, height, len(pins), len(reference)))
    failures += compare(reference, reference_die, pins, width, height, options.tolerance)
    for failure in failures:
        print("FAIL " + failure)
    print("pin order compatibility: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
