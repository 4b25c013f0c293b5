#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_tech(path):
    """Width and pitch in um of each routing layer."""
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"^LAYER (\S+)", line)
            if match:
                name = match.group(1)
                layers[name] = {}
            match = re.match(r"^\s*(WIDTH|PITCH) ([\d.]+)", line)
            if name and match and match.group(1).lower() not in layers[name]:
                layers[name][match.group(1).lower()] = float(match.group(2))
    return layers


def read_pins(path):
    """Signal pin shapes of an abstract: {pin: [(layer, rect)]}."""
    pins = defaultdict(list)
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                pins[name].append((layer, tuple(float(value) for value in match.groups())))
    return pins


def read_obstructions(path):
    """Blockage rects of an abstract by layer."""
    found = defaultdict(list)
    with open(path) as lef:
        text = lef.read()
    body = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in (body.group(1).splitlines() if body else []):
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            found[layer].append(tuple(float(value) for value in match.groups()))
    return found


BIN_UM = 2.0


def cells(layer, rect):
    for column in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
        for row in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
            yield layer, column, row


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx1 <= x0 or cx0 >= x1 or cy1 <= y0 or cy0 >= y1:
        return [rect]
    pieces = []
    if cx0 > x0:
        pieces.append((x0, y0, cx0, y1))
    if cx1 < x1:
        pieces.append((cx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, cx0), min(x1, cx1)
    if cy0 > y0:
        pieces.append((middle_x0, y0, middle_x1, cy0))
    if cy1 < y1:
        pieces.append((middle_x0, cy1, middle_x1, y1))
    return pieces


def inside_outline(rect, outline):
    """Whether the rect's centre lies inside the polygon."""
    x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    crossings = 0
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            crossings += 1
    return crossings % 2 == 1


def wires(path, tech, ports, units_hint=1000.0):
    """(net, layer, rect in um) of every routed segment and via pad of the signal
    nets; ports gets the net of each port."""
    units = units_hint
    in_nets = False
    net = None
    with open(path) as layout:
        for line in layout:
            if not in_nets:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"^\s*- (\S+) \+ NET (\S+)", line)
                if match:
                    ports[match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW) (\S+) (.*)$", stripped)
            if not match or match.group(1) not in tech:
                continue
            layer = match.group(1)
            rest = match.group(2)
            points = POINT.findall(rest.split("RECT")[0])
            coordinates = []
            for x, y in points:
                previous = coordinates[-1] if coordinates else (None, None)
                coordinates.append((previous[0] if x == "*" else int(x) / units,
                                    previous[1] if y == "*" else int(y) / units))
            half = tech[layer].get("width", 0.02) / 2
            if len(coordinates) >= 2:
                (xa, ya), (xb, yb) = coordinates[0], coordinates[1]
                yield net, layer, (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
            elif len(coordinates) == 1:
                x, y = coordinates[0]
                via = re.search(r"\)\s+(\S+)", rest)
                # a via pad on its named layer and the one above, at the least width of each
                if via and via.group(1).upper().startswith("VIA"):
                    number = int(layer[1:]) if layer[1:].isdigit() else None
                    for pad in (layer, f"M{number + 1}" if number else None):
                        if pad in tech:
                            size = tech[pad].get("width", 0.02)
                            yield net, pad, (x - size, y - size, x + size, y + size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="the block's routed layout")
    args = parser.parse_args()

    tech = read_tech(args.tech)
    pins = read_pins(args.lef)
    with open(args.lef) as lef:
        polygon = re.search(r"POLYGON ([\d. ]+) ;", lef.read())
    if not pins or not polygon:
        print(f"channels FAIL: no pins or outline in {args.lef}")
        return 1
    values = [float(value) for value in polygon.group(1).split()]
    outline = list(zip(values[0::2], values[1::2]))
    # no blockage may cover a pin
    blockages = read_obstructions(args.lef)
    covered = []
    for name, shapes in pins.items():
        for layer, (x0, y0, x1, y1) in shapes:
            for bx0, by0, bx1, by1 in blockages.get(layer, []):
                if bx0 < x1 and x0 < bx1 and by0 < y1 and y0 < by1:
                    covered.append(f"{name} on {layer} under a blockage")
                    break

    # Every wire shape of the layout inside the outline must lie under a
    # blockage or on a pin of its own net, or the chip's router cannot see it.
    large = {layer: [rect for rect in rects if (rect[2] - rect[0]) * (rect[3] - rect[1]) > 100.0]
             for layer, rects in blockages.items()}
    bins = defaultdict(list)
    for layer, rects in blockages.items():
        for rect in rects:
            for key in cells(layer, rect):
                bins[key].append(rect)
    own = defaultdict(list)
    checked = 0
    hidden = list(covered)
    ports = {}
    shapes = list(wires(args.layout, tech, ports))
    nets = {net: pin for pin, net in ports.items()}
    for name, pin_shapes in pins.items():
        for layer, rect in pin_shapes:
            own[ports.get(name, name), layer].append(rect)
    for net, layer, rect in shapes:
        if not inside_outline(rect, outline):
            continue
        if any(contains(big, rect) for big in large.get(layer, [])):
            continue
        checked += 1
        candidates = {cover for key in cells(layer, rect) for cover in bins[key]}
        remainder = [rect]
        for cover in list(candidates) + own[net, layer]:
            remainder = [piece for part in remainder for piece in subtract(part, cover)]
            if not remainder:
                break
        if remainder:
            x0, y0, x1, y1 = remainder[0]
            hidden.append(f"{nets.get(net, net)} on {layer} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) "
                          f"is neither under a blockage nor on its own pin")

    for line in hidden[:10]:
        print(line)
    verdict = "FAIL" if hidden else "PASS"
    print(f"abstract {verdict}: {len(shapes)} wire shapes of the layout, {checked} of them near the edge, "
          f"{len(hidden) - len(covered)} neither under a blockage nor on their own pin, "
          f"{len(covered)} pins under a blockage")
    return 1 if hidden else 0


if __name__ == "__main__":
    sys.exit(main())
