#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy

from netlist import NetlistError, is_clock_gate, is_flop
from vcd import Vcd, VcdError, bench_verdict, figures

REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
CLOCKS = {"clk", "ctrl_clk"}


def read_layout(path):
    """Instances (name, master) and input ports of a DEF, with DEF escapes removed."""
    with open(path) as layout:
        text = layout.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section or not pins:
        raise NetlistError(f"{path}: no COMPONENTS or PINS")
    instances = [(name.replace("\\", ""), master)
                 for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)]
    if len(instances) != int(section.group(1)):
        raise NetlistError(f"{path}: {section.group(1)} components declared, {len(instances)} read")
    inputs = [name.replace("\\", "") for name, direction in
              re.findall(r"^\s*- (\S+) .*?\+ DIRECTION (\w+)", pins.group(2), re.M | re.S)
              if direction == "INPUT"]
    return instances, inputs


class Level:
    def __init__(self, scope, layout, output):
        self.scope = scope
        self.output = output
        self.instances, self.inputs = read_layout(layout)
        self.targets = []
        self.flops = 0
        self.unmapped = []

    def resolve(self, vcd):
        """Pairs each flop output, clock gate enable and input port with a VCD bit."""
        for name, master in self.instances:
            if is_flop(master):
                self.flops += 1
                register = REGISTER_SUFFIX.sub("", name)
                found = lookup(vcd, f"{self.scope}.{register}")
                if found is None:
                    self.unmapped.append(name)
                    continue
                # every flop of the kit drives QN alone
                self.targets.append((f"{name}/QN", found[0], found[1], True))
            elif is_clock_gate(master):
                found = lookup(vcd, f"{self.scope}.{name}.ENA")
                if found is None:
                    self.unmapped.append(name)
                    continue
                self.targets.append((f"{name}/ENA", found[0], found[1], False))
        for port in self.inputs:
            if port in CLOCKS:
                continue
            found = lookup(vcd, f"{self.scope}.{port}")
            if found is None:
                raise VcdError(f"no signal for input {self.scope}.{port}")
            self.targets.append((port, found[0], found[1], False))


def lookup(vcd, path):
    if path in vcd.ids:
        return vcd.ids[path], 0
    match = BIT.match(path)
    if match and match.group(1) in vcd.ids:
        code = vcd.ids[match.group(1)]
        index = int(match.group(2))
        if index < vcd.widths[code]:
            return code, index
    return None


def as_bits(value, width):
    if len(value) < width:
        fill = value[0] if value[0] in "xz" else "0"
        value = fill * (width - len(value)) + value
    # unknown bits count as low
    return (numpy.frombuffer(value.encode(), dtype=numpy.uint8) == 49)[::-1]


def measure(vcd, codes, start_ps, end_ps):
    width = {code: vcd.widths[code] for code in codes}
    current = {code: numpy.zeros(width[code], dtype=bool) for code in codes}
    toggles = {code: numpy.zeros(width[code], dtype=numpy.int64) for code in codes}
    high = {code: numpy.zeros(width[code], dtype=numpy.float64) for code in codes}
    since = {code: start_ps for code in codes}
    for time, code, value in vcd.changes(codes):
        if code is None or time > end_ps:
            break
        bits = as_bits(value, width[code])
        if time >= start_ps:
            high[code] += current[code] * (time - since[code])
            toggles[code] += current[code] != bits
            since[code] = time
        current[code] = bits
    for code in codes:
        high[code] += current[code] * (end_ps - since[code])
    return toggles, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("SCOPE", "DEF", "TCL"))
    args = parser.parse_args()

    try:
        if bench_verdict(args.log) != "PASS":
            raise VcdError(f"{args.log}: the bench did not pass")
        found = figures(args.log)
        start_ps = found["window_start_ns"] * 1000
        end_ps = found["window_end_ns"] * 1000
        vcd = Vcd(args.vcd)
        levels = [Level(scope, layout, output) for scope, layout, output in args.level]
        for level in levels:
            level.resolve(vcd)
        codes = sorted({target[1] for level in levels for target in level.targets})
        toggles, high = measure(vcd, codes, start_ps, end_ps)
    except (OSError, KeyError, NetlistError, VcdError) as error:
        print(f"power activity: {error}")
        return 1

    cycles = (end_ps - start_ps) / args.period_ps
    for level in levels:
        groups = defaultdict(list)
        for pin, code, index, inverted in level.targets:
            activity = toggles[code][index] / cycles
            duty = high[code][index] / (end_ps - start_ps)
            if inverted:
                duty = 1.0 - duty
            groups[f"{activity:.4g} {duty:.4g}"].append(pin)
        with open(level.output, "w") as tcl:
            for key, pins in groups.items():
                activity, duty = key.split()
                ports = [pin for pin in pins if "/" not in pin]
                cell_pins = [pin for pin in pins if "/" in pin]
                for chunk in range(0, len(cell_pins), 500):
                    names = " ".join("{" + re.sub(r"([\[\]])", r"\\\1", pin) + "}" for pin in cell_pins[chunk:chunk + 500])
                    tcl.write(f"set_power_activity -pins [get_pins [list {names}]] -activity {activity} -duty {duty}\n")
                if ports:
                    names = " ".join("{" + re.sub(r"([\[\]])", r"\\\1", pin) + "}" for pin in ports)
                    tcl.write(f"set_power_activity -input_ports [get_ports [list {names}]] -activity {activity} -duty {duty}\n")
        print(f"{level.scope}: {len(level.targets)} pins annotated, {level.flops - sum(1 for name in level.unmapped if 'icg' not in name)} "
              f"of {level.flops} flops, {len(level.unmapped)} unmapped "
              f"over {cycles:.0f} cycles from {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns")
        if level.unmapped:
            print(f"{level.scope}: unmapped, first {level.unmapped[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
