import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

PIN_LINE = re.compile(r"\s([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
MODES = ("func", "shift")
CLOCKS = ("core_clk", "pcie_clk")
PATH_COUNT = 5
AGREEMENT_PS = 1.0


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable("%s is missing" % path)
    with open(path) as source:
        return source.read()


def value_before(block, label, path):
    found = re.search(r"(-?\d+\.\d+)\s+" + re.escape(label), block)
    if not found:
        raise Unreadable("%s: a path has no '%s'" % (path, label))
    return float(found.group(1))


def read_paths(path):
    """The paths of a timing report in full_clock_expanded format, in the report's order."""
    text = read_text(path)
    paths = []
    for block in re.split(r"(?m)^Startpoint: ", text)[1:]:
        startpoint = block.split()[0]
        endpoint = re.search(r"(?m)^Endpoint: (\S+)", block)
        group = re.search(r"(?m)^Path Group: (.+?)\s*$", block)
        kind = re.search(r"(?m)^Path Type: (max|min)\s*$", block)
        if not (endpoint and group and kind):
            raise Unreadable("%s: the path from %s has no endpoint, group or type" % (path, startpoint))
        arrival = value_before(block, "data arrival time", path)
        required = value_before(block, "data required time", path)
        slack = value_before(block, "slack (", path)

        # LOGIC LEVELS
        # The data path begins at the launching pin of the startpoint, after the clock tree. Every
        # later line but the last is the output of one cell on the way to the endpoint.
        arrival_section = block[:block.index("data arrival time")]
        pins = [found.group(2) for found in map(PIN_LINE.search, arrival_section.splitlines()) if found]
        launch = [number for number, pin in enumerate(pins)
                  if pin == startpoint or pin.startswith(startpoint + "/")]
        if not launch or len(pins) < 2:
            raise Unreadable("%s: the data path from %s cannot be found" % (path, startpoint))
        data_pins = pins[launch[0]:-1]
        levels = len([pin for pin in data_pins if pin != startpoint and not pin.startswith(startpoint + "/")])

        # The header names a register or macro endpoint by its instance, the last line by its pin.
        if not pins[-1].startswith(endpoint.group(1)):
            raise Unreadable("%s: the path to %s ends at %s" % (path, endpoint.group(1), pins[-1]))
        paths.append({
            "startpoint": startpoint,
            "endpoint": pins[-1],
            "group": group.group(1),
            "kind": kind.group(1),
            "levels": levels,
            "arrival": arrival,
            "required": required,
            "slack": slack,
        })
    if not paths:
        raise Unreadable("%s holds no path" % path)
    return paths


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def ps(value_ns):
    return "%.1f" % (value_ns * 1000.0)


def literal(name):
    return "``%s``" % name


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


# INPUTS
def git(root, *arguments):
    return subprocess.run(["git", "-C", root] + list(arguments), capture_output=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def input_line(root, report_path, report, extra):
    """Names the report and the commit whose files are the ones that the report lists."""
    try:
        head = git(root, "rev-parse", "HEAD").decode().strip()
        committed = set(git(root, "ls-tree", "-r", "--name-only", "HEAD").decode().split("\n"))
        listed = [name for name in report.get("inputs", {}) if name in committed]
        differing = [name for name in listed
                     if hashlib.sha256(git(root, "show", "HEAD:" + name)).hexdigest() != report["inputs"][name]]
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable("cannot read the commit of %s: %s" % (root, error))
    if listed and not differing:
        commit = "commit ``%s`` (the %d committed files that the report lists match it)" % (head[:12], len(listed))
    else:
        commit = ("an unknown commit (%d of the %d committed files that the report lists differ from ``%s``)"
                  % (len(differing), len(listed), head[:12]))
    return "Written by ``make closing-figures`` from the sign-off report ``%s`` (verdict %s) of %s%s." % (
        report_path, report.get("verdict", "unknown"), commit, extra)


def signoff_libraries(script_path, sdc):
    """The Liberty files that sign-off's timing script of one mode and corner reads."""
    script = read_text(script_path)
    libraries = re.search(r"(?m)^set ::so::libs \[list (.*)\]\s*$", script)
    constraints = re.search(r"(?m)^set ::so::sdc \[list (.*)\]\s*$", script)
    if not libraries or not constraints:
        raise Unreadable("%s names no libraries or constraints" % script_path)
    files = re.findall(r'"([^"]+)"', libraries.group(1))
    named = re.findall(r'"([^"]+)"', constraints.group(1))
    if not files:
        raise Unreadable("%s names no libraries" % script_path)
    if [os.path.basename(name) for name in named] != [os.path.basename(sdc)]:
        raise Unreadable("%s reads %s, not %s" % (script_path, " ".join(named), sdc))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise Unreadable("%s is missing, which sign-off read" % missing[0])
    return files


def check_inputs(options):
    """The own timer runs must read the DEF, constraints and libraries that sign-off read."""
    report = json.loads(read_text(options.report))
    inputs = report.get("inputs", {})
    failures = []
    # A metal-only change also lists the DEF of its start, which [frozen] reads, so the DEF must be
    # the configuration's final one.
    defs = [name for name in inputs if name.endswith(".def")]
    final = os.path.normpath(options.def_file)
    with open(options.config, "rb") as config:
        named = os.path.normpath(tomllib.load(config).get("files", {}).get("def", ""))
    if not defs:
        failures.append("the sign-off report lists no DEF input")
    elif final != named:
        failures.append("%s is not the final DEF of %s (%s)" % (options.def_file, options.config, named))
    elif final not in [os.path.normpath(name) for name in defs]:
        failures.append("sign-off read %s, not %s" % (" and ".join(defs), options.def_file))
    elif not os.path.isfile(options.def_file):
        failures.append("%s is missing" % options.def_file)
    elif sha256(options.def_file) != inputs[[name for name in defs if os.path.normpath(name) == final][0]]:
        failures.append("%s is not the DEF that sign-off read" % options.def_file)
    for sdc in options.sdc:
        if sdc not in inputs:
            failures.append("the sign-off report does not list %s" % sdc)
        elif not os.path.isfile(sdc) or sha256(sdc) != inputs[sdc]:
            failures.append("%s differs from the constraints that sign-off read" % sdc)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)

    # Sign-off reads its own copies of some kit libraries, so each run takes the list that
    # sign-off's timing script of the same mode and corner names.
    os.makedirs(options.out, exist_ok=True)
    for sdc in options.sdc:
        mode = os.path.splitext(os.path.basename(sdc))[0]
        if options.suffix and mode.endswith(options.suffix):
            mode = mode[:-len(options.suffix)]
        for corner in options.corners:
            files = signoff_libraries(os.path.join(options.signoff, "timing", mode, corner, "sta.tcl"), sdc)
            with open(os.path.join(options.out, "%s_%s.libs" % (mode, corner)), "w") as out:
                out.write("\n".join(files) + "\n")
            print("closing inputs: %s %s reads %d Liberty files" % (mode, corner, len(files)))
    print("closing inputs: the DEF and %d constraint files are the ones that sign-off read" % len(options.sdc))


# WORST PATHS
def worst_by_group(paths, group):
    chosen = sorted((path for path in paths if path["group"] == group), key=lambda path: path["slack"])
    return chosen[:PATH_COUNT]


def port_paths(run_dir, check):
    paths = read_paths(os.path.join(run_dir, "inputs_%s.rpt" % check))
    paths += read_paths(os.path.join(run_dir, "outputs_%s.rpt" % check))
    unique = {(path["startpoint"], path["endpoint"]): path for path in paths}
    return sorted(unique.values(), key=lambda path: path["slack"])[:PATH_COUNT]


def slack_item(report, name):
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if item.get("name") == name:
            found = re.match(r"(-?\d+(\.\d+)?(e-?\d+)?) ns", item.get("text", ""))
            if found:
                return float(found.group(1))
    raise Unreadable("the sign-off report has no slack item %s" % name)


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable("the sign-off report has no figure %s" % name)
    return float(value)


def compare(label, own_ns, signoff_ns, lines, failures):
    difference = abs(own_ns - signoff_ns) * 1000.0
    verdict = "agrees" if difference <= AGREEMENT_PS else "DISAGREES"
    text = "%s: own run %s ps, sign-off %s ps (%s, %.2f ps apart)" % (
        label, ps(own_ns), ps(signoff_ns), verdict, difference)
    print(text)
    lines.append(text)
    if difference > AGREEMENT_PS:
        failures.append(text)


def paths_table(options):
    report = json.loads(read_text(options.report))
    rows = []
    agreement = []
    failures = []
    for mode in MODES:
        for corner, check, kind in ((options.setup_corner, "setup", "max"), (options.hold_corner, "hold", "min")):
            signoff_paths = read_paths(os.path.join(options.signoff, "timing", mode, corner, check + ".rpt"))
            run_dir = os.path.join(options.own, "%s_%s" % (mode, corner))
            own_paths = read_paths(os.path.join(run_dir, check + ".rpt"))
            if any(path["kind"] != kind for path in signoff_paths + own_paths):
                raise Unreadable("a %s report of %s %s holds paths of another type" % (check, mode, corner))

            # Each clock and every other group of sign-off's report. A group with fewer than five
            # paths in sign-off's report takes the own run's.
            groups = list(CLOCKS) + sorted({path["group"] for path in signoff_paths} - set(CLOCKS))
            for group in groups:
                chosen = worst_by_group(signoff_paths, group)
                own = worst_by_group(own_paths, group)
                source = "sign-off"
                if len(chosen) < PATH_COUNT:
                    chosen, source = own, "own run"
                if len(chosen) < PATH_COUNT:
                    raise Unreadable("%s %s %s: fewer than %d paths in group %s" % (mode, corner, check, PATH_COUNT, group))
                if source == "sign-off" and own:
                    compare("%s %s %s, worst of %s" % (mode, corner, check, group),
                            own[0]["slack"], chosen[0]["slack"], agreement, failures)
                rows += [(mode, "%s %s" % (check, corner), group, path, source) for path in chosen]

            ports = port_paths(run_dir, check)
            if not ports:
                raise Unreadable("%s %s: no %s path to or from a port" % (mode, corner, check))
            rows += [(mode, "%s %s" % (check, corner), "ports", path, "own run") for path in ports]

            # WORST SLACK AGAINST SIGN-OFF
            figures = read_figures(os.path.join(run_dir, "figures.txt"))
            for own_name, signoff_value in (
                    ("worst_%s_ns" % check, figure(report, "%s_slack_%s_%s_ns" % (check, mode, corner))),
                    ("worst_output_%s_ns" % check, slack_item(report, "output_%s/%s/%s" % (check, mode, corner)))):
                if own_name not in figures:
                    raise Unreadable("%s/figures.txt has no %s" % (run_dir, own_name))
                compare("%s %s %s" % (mode, corner, own_name.replace("_ns", "").replace("_", " ")),
                        figures[own_name], signoff_value, agreement, failures)

    header = ("Mode", "Check", "Group", "Startpoint", "Endpoint", "Levels", "Arrival (ps)", "Required (ps)",
              "Slack (ps)", "Source")
    body = [(mode, check, group, literal(path["startpoint"]), literal(path["endpoint"]), path["levels"],
             ps(path["arrival"]), ps(path["required"]), ps(path["slack"]), source)
            for mode, check, group, path, source in rows]
    extra = (", its timing reports in ``%s/timing``, and the timer's own runs on ``%s`` with sign-off's "
             "extracted parasitics" % (options.signoff, options.def_file))
    text = [input_line(options.root, options.report, report, extra), "",
            simple_table(header, body), "",
            "Rows marked sign-off are taken from sign-off's setup report at %s and hold report at %s, which "
            "hold the five worst paths of each path group. The group ``path delay`` holds the paths under "
            "``set_max_delay`` (clock crossings, resets and, in func mode, the scan ports). Rows marked own "
            "run come from the timer run of the closing figures on the same layout, parasitics, libraries "
            "and constraints. Levels count the cells on the data path from the launching register, macro or "
            "input port to the endpoint, without the clock tree." % (options.setup_corner, options.hold_corner),
            "",
            "The own runs against sign-off's worst slack (at most %.0f ps apart):" % AGREEMENT_PS, ""]
    text += ["* %s" % line for line in agreement]
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    with open(options.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print("closing paths: %d rows written to %s" % (len(body), options.out))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--report", required=True)
    inputs.add_argument("--def", dest="def_file", required=True)
    inputs.add_argument("--config", required=True, help="sign-off configuration that names the final DEF")
    inputs.add_argument("--sdc", nargs="+", required=True)
    inputs.add_argument("--suffix", default="", help="grade suffix of the constraint files, left off the mode names")
    inputs.add_argument("--signoff", required=True)
    inputs.add_argument("--corners", nargs="+", required=True)
    inputs.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--report", required=True)
    table.add_argument("--signoff", required=True)
    table.add_argument("--own", required=True)
    table.add_argument("--def", dest="def_file", required=True)
    table.add_argument("--root", default=".")
    table.add_argument("--setup-corner", default="SS")
    table.add_argument("--hold-corner", default="FF")
    table.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        if options.command == "inputs":
            check_inputs(options)
        else:
            paths_table(options)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
