#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def read(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no ports")
    return {row["port"]: row for row in rows}


def interface(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="port slacks of the routed block")
    parser.add_argument("--model", required=True, help="port slacks of its timing model")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        block = read(args.block)
        model = read(args.model)
    except (OSError, KeyError, ValueError) as error:
        print(error)
        print(f"{args.name} FAIL: port tables not read")
        return 1

    problems = []
    worst = {}
    compared = 0
    for port in sorted(set(block) | set(model)):
        if port not in block or port not in model:
            problems.append(f"{port}: only in {'the block' if port in block else 'the model'}")
            continue
        for check in ("setup_ps", "hold_ps"):
            found = block[port][check], model[port][check]
            if "none" in found:
                if found[0] != found[1]:
                    problems.append(f"{port} {check}: block {found[0]}, model {found[1]}")
                continue
            difference = float(found[1]) - float(found[0])
            compared += 1
            key = (block[port]["direction"], interface(port), check)
            if abs(difference) > abs(worst.get(key, (0.0, ""))[0]):
                worst[key] = (difference, port)
            if abs(difference) > args.tolerance_ps:
                problems.append(f"{port} {check}: block {found[0]} ps, model {found[1]} ps")

    for (direction, name, check), (difference, port) in sorted(worst.items()):
        print(f"{direction} {name} {check.removesuffix('_ps')}: model minus block at most {difference:+.1f} ps ({port})")
    for problem in problems[:20]:
        print(problem)
    if len(problems) > 20:
        print(f"{len(problems) - 20} more differences")
    verdict = "FAIL" if problems or not compared else "PASS"
    largest = max((abs(value[0]) for value in worst.values()), default=0.0)
    print(f"{args.name} {verdict}: {compared} port slacks compared, {len(problems)} apart by more than "
          f"{args.tolerance_ps:g} ps, largest difference {largest:.1f} ps")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
