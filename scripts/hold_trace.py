"""Counts the hold buffers of a routed netlist by what they delay.

Each chain of hold buffers (instances named holdN) is followed back to the
pin or cell that drives it and forward to the pins that it feeds, and the
chain's buffers are counted under the kind of its start and its end: a scan
link ends on an SI pin, a data path on a D pin, a hardened block's input on
its pin. Flops are grouped by their module instance.

usage: scripts/hold_trace.py NETLIST.v [--top N]
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
BLOCK_OUTPUTS = {"lanes", "scan_out"}


def bits(pin, net):
    if not net.startswith("{"):
        return [(pin, net)]
    nets = [item.strip() for item in net[1:-1].split(",")]
    return [(f"{pin}[{len(nets) - 1 - index}]", item) for index, item in enumerate(nets)]


def module_of(name):
    name = name.lstrip("\\")
    parts = re.split(r"[./]", name)
    head = [part for part in parts[:-1] if not part.startswith("_")]
    return head[0] if head else "top level"


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def bus(name):
    return re.sub(r"\[\d+\]", "", name.strip().lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]

    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        inputs.update(name.strip().lstrip("\\") for name in declaration.split(","))

    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    for cell, inst, pins in CELL.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        inst = inst.lstrip("\\")
        cells[inst] = cell
        for bus_pin, bus_net in PIN.findall(pins):
            for pin, net in bits(bus_pin, bus_net):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                if cell == "tl1_bank_group":
                    output = bus_pin in BLOCK_OUTPUTS
                else:
                    output = pin in CELL_OUTPUTS
                if output:
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

    hold = {inst for inst in cells if re.match(r"hold\d+$", inst)}
    if not hold:
        raise SystemExit(f"hold trace: no hold buffer in {args.netlist}")
    buffer_input = {}
    buffer_output = {}
    for net, pins in loads.items():
        for inst, pin in pins:
            if pin == "A" and is_buffer(cells[inst]):
                buffer_input[inst] = net
    for net, (inst, pin) in drivers.items():
        if pin == "Y" and is_buffer(cells[inst]):
            buffer_output[inst] = net
    input_of = {}
    output_of = {}
    for net, (inst, pin) in drivers.items():
        if inst in hold:
            output_of[inst] = net
    for net, pins in loads.items():
        for inst, pin in pins:
            if inst in hold:
                input_of[inst] = net

    def start_of(net):
        while True:
            if bus(net) in inputs:
                return f"port {bus(net)}"
            driver = drivers.get(net)
            if driver is None:
                return "undriven"
            inst, pin = driver
            if inst not in hold and is_buffer(cells[inst]):
                net = buffer_input[inst]
                continue
            if inst not in hold:
                if cells[inst] == "tl1_bank_group":
                    return f"{inst} {bus(pin)}"
                if cells[inst].startswith("SDF"):
                    return f"flop in {module_of(inst)}"
                return f"logic in {module_of(inst)}"
            net = input_of[inst]

    def ends_of(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst in hold:
                if inst not in seen:
                    seen.add(inst)
                    found.extend(ends_of(output_of.get(inst, ""), seen))
            elif is_buffer(cells[inst]):
                found.extend(ends_of(buffer_output.get(inst, ""), seen))
            elif cells[inst] == "tl1_bank_group":
                found.append(f"{inst} {bus(pin)}")
            elif cells[inst].startswith("SDF"):
                kind = "scan link" if pin == "SI" else "data"
                found.append(f"{kind} into {module_of(inst)}")
            else:
                found.append(f"logic in {module_of(inst)}")
        if not loads.get(net) and net:
            found.append(f"port {bus(net)}")
        return found

    # the first hold buffer of a chain, back through hold and plain buffers
    def root_of(inst):
        net = input_of.get(inst, "")
        while net in drivers:
            driver = drivers[net][0]
            if driver in hold:
                inst = driver
                net = input_of.get(inst, "")
            elif is_buffer(cells[driver]):
                net = buffer_input.get(driver, "")
            else:
                break
        return inst

    chains = collections.defaultdict(list)
    for inst in hold:
        chains[root_of(inst)].append(inst)
    counts = collections.Counter()
    for root, members in chains.items():
        ends = ends_of(output_of.get(root, ""), {root})
        end = collections.Counter(ends).most_common(1)[0][0] if ends else "nothing"
        counts[(start_of(input_of.get(root, "")), end)] += len(members)

    total = sum(counts.values())
    print(f"{total} hold buffers in {args.netlist}")
    by_end = collections.Counter()
    for (start, end), count in counts.items():
        by_end[end.split(" into ")[0] if " into " in end else end.split(" ")[0]] += count
    for (start, end), count in counts.most_common(args.top):
        print(f"{count:7d}  {start} -> {end}")
    rest = total - sum(count for _, count in counts.most_common(args.top))
    if rest:
        print(f"{rest:7d}  other")


if __name__ == "__main__":
    sys.exit(main())
