#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from ir_map import MapError, read_placements  # noqa: E402
from rst import generated, table  # noqa: E402


def die_size(path):
    """Width and height in um of a rectangular DEF die."""
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
            if match:
                return int(match.group(1)) / units, int(match.group(2)) / units
    raise MapError(f"{path}: no rectangular DIEAREA")


def region(x, y, placements, width, height):
    for name, origin_x, origin_y, _ in placements:
        if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
            return name
    return "top area"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="output folder of the IR map check")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--pictures", required=True, help="folder for the committed pictures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="the share table alone, for the integration notes")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.ir, "ir.tsv"), newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
        placements = read_placements(args.top_def, "tl1_bank_group")
        size = die_size(args.partition_def)
    except (OSError, MapError) as error:
        print(f"ir report: {error}")
        return 1
    found = {(row["rail"], row["level"]): row for row in rows}
    rails = ("VDD", "VSS")
    if any((rail, level) not in found for rail in rails for level in ("top", "partition", "block")):
        print(f"ir report: {args.ir}/ir.tsv lacks a rail or level")
        return 1

    os.makedirs(args.pictures, exist_ok=True)
    for rail in rails:
        for suffix, name in (("", "top"), ("_partition", "partition"), ("_block", "block")):
            shutil.copyfile(os.path.join(args.ir, f"ir_{rail}{suffix}.png"),
                            os.path.join(args.pictures, f"{rail.lower()}_{name}.png"))

    text = generated("scripts/reports/ir_report.py", args.run, args.commit)
    levels = []
    for rail in rails:
        for level, label in (("top", "top own"), ("partition", "partition"), ("block", "levels added")):
            row = found[rail, level]
            x, y = float(row["x_um"]), float(row["y_um"])
            place = "partition, local" if level == "partition" else region(x, y, placements, *size)
            result = "met" if float(row["worst_pct"]) <= float(row["share_pct"]) else "missed"
            levels.append((rail if level == "top" else "", label, f"{float(row['worst_mv']):.1f}",
                           f"{float(row['worst_pct']):.2f}%", f"{float(row['share_pct']):g}%",
                           f"({x:.1f}, {y:.1f})", place, result))
    text += "Worst drop of each level\n------------------------\n\n"
    text += table(("rail", "level", "worst mV", "of supply", "share", "place in um", "in", "result"), levels) + "\n"

    shares = []
    for rail in rails:
        top = float(found[rail, "top"]["worst_pct"])
        partition = float(found[rail, "partition"]["worst_pct"])
        total = top + partition
        shares.append((rail, f"{top:.2f}%", f"{partition:.2f}%", f"{total:.2f}%", f"{args.limit_pct:g}%",
                       f"{100 * top / total:.0f}% and {100 * partition / total:.0f}%",
                       "met" if total <= args.limit_pct else "missed"))
    text += "Share of the levels\n-------------------\n\n"
    share_table = table(("rail", "top worst", "partition worst", "sum", "limit", "top and partition part", "result"),
                        shares)
    text += share_table

    with open(args.out, "w") as out:
        out.write(text)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(generated("scripts/reports/ir_report.py", args.run, args.commit) + share_table)
    print(f"ir report: {args.out} and pictures in {args.pictures} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
