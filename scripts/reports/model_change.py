#!/usr/bin/env python3
"""Largest change of a port slack between the timing models of two hand-off builds, per corner."""
import argparse
import pathlib
import sys

sys.dont_write_bytecode = True

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "handoff"))
from compare_ports import read  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="hand-off folder of the earlier release")
    parser.add_argument("--after", required=True, help="hand-off folder of the later release")
    args = parser.parse_args()
    status = 0
    for corner in ("slow", "typical", "fast"):
        name = f"ports/tl1_top_{corner}_model_ports.tsv"
        before = read(f"{args.before}/{name}")
        after = read(f"{args.after}/{name}")
        changes = []
        differ = set(before) ^ set(after)
        for port in sorted(set(before) & set(after)):
            for check in ("setup_ps", "hold_ps"):
                found = before[port][check], after[port][check]
                if "none" in found:
                    if found[0] != found[1]:
                        differ.add(port)
                    continue
                changes.append((abs(float(found[1]) - float(found[0])), port, before[port]["clock"], check))
        if differ or not changes:
            print(f"model change {corner}: FAIL, the models time different port slacks ({len(differ)} ports differ)")
            status = 1
            continue
        changes.sort(reverse=True)
        moved = sum(1 for change in changes if change[0] > 0.005)
        largest, port, clock, check = changes[0]
        print(f"model change {corner}: {len(changes)} port slacks, {moved} moved, largest {largest:.2f} ps "
              f"({port}, {check[:-3]} against {clock}: {float(before[port][check]):.2f} to {float(after[port][check]):.2f} ps)")
    raise SystemExit(status)


if __name__ == "__main__":
    main()
