#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"


class ReportError(Exception):
    pass


COLUMNS = ("internal", "switching", "leakage", "total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_report(path):
    """Total watts of each group of a power report."""
    return {group: split["total"] for group, split in read_split(path).items()}


def read_split(path):
    """Internal, switching, leakage and total watts of each group of a power report."""
    if not os.path.exists(path):
        raise ReportError(f"missing report {path}")
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", line)
            if match and match.group(1) in GROUPS:
                found[match.group(1)] = dict(zip(COLUMNS, (float(match.group(index)) for index in range(2, 6))))
    missing = [group for group in GROUPS if group not in found]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return found


def cell_mw(report):
    return 1000.0 * (report["Sequential"] + report["Combinational"] + report["Clock"])


def level_split(split):
    """Standard-cell milliwatts by kind, the clock network's part, and the
    macros' as the Liberty charges them."""
    row = {column: 1000.0 * sum(split[group][column] for group in CELL_GROUPS) for column in COLUMNS}
    row["clock"] = 1000.0 * split["Clock"]["total"]
    row["liberty_macro"] = 1000.0 * split["Macro"]["total"]
    return row


def add(rows):
    return {key: sum(row[key] for row in rows) for key in rows[0]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--full", default="full_load")
    parser.add_argument("--ratio", nargs=2, action="append", metavar=("WORKLOAD", "MAX_PCT"), required=True)
    parser.add_argument("--source", required=True, help="netlists and parasitics, for the summary")
    parser.add_argument("--table", help="standard-cell power by workload and level, as TSV")
    args = parser.parse_args()

    workloads = [args.full] + [workload for workload, _ in args.ratio]
    block = {}
    table = []
    try:
        for workload in workloads:
            top = cell_mw(read_report(os.path.join(args.dir, f"{workload}_top.rpt")))
            partitions = [cell_mw(read_report(os.path.join(args.dir, f"{workload}_partition{index}.rpt")))
                          for index in range(args.partitions)]
            block[workload] = top + sum(partitions)
            print(f"{workload}: top own {top:.2f} mW, partitions "
                  f"{' '.join(f'{value:.2f}' for value in partitions)} mW, block {block[workload]:.2f} mW")

            # split of each level, and of the block with every partition copy
            levels = [("top own", level_split(read_split(os.path.join(args.dir, f"{workload}_top.rpt"))))]
            for index in range(args.partitions):
                levels.append((f"partition {index}", level_split(
                    read_split(os.path.join(args.dir, f"{workload}_partition{index}.rpt")))))
            levels.append(("block", add([row for _, row in levels])))
            for name, row in levels:
                share = 100.0 * row["clock"] / row["total"] if row["total"] else 0.0
                print(f"{workload} {name}: internal {row['internal']:.3f}, switching {row['switching']:.3f}, "
                      f"leakage {row['leakage']:.3f} mW, clock network {row['clock']:.3f} mW ({share:.1f}%)")
                table.append((workload, name, row))
    except ReportError as error:
        print(error)
        print("power FAIL: reports not read")
        return 1

    if args.table:
        with open(args.table, "w") as out:
            out.write("workload\tlevel\tinternal_mw\tswitching_mw\tleakage_mw\tcell_mw\tclock_mw\tliberty_macro_mw\n")
            for workload, name, row in table:
                out.write(f"{workload}\t{name}\t" + "\t".join(f"{row[key]:.4f}" for key in (
                    "internal", "switching", "leakage", "total", "clock", "liberty_macro")) + "\n")

    failures = []
    ratios = []
    for workload, limit in args.ratio:
        percent = 100.0 * block[workload] / block[args.full]
        ratios.append(f"{workload}/{args.full} {percent:.1f}% (at most {float(limit):g}%)")
        if percent > float(limit):
            failures.append(workload)
    verdict = "FAIL" if failures else "PASS"
    print(f"power {verdict}: standard cells at TT, {args.full} {block[args.full]:.2f} mW, {', '.join(ratios)}; "
          f"{args.source} (estimate)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
