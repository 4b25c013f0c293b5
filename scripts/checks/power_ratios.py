#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?[\d.]+(?:e[-+]?\d+)?)"


class ReportError(Exception):
    pass


def read_report(path):
    """Total watts of each group of a power report."""
    if not os.path.exists(path):
        raise ReportError(f"missing report {path}")
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", line)
            if match and match.group(1) in GROUPS:
                found[match.group(1)] = float(match.group(5))
    missing = [group for group in GROUPS if group not in found]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return found


def cell_mw(report):
    return 1000.0 * (report["Sequential"] + report["Combinational"] + report["Clock"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--full", default="full_load")
    parser.add_argument("--ratio", nargs=2, action="append", metavar=("WORKLOAD", "MAX_PCT"), required=True)
    parser.add_argument("--source", required=True, help="netlists and parasitics, for the summary")
    args = parser.parse_args()

    workloads = [args.full] + [workload for workload, _ in args.ratio]
    block = {}
    try:
        for workload in workloads:
            top = cell_mw(read_report(os.path.join(args.dir, f"{workload}_top.rpt")))
            partitions = [cell_mw(read_report(os.path.join(args.dir, f"{workload}_partition{index}.rpt")))
                          for index in range(args.partitions)]
            block[workload] = top + sum(partitions)
            print(f"{workload}: top own {top:.2f} mW, partitions "
                  f"{' '.join(f'{value:.2f}' for value in partitions)} mW, block {block[workload]:.2f} mW")
    except ReportError as error:
        print(error)
        print("power FAIL: reports not read")
        return 1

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
