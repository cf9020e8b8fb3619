import argparse
import os
import re
import subprocess
import sys

# TOLERANCE
# A figure of the model may be at most 1 ps optimistic (more slack than the block has) and at most
# 10 ps pessimistic. The model's tables are read at the port's zero slew and 10 fF load, between
# their index points, which puts it up to 0.6 ps off in either direction. The router's timer, which
# writes the views, also computes some cell delays a few ps apart from OpenSTA's: at cqe_tvalid its
# hold requirement at SS is 6.9 ps later than OpenSTA's. A pessimistic figure costs the chip margin
# but hides no violation, so it gets the wider bound.
OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 10.0

FIGURES = ("setup", "hold", "late", "early")
NAMES = {"setup": "latest input arrival for setup", "hold": "earliest input arrival for hold",
         "late": "latest output arrival", "early": "earliest output arrival"}
# The sign that makes a difference (model less block) count as optimism.
OPTIMISM = {"setup": 1, "hold": -1, "late": -1, "early": 1}
REASONS = {"clock": "clock pins, whose latency the model holds inside each arc",
           "unread": "inputs that drive nothing in the block",
           "constant": "inputs held by case analysis",
           "unclocked": "inputs bounded only by set_max_delay -ignore_clock_latency, which a setup arc that "
                        "holds the clock latency cannot express"}


def write_wrapper(netlist, design, top, path):
    """A top with the block's ports, bus for bus, around one instance of the model cell."""
    with open(netlist) as source:
        text = source.read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(design), text, re.S)
    if not found:
        raise SystemExit("no module %s in %s" % (design, netlist))
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_]\w*)\s*;",
                              found.group(1), re.M)
    names = [name for _, _, name in declarations]
    lines = ["module %s (%s);" % (top, ", ".join(names))]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in declarations]
    lines.append("  %s u_block (%s);" % (design, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    return len(names)


def run_side(side, options, table, log):
    environment = dict(os.environ, HANDOFF_SIDE=side, HANDOFF_CORNER=options.corner, LIB_DIR=options.lib_dir,
                       HANDOFF_NETLIST=options.netlist, HANDOFF_SPEF=options.spef, HANDOFF_SDC=options.sdc,
                       HANDOFF_VIEW=options.view, HANDOFF_DESIGN=options.design, HANDOFF_TABLE=table,
                       HANDOFF_WRAPPER=os.path.join(options.work, "wrapper.v"), HANDOFF_WRAPPER_TOP="view_wrapper")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(options.threads), options.script]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            return "timed out after %d s" % options.timeout
    if status != 0 or not os.path.isfile(table):
        return "sta stopped with status %d (see %s)" % (status, log)
    return None


def read_table(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 6:
                table[words[0]] = {"kind": words[1], **{name: None if value == "-" else float(value)
                                                        for name, value in zip(FIGURES, words[2:])}}
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="vblk_xlat")
    parser.add_argument("--script", default="scripts/handoff_timing.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    failures = []
    for path in (options.view, options.netlist, options.spef, options.sdc, options.script):
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
    if failures:
        report(options.corner, failures)
    os.makedirs(options.work, exist_ok=True)

    # TIMING OF BOTH
    write_wrapper(options.netlist, options.design, "view_wrapper", os.path.join(options.work, "wrapper.v"))
    tables = {}
    for side in ("block", "model"):
        table = os.path.join(options.work, "%s.txt" % side)
        if os.path.exists(table):
            os.remove(table)
        problem = run_side(side, options, table, os.path.join(options.work, "%s.log" % side))
        if problem:
            failures.append("%s timing: %s" % (side, problem))
        else:
            tables[side] = read_table(table)
    if failures:
        report(options.corner, failures)
    block, model = tables["block"], tables["model"]

    # COMPARISON
    mismatches = []
    worst = {(name, side): (0.0, None) for name in FIGURES for side in (1, -1)}
    compared = 0
    skipped = {}
    for port in sorted(set(block) | set(model)):
        if port not in block or port not in model:
            mismatches.append("%s is a port of the %s only" % (port, "block" if port in block else "model"))
            continue
        own, view = block[port], model[port]
        if own["kind"] in REASONS:
            skipped.setdefault(own["kind"], []).append(port)
            if own["kind"] in ("unread", "constant") and any(view[name] is not None for name in FIGURES):
                mismatches.append("%s has no timing in the block, but the model times it" % port)
            continue
        for name in FIGURES:
            if own[name] is None and view[name] is None:
                continue
            if own[name] is None or view[name] is None:
                mismatches.append("%s: %s is %s in the block, %s in the model" % (
                    port, NAMES[name], "none" if own[name] is None else "%.2f ps" % own[name],
                    "none" if view[name] is None else "%.2f ps" % view[name]))
                continue
            compared += 1
            optimism = OPTIMISM[name] * (view[name] - own[name])
            side = 1 if optimism > 0 else -1
            if abs(optimism) > abs(worst[(name, side)][0]):
                worst[(name, side)] = (optimism, port)
            if optimism > OPTIMISTIC_PS or optimism < -PESSIMISTIC_PS:
                mismatches.append("%s: %s %.2f ps in the model, %.2f ps in the block, %.2f ps %s" % (
                    port, NAMES[name], view[name], own[name], abs(optimism),
                    "optimistic" if optimism > 0 else "pessimistic"))

    print("corner %s: %d figures of %d ports compared, the model may be %.1f ps optimistic and %.1f ps pessimistic"
          % (options.corner, compared, len(block), OPTIMISTIC_PS, PESSIMISTIC_PS))
    for name in FIGURES:
        print("  %-32s %s, %s" % (NAMES[name], *("%.2f ps %s%s" % (
            abs(worst[(name, side)][0]), "optimistic" if side > 0 else "pessimistic",
            " at %s" % worst[(name, side)][1] if worst[(name, side)][1] else "") for side in (1, -1))))
    for kind, ports in sorted(skipped.items()):
        listed = ", ".join(ports[:4]) + (", ..." if len(ports) > 4 else "")
        print("  not compared: %d %s (%s)" % (len(ports), REASONS[kind], listed))
    later = [model[port]["setup"] - block[port]["setup"] for port in skipped.get("unclocked", [])
             if model[port]["setup"] is not None and block[port]["setup"] is not None]
    if later:
        print("    there the model allows an arrival %.0f to %.0f ps later than the block's own constraint"
              % (min(later), max(later)))
    for line in mismatches[:20]:
        print("  " + line)
    if mismatches:
        failures.append("%d figures of the %s view differ from the block's timing" % (len(mismatches), options.corner))
    if compared == 0:
        failures.append("no figure was compared")
    report(options.corner, failures)


def report(corner, failures):
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("hand-off Liberty %s: FAIL" % corner)
        sys.exit(1)
    print("hand-off Liberty %s: PASS" % corner)


if __name__ == "__main__":
    main()
