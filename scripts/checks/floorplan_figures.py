#!/usr/bin/env python3
import argparse
import re
import sys


class LayoutError(Exception):
    pass


def read_lefs(paths):
    """Master name to (class, width_um, height_um), and site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
            else:
                kind_match = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
                masters[name] = (kind_match.group(1) if kind_match else "", float(size.group(1)), float(size.group(2)))
    return masters, sites


def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no COMPONENTS")
    components = re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S)
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {section.group(1)} components declared, {len(components)} read")
    placed = []
    for name, master, rest in components:
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        placed.append((name, master, place))
    return int(units.group(1)), rows, placed


def utilization(def_path, lefs):
    masters, sites = read_lefs(lefs)
    dbu, rows, components = read_def(def_path)
    if not rows:
        raise LayoutError(f"{def_path}: no rows")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise LayoutError(f"no LEF site {site}")
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        count_x, count_y = int(count_x), int(count_y)
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + (count_x - 1) * int(step_x) / dbu + width)
        y1 = max(y1, y + (count_y - 1) * int(step_y) / dbu + height)
    area = 0.0
    counted = 0
    for name, master, place in components:
        if master not in masters:
            raise LayoutError(f"no LEF for {master}")
        kind, width, height = masters[master]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE ANTENNACELL"):
            continue
        if place is None:
            raise LayoutError(f"{name} is not placed")
        area += width * height
        counted += 1
    core = (x1 - x0) * (y1 - y0)
    return 100.0 * area / core, counted, area, x1 - x0, y1 - y0


def channels(def_path, lefs, master_name):
    masters, _ = read_lefs(lefs)
    dbu, _, components = read_def(def_path)
    if master_name not in masters:
        raise LayoutError(f"no LEF for {master_name}")
    _, width, height = masters[master_name]
    boxes = []
    for name, master, place in components:
        if master != master_name:
            continue
        if place is None:
            raise LayoutError(f"{name} is not placed")
        x, y, orient = int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)
        size_x, size_y = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x, y, x + size_x, y + size_y, name))
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lefs", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-lefs", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, nargs=2, default=(43.0, 50.0))
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--partitions", type=int, default=4)
    args = parser.parse_args()

    failures = []
    try:
        percent, counted, area, core_x, core_y = utilization(args.partition_def, args.partition_lefs)
        boxes = channels(args.top_def, args.top_lefs, "tl1_bank_group")
    except (OSError, LayoutError) as error:
        print(error)
        print("utilization and channels FAIL: layout not read")
        return 1

    print(f"partition: {counted} instances, {area:.0f} um2 over a core of {core_x:.2f} x {core_y:.2f} um, "
          f"utilization {percent:.1f}%")
    low, high = args.utilization
    if not low <= percent <= high:
        failures.append(f"utilization {percent:.1f}% outside {low:g}% to {high:g}%")

    if len(boxes) != args.partitions:
        failures.append(f"{len(boxes)} partitions in the top, not {args.partitions}")
    widest = 0.0
    for west, east in zip(boxes, boxes[1:]):
        width = east[0] - west[2]
        facing = min(west[3], east[3]) - max(west[1], east[1])
        print(f"channel {west[4]} to {east[4]}: {width:.2f} um wide, facing over {facing:.2f} um")
        if facing <= 0:
            failures.append(f"{west[4]} and {east[4]} do not stand side by side")
        if width <= 0 or width > args.max_channel:
            failures.append(f"channel {west[4]} to {east[4]} is {width:.2f} um wide")
        widest = max(widest, width)

    for failure in failures:
        print(failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"utilization and channels {verdict}: partition {percent:.1f}% ({low:g}% to {high:g}%), "
          f"widest channel {widest:.2f} um (at most {args.max_channel:g} um); {args.partition_def}, {args.top_def}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
