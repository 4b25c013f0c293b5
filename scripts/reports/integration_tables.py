#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from rst import generated, table  # noqa: E402

INTERFACES = ("req_", "ret_", "miss_", "fill_", "axi_", "scan_")
CORNERS = ("slow", "typical", "fast")
EDGE_AXIS = {"west": "y", "notch_west": "y", "east": "y", "south": "x", "north": "x", "notch_south": "x"}


class InputError(Exception):
    pass


def read_lef(path):
    """Size, outline polygon and the supply straps of each net by layer, from an abstract LEF."""
    with open(path) as lef:
        text = lef.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        raise InputError(f"{path}: no SIZE")
    polygon = re.search(r"POLYGON ([\d. ]+) ;", text)
    straps = defaultdict(list)
    for net in ("VDD", "VSS"):
        body = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", text, re.M | re.S)
        if not body:
            continue
        layer = None
        for line in body.group(1).splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
            if match:
                straps[net, layer].append(tuple(float(value) for value in match.groups()))
    points = []
    if polygon:
        values = [float(value) for value in polygon.group(1).split()]
        points = list(zip(values[0::2], values[1::2]))
    return (float(size.group(1)), float(size.group(2))), points, straps


def clock_tree(path, pin):
    """Rise values of the min and max clock tree path of a clock pin at the first slew index."""
    with open(path) as lib:
        text = lib.read()
    start = re.search(rf'pin\("?{re.escape(pin)}"?\)\s*\{{', text)
    if not start:
        raise InputError(f"{path}: no pin {pin}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    body = text[start.end():index]
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"([\d.]+)", body)
        if not match:
            raise InputError(f"{path}: no {kind}_clock_tree_path on {pin}")
        found[kind] = float(match.group(1))
    return found


