#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
CUT_MASTERS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def read_netlist(path):
    text = open(path).read()
    start = text.find("module vblk_xlat")
    if start < 0:
        sys.exit(f"extract_cone: no module vblk_xlat in {path}")
    cells = {}
    driver = {}
    for statement in text[start:].split(";"):
        statement = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    return cells, driver


def read_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="glob of the registers whose D cones are taken")
    parser.add_argument("--module", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--ports", required=True, help="list of the cone's ports and the register pins behind them")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    pattern = re.compile(re.escape(args.registers).replace(r"\*", ".*"))
    roots = sorted(name for name in cells if pattern.fullmatch(name))
    if not roots:
        sys.exit(f"extract_cone: no register matches {args.registers}")

    # WALK BACK TO REGISTERS
    gates = []
    inputs = {}
    def visit(net):
        if net not in driver:
            sys.exit(f"extract_cone: net {net} has no driver in the cone")
        name, pin = driver[net]
        master, pins = cells[name]
        if CUT_MASTERS.match(master) or master.startswith("TIE"):
            inputs.setdefault(net, (name, pin))
            return
        if name in gates:
            return
        for other, source in pins.items():
            if other not in OUTPUT_PINS:
                visit(source)
        gates.append(name)
    outputs = {}
    for root in roots:
        outputs[root] = cells[root][1]["D"]
        visit(outputs[root])

    # MODULE
    # Ports are named after the register and pin, without the hierarchy and the synthesis suffix.
    def port(name, pin):
        short = re.sub(r"\$.*", "", name).split(".")[-1]
        return re.sub(r"\W+", "_", f"{short}_{pin}").replace("__", "_")
    port_of = {net: port(name, pin) for net, (name, pin) in inputs.items()}
    for root, net in outputs.items():
        if net in port_of:
            sys.exit(f"extract_cone: the D pin of {root} is a register output")
        port_of[net] = port(root, "D")
    if len(set(port_of.values())) != len(port_of):
        sys.exit("extract_cone: two ports of the cone have the same name")
    names = [port_of[net] for net in sorted(inputs)] + [port_of[outputs[root]] for root in roots]
    lines = [f"module {args.module} ({', '.join(names)});"]
    lines += [f"  input {port_of[net]};" for net in sorted(inputs)]
    lines += [f"  output {port_of[outputs[root]]};" for root in roots]
    inner = sorted({net for name in gates for net in cells[name][1].values()} - set(port_of))
    lines += [f"  wire w{index};" for index, _ in enumerate(inner)]
    wire_of = {net: f"w{index}" for index, net in enumerate(inner)}
    wire_of.update(port_of)

    # Each gate becomes its Liberty function, so that synthesis maps the cone afresh.
    functions = read_functions(args.liberty)
    for number, name in enumerate(gates):
        master, pins = cells[name]
        outputs_of_gate = functions.get(master)
        if not outputs_of_gate:
            sys.exit(f"extract_cone: no function for {master}")
        for pin, function in outputs_of_gate.items():
            if pin not in pins:
                continue
            expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: wire_of[pins[match.group(1)]], function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  assign {wire_of[pins[pin]]} = {expression};  // {master} of {name}")
    lines.append("endmodule")
    open(args.verilog, "w").write("\n".join(lines) + "\n")

    with open(args.ports, "w") as listing:
        for net in sorted(inputs):
            listing.write(f"input {port_of[net]} {inputs[net][0]} {inputs[net][1]}\n")
        for root in roots:
            listing.write(f"output {port_of[outputs[root]]} {root} D\n")
        for number, name in enumerate(gates):
            listing.write(f"gate g{number} {name} {cells[name][0]}\n")
    print(f"extract_cone: {len(gates)} gates, {len(inputs)} register outputs, {len(roots)} registers")


if __name__ == "__main__":
    main()
