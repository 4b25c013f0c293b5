#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy


class MapError(Exception):
    pass


def column(header, patterns, path):
    for pattern in patterns:
        for index, name in enumerate(header):
            if re.fullmatch(pattern, name.strip().lower()):
                return index
    raise MapError(f"{path}: no column like {patterns[0]} in {','.join(header)}")


def read_voltages(path):
    """Points (x_um, y_um, volts) of a voltage table; segments count at their middle."""
    if not os.path.exists(path):
        raise MapError(f"missing {path}")
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if len(rows) < 2:
        raise MapError(f"{path}: no rows")
    header = rows[0]
    volts = column(header, [r"v(olt(age|s))?(_v)?", r"voltage.*"], path)
    try:
        xs = [column(header, [r"x(_um)?", r"x location"], path)]
        ys = [column(header, [r"y(_um)?", r"y location"], path)]
    except MapError:
        xs = [column(header, [r"x0(_um)?", r"x1(_um)?"], path), column(header, [r"x1(_um)?", r"x2(_um)?"], path)]
        ys = [column(header, [r"y0(_um)?", r"y1(_um)?"], path), column(header, [r"y1(_um)?", r"y2(_um)?"], path)]
    points = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            x = sum(float(row[index]) for index in xs) / len(xs)
            y = sum(float(row[index]) for index in ys) / len(ys)
            points.append((x, y, float(row[volts])))
        except (ValueError, IndexError):
            raise MapError(f"{path}:{number}: cannot read {','.join(row)[:80]}")
    return numpy.array(points)


def read_placements(path, master):
    """Origin, orientation and size in um of each instance of a hardened block, from the top's DEF."""
    placements = []
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(rf"^\s*- (\S+) {re.escape(master)} .*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                placements.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
                                   match.group(4)))
            if line.startswith("END COMPONENTS"):
                break
    if not placements:
        raise MapError(f"{path}: no instance of {master}")
    return placements


