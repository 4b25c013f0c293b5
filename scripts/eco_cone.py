#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a flat synthesized netlist, as Tcl data for the ECO stage."""
import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter


def output_pins(liberty_files):
    """Output pin names of every cell, read from Liberty."""
    outputs = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found[1]
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path, module):
    """Instances of one flat module: name -> (cell, {pin: net})."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"eco_cone: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_cone: the netlist has assign statements, which this reader does not follow")
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        ports.update(name.strip() for name in names.split(","))
    instances = {}
    name_pattern = r"(\\\S+|[A-Za-z_][\w$]*)"
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+" + name_pattern + r"\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = found[1], found[2], found[3]
        if cell in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net:
                pins[pin] = " ".join(net.split())
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="pattern of the registers whose cones are taken")
    parser.add_argument("--sequential", nargs="+", required=True, help="cell patterns at which a cone stops")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    instances, ports = read_netlist(args.netlist, args.module)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"eco_cone: cell {cell} of {name} is in no Liberty file given")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                if net in drivers:
                    sys.exit(f"eco_cone: net {net} has two drivers")
                drivers[net] = (name, pin)

    def stops(cell):
        return any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.sequential)

    targets = sorted(name for name in instances if fnmatch.fnmatchcase(name, args.registers))
    if not targets:
        sys.exit(f"eco_cone: no register matches {args.registers}")

    # walk back from the data pins to registers, macros and ports
    cone = set()
    boundary = {}
    pending = [instances[target][1]["D"] for target in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            base = re.sub(r"\s*\[\d+\]$", "", net)
            if net.startswith(("1'b", "1'h")) or base.lstrip("\\") not in ports:
                sys.exit(f"eco_cone: net {net} has no driver and is no input port")
            boundary[net] = ("port", net.lstrip("\\").replace(" [", "["))
            continue
        name, pin = drivers[net]
        cell, pins = instances[name]
        if stops(cell):
            boundary[net] = ("pin", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[cell]:
                pending.append(input_net)

    # new names: cells and inner nets numbered in the order of their old names
    net_names = {}
    for net in sorted(seen - set(boundary)):
        net_names[net] = f"{args.prefix}net_{len(net_names)}"
    cell_names = {name: f"{args.prefix}cell_{index}" for index, name in enumerate(sorted(cone))}

    def quote(word):
        return "{" + word + "}"

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cone.py from {args.netlist}\n")
        out.write("set eco_targets {\n")
        for target in targets:
            out.write(f"  {{{quote(target)} {quote(net_names[instances[target][1]['D']])}}}\n")
        out.write("}\nset eco_boundary {\n")
        for net, (kind, *where) in sorted(boundary.items()):
            if net in net_names:
                continue
            key = f"{args.prefix}in_{len(net_names)}"
            net_names[net] = key
            out.write(f"  {{{quote(key)} {kind} {' '.join(quote(word) for word in where)}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cone):
            cell, pins = instances[name]
            connections = " ".join(f"{{{pin} {quote(net_names[net])}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{quote(cell_names[name])} {cell} {{{connections}}} {quote(name)}}}\n")
        out.write("}\n")

    usage = Counter(instances[name][0] for name in cone)
    print(f"eco cone: {len(targets)} registers, {len(cone)} cells, {len(boundary)} inputs, "
          f"{len(seen) - len(boundary)} inner nets")
    for cell, count in sorted(usage.items()):
        print(f"eco cone cell: {cell} {count}")


if __name__ == "__main__":
    main()
