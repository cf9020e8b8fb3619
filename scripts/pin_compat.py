#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def read(path):
    with open(path) as source:
        return source.read()


def macro(text, path, name):
    found = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not found:
        raise ValueError("%s has no MACRO %s" % (path, name))
    return found.group(1)


def sections(body, path):
    size = re.findall(r"^\s*SIZE (.*) ;$", body, re.M)
    if len(size) != 1:
        raise ValueError("%s has %d SIZE lines in its macro" % (path, len(size)))
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.M | re.S):
        pins[found.group(1)] = found.group(0)
    if not pins:
        raise ValueError("%s has no PIN section" % path)
    declared = len(re.findall(r"^  PIN \S+$", body, re.M))
    if declared != len(pins):
        raise ValueError("%s declares %d pins but %d sections end in order" % (path, declared, len(pins)))
    return size[0], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-pins", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", required=True)
    options = parser.parse_args()

    failures = []
    try:
        reference_size, reference_pins = sections(macro(read(options.reference_lef), options.reference_lef,
                                                        options.macro), options.reference_lef)
        size, pins = sections(macro(read(options.lef), options.lef, options.macro), options.lef)
        reference_order = read(options.reference_pins).encode()
        order = read(options.pins).encode()
    except (OSError, ValueError) as problem:
        print("FAIL unreadable input: %s" % problem)
        print("pin compatibility: FAIL")
        sys.exit(1)

    print("pin compatibility: SIZE %s against %s" % (size, reference_size))
    if size != reference_size:
        failures.append("SIZE %s differs from the reference's %s" % (size, reference_size))
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    changed = sorted(name for name in reference_pins if name in pins and pins[name] != reference_pins[name])
    print("pin compatibility: %d PIN sections, %d in the reference, %d identical" %
          (len(pins), len(reference_pins), len(reference_pins) - len(missing) - len(changed)))
    for label, names in (("missing", missing), ("extra", extra), ("changed", changed)):
        if names:
            failures.append("%d PIN sections %s: %s" % (len(names), label, " ".join(names[:8])))
    reference_sum = hashlib.sha256(reference_order).hexdigest()
    order_sum = hashlib.sha256(order).hexdigest()
    print("pin compatibility: pin order %s, reference %s" % (order_sum[:16], reference_sum[:16]))
    if order != reference_order:
        failures.append("pin order differs from the reference")

    for failure in failures:
        print("FAIL " + failure)
    print("pin compatibility: %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