def place(points, origin_x, origin_y, orientation, width, height):
    """A block's points in the top's coordinates."""
    x, y = points[:, 0], points[:, 1]
    transforms = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}
    if orientation not in transforms:
        raise MapError(f"orientation {orientation} is not handled")
    placed_x, placed_y = transforms[orientation]
    return numpy.column_stack((placed_x + origin_x, placed_y + origin_y))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def draw(points, drops, path, scale_um):
    """Worst drop of each pixel, from blue (none) to red (the worst), on white."""
    x0, y0 = points[:, 0].min(), points[:, 1].min()
    # keep the picture within 2,000 pixels a side
    extent = max(points[:, 0].max() - x0, points[:, 1].max() - y0)
    scale_um = max(scale_um, extent / 2000.0)
    width = int((points[:, 0].max() - x0) / scale_um) + 1
    height = int((points[:, 1].max() - y0) / scale_um) + 1
    worst = numpy.full((height, width), -1.0)
    columns = ((points[:, 0] - x0) / scale_um).astype(int)
    rows = ((points[:, 1] - y0) / scale_um).astype(int)
    numpy.maximum.at(worst, (rows, columns), drops)
    top = drops.max() if drops.max() > 0 else 1.0
    level = numpy.clip(worst / top, 0.0, 1.0)
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    filled = worst >= 0
    pixels[..., 0][filled] = (255 * level[filled]).astype(numpy.uint8)
    pixels[..., 1][filled] = (255 * (1 - numpy.abs(2 * level[filled] - 1))).astype(numpy.uint8)
    pixels[..., 2][filled] = (255 * (1 - level[filled])).astype(numpy.uint8)
    write_png(path, pixels)
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-dir", required=True, help="sign-off output of the top")
    parser.add_argument("--partition-dir", required=True, help="sign-off output of the partition")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD of the power corner")
    parser.add_argument("--power-scale", type=float, default=1.25)
    parser.add_argument("--max-pct", type=float, default=3.0)
    parser.add_argument("--scale-um", type=float, default=1.0)
    parser.add_argument("--top-share-pct", type=float, default=2.25, help="the top's part of the limit")
    parser.add_argument("--partition-share-pct", type=float, default=0.75)
    parser.add_argument("--top-def", help="the top's layout, to draw the drops of both levels added")
    parser.add_argument("--partition-master", default="tl1_bank_group")
    parser.add_argument("--margin-um", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    figures = []
    rows = []
    try:
        placements = read_placements(args.top_def, args.partition_master) if args.top_def else []
    except (OSError, MapError) as error:
        print(error)
        placements = []
        failures.append("partition placements not read")
    for rail in ("VDD", "VSS"):
        try:
            top = read_voltages(os.path.join(args.top_dir, "ir", f"{rail}.voltage.csv"))
            partition = read_voltages(os.path.join(args.partition_dir, "ir", f"{rail}.voltage.csv"))
        except (OSError, MapError) as error:
            print(error)
            failures.append(f"{rail} not read")
            continue
        drops = []
        # a static drop grows with the current, so the drop at 1.25 times the
        # sign-off power is 1.25 times the drop that sign-off found
        for points in (top, partition):
            drop = args.supply - points[:, 2] if rail == "VDD" else points[:, 2]
            drops.append(drop * args.power_scale)
        image = os.path.join(args.out, f"ir_{rail}.png")
        width, height = draw(top, drops[0], image, args.scale_um)
        draw(partition, drops[1], os.path.join(args.out, f"ir_{rail}_partition.png"), args.scale_um)
        worst_pct = 100.0 * (drops[0].max() + drops[1].max()) / args.supply
        print(f"{rail}: top {1000 * drops[0].max():.1f} mV, partition {1000 * drops[1].max():.1f} mV, "
              f"together {worst_pct:.2f}% at {args.power_scale:g} times sign-off power; {image} ({width} x {height})")
        figures.append(f"{rail} {worst_pct:.2f}%")
        if worst_pct > args.max_pct:
            failures.append(f"{rail} drops {worst_pct:.2f}%")
        for level, points, drop, share in (("top", top, drops[0], args.top_share_pct),
                                           ("partition", partition, drops[1], args.partition_share_pct)):
            worst = int(drop.argmax())
            rows.append((rail, level, 1000 * drop[worst], 100 * drop[worst] / args.supply, share,
                         points[worst, 0], points[worst, 1]))

        # Each copy of the partition takes its own drop on top of the
        # top's worst drop near it, within the margin around the copy,
        # because the top's map holds no point under the copy's straps.
        if placements:
            from_x, from_y = partition[:, 0].min(), partition[:, 1].min()
            size_x, size_y = partition[:, 0].max(), partition[:, 1].max()
            added_points = [top[:, :2]]
            added = [drops[0]]
            for name, origin_x, origin_y, orientation in placements:
                placed = place(partition, origin_x, origin_y, orientation, size_x, size_y)
                near = ((top[:, 0] >= placed[:, 0].min() - args.margin_um) &
                        (top[:, 0] <= placed[:, 0].max() + args.margin_um) &
                        (top[:, 1] >= placed[:, 1].min() - args.margin_um) &
                        (top[:, 1] <= placed[:, 1].max() + args.margin_um))
                above = drops[0][near].max() if near.any() else drops[0].max()
                added_points.append(placed)
                added.append(drops[1] + above)
            added_points = numpy.concatenate(added_points)
            added = numpy.concatenate(added)
            draw(numpy.column_stack((added_points, added)), added, os.path.join(args.out, f"ir_{rail}_block.png"),
                 args.scale_um)
            worst = int(added.argmax())
            rows.append((rail, "block", 1000 * added[worst], 100 * added[worst] / args.supply, args.max_pct,
                         added_points[worst, 0], added_points[worst, 1]))
            print(f"{rail}: levels added at each point, worst {1000 * added[worst]:.1f} mV at "
                  f"({added_points[worst, 0]:.1f}, {added_points[worst, 1]:.1f}) um")

    with open(os.path.join(args.out, "ir.tsv"), "w") as table:
        table.write("rail\tlevel\tworst_mv\tworst_pct\tshare_pct\tx_um\ty_um\n")
        for row in rows:
            table.write("{}\t{}\t{:.2f}\t{:.3f}\t{:g}\t{:.1f}\t{:.1f}\n".format(*row))

    for failure in failures:
        print(failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"ir map {verdict}: worst static drop, top and partition added, "
          f"{', '.join(figures) or 'not measured'} (at most {args.max_pct:g}%, estimate); "
          f"{args.top_dir}, {args.partition_dir}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