def interface(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix + "*"
    return port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the bump sites")
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        (width, height), outline, straps = read_lef(os.path.join(args.handoff, "tl1_top.lef"))
        (partition_width, partition_height), _, _ = read_lef(os.path.join(args.handoff, "tl1_bank_group.lef"))
        with open(os.path.join(args.handoff, "tl1_top.pins.tsv"), newline="") as source:
            pins = list(csv.DictReader(source, delimiter="\t"))
        trees = {corner: {clock: clock_tree(os.path.join(args.handoff, f"tl1_top_{corner}.lib"), clock)
                          for clock in ("clk", "ctrl_clk")} for corner in CORNERS}
        with open(args.limits, "rb") as source:
            limits = tomllib.load(source)
        with open(args.config, "rb") as source:
            config = tomllib.load(source)
        with open(args.scan_log) as source:
            chains = {int(number): int(flops) for number, flops in
                      re.findall(r"^chain (\d+): (\d+) flops", source.read(), re.M)}
    except (OSError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"integration tables: {error}")
        return 1
    if not pins or len(outline) < 4 or not chains:
        print("integration tables: pins, outline or chains missing")
        return 1

    text = generated("scripts/reports/integration_tables.py", args.run, args.commit)

    # outline
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    inner = [(x, y) for x, y in outline if 0 < x < width and 0 < y < height]
    area = 0.0
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        area += xa * yb - xb * ya
    rows = [("outline", f"{width:g} x {height:g} um"),
            ("area", f"{abs(area) / 2:,.0f} um2")]
    if len(inner) == 1:
        notch_x, notch_y = inner[0]
        rows.append(("notch, northeast", f"{width - notch_x:g} x {height - notch_y:g} um, from "
                     f"({notch_x:g}, {notch_y:g})"))
    rows.append(("partition", f"{partition_width:g} x {partition_height:g} um, four copies"))
    text += ".. outline table\n\n" + table(("item", "value"), rows) + "\n"

    # pins by edge
    groups = defaultdict(list)
    for pin in pins:
        along = float(pin["y_um"] if EDGE_AXIS.get(pin["edge"]) == "y" else pin["x_um"])
        groups[pin["edge"], interface(pin["pin"]), pin["layer"]].append(along)
    rows = []
    for (edge, name, layer), positions in sorted(groups.items()):
        positions.sort()
        gaps = [b - a for a, b in zip(positions, positions[1:])]
        pitch = f"{min(gaps):.3f}" if gaps else "-"
        rows.append((edge, name, layer, len(positions), f"{positions[0]:.2f} to {positions[-1]:.2f}", pitch))
    text += ".. pins table\n\n" + table(("edge", "ports", "layer", "pins", "span along the edge, um",
                                      "least pitch, um"), rows) + "\n"

    # clock pins and insertion delay
    rows = []
    for clock in ("clk", "ctrl_clk"):
        pin = next(pin for pin in pins if pin["pin"] == clock)
        for corner in CORNERS:
            tree = trees[corner][clock]
            rows.append((clock if corner == "slow" else "",
                         f"{pin['edge']} ({float(pin['x_um']):.2f}, {float(pin['y_um']):.2f}) {pin['layer']}"
                         if corner == "slow" else "", corner, f"{tree['min']:.0f}", f"{tree['max']:.0f}",
                         f"{tree['max'] - tree['min']:.0f}"))
    text += ".. clock pins table\n\n" + table(("clock", "pin", "corner", "insertion min, ps", "insertion max, ps",
                                                  "spread, ps"), rows) + "\n"

    # port budgets
    rows = []
    for entry in limits.get("timing", {}).get("port", []):
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        budget = lambda key: (f"{entry[key][1] * 1000:g}" if key in entry else "-")
        rows.append((", ".join(entry["name"]), ", ".join(entry.get("modes", ["all"])), budget("input_ns"),
                     budget("output_ns")))
    clocks = [(", ".join(entry["name"]), ", ".join(entry.get("modes", ["all"])), f"{entry['period_ns']:g}",
               f"{entry['uncertainty_ns'][1] * 1000:g}", f"{entry['uncertainty_ns'][0] * 1000:g}")
              for entry in limits.get("timing", {}).get("clock", [])]
    text += ".. budgets table\n\n"
    text += table(("clock", "mode", "period, ns", "setup uncertainty, ps", "hold uncertainty, ps"), clocks) + "\n"
    text += table(("ports", "mode", "input delay, ps", "output delay, ps"), rows) + "\n"
    drive = [entry for entry in limits.get("timing", {}).get("port", []) if "driver" in entry]
    if drive:
        text += (f"Every port is driven by {drive[0]['driver']} and loaded with {drive[0]['load_ff']:g} fF in "
                 f"the block's own timing.\n\n")

    # scan chains
    rows = []
    for owner, numbers in (("partitions", range(0, 24)), ("top, core domain", range(24, 39)),
                           ("top, control domain", range(39, 40))):
        lengths = [chains[number] for number in numbers if number in chains]
        if not lengths:
            continue
        rows.append((owner, f"{numbers[0]} to {numbers[-1]}" if len(numbers) > 1 else str(numbers[0]),
                     len(lengths), f"{min(lengths)} to {max(lengths)}" if min(lengths) != max(lengths)
                     else str(lengths[0])))
    text += ".. scan table\n\n" + table(("owner", "bits", "chains", "flops per chain"), rows)
    text += f"\nThe longest chain holds {max(chains.values())} flops.\n\n"

    # supply
    rows = []
    for (net, layer), rects in sorted(straps.items()):
        horizontal = [rect for rect in rects if rect[2] - rect[0] > rect[3] - rect[1]]
        vertical = [rect for rect in rects if rect not in horizontal]
        for direction, group, axis in (("horizontal", horizontal, 1), ("vertical", vertical, 0)):
            if not group:
                continue
            centres = sorted({round((rect[axis] + rect[axis + 2]) / 2, 3) for rect in group})
            widths = sorted({round(rect[axis + 2] - rect[axis], 3) for rect in group})
            gaps = [b - a for a, b in zip(centres, centres[1:])]
            rows.append((net, layer, direction, len(centres), "/".join(f"{value:g}" for value in widths),
                         f"{statistics.median(gaps):g}" if gaps else "-"))
    text += ".. supply table\n\n" + table(("net", "layer", "straps", "count", "width, um", "pitch, um"), rows) + "\n"

    bumps = {}
    for net, points in config.get("power", {}).get("sources", {}).items():
        # five feed points along a strap stand for one bump
        sites = defaultdict(list)
        for layer, x, y in points:
            sites[x, int(y // 50)].append(y)
        bumps[net] = [(x, sum(values) / len(values)) for (x, _), values in sites.items()]
    if bumps:
        rows = []
        for net, sites in sorted(bumps.items()):
            columns = sorted({x for x, _ in sites})
            rows.append((net, len(sites), f"{min(b - a for a, b in zip(columns, columns[1:])):g}"
                         if len(columns) > 1 else "-"))
        text += table(("net", "bump sites on M9", "column pitch, um"), rows)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"integration tables: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
