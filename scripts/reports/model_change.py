#!/usr/bin/env python3
"""Largest change of a port slack between the timing models of two hand-off builds, per corner."""
import argparse
import csv


def slacks(path):
    table = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            for kind in ("setup_ps", "hold_ps"):
                if row[kind] != "none":
                    table[(row["port"], row["clock"], kind)] = float(row[kind])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--after", required=True, help="hand-off folder of the later release")
    args = parser.parse_args()
    status = 0
    for corner in ("slow", "typical", "fast"):
        name = f"ports/tl1_top_{corner}_model_ports.tsv"
        before = slacks(f"{args.before}/{name}")
        after = slacks(f"{args.after}/{name}")
        if set(before) != set(after):
            print(f"model change {corner}: FAIL, the models time different port slacks "
                  f"({len(set(before) ^ set(after))} differ)")
            status = 1
            continue
        changes = sorted(((abs(after[key] - before[key]), key) for key in before), reverse=True)
        moved = sum(1 for change, key in changes if change > 0.005)
        largest, (port, clock, kind) = changes[0]
        print(f"model change {corner}: {len(changes)} port slacks, {moved} moved, largest {largest:.2f} ps "
              f"({port}, {kind[:-3]} against {clock}: {before[(port, clock, kind)]:.2f} to {after[(port, clock, kind)]:.2f} ps)")
    raise SystemExit(status)


if __name__ == "__main__":
    main()
