#!/usr/bin/env python3
import argparse
import sys

from netlist import NetlistError, is_logic_cell, read_def_masters, read_verilog


def count(path):
    cells = read_def_masters(path) if path.endswith(".def") else read_verilog(path)
    logic = [cell for cell in cells if is_logic_cell(cell.master)]
    if not logic:
        raise NetlistError(f"{path}: no standard cells")
    slvt = sum(cell.master.endswith("_SL") for cell in logic)
    return len(logic), slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="netlist or DEF of the partition")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--top", required=True, help="netlist or DEF of the top")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        partition = count(args.partition)
        top = count(args.top)
    except (OSError, NetlistError) as error:
        print(error)
        print("slvt share FAIL: netlists not read")
        return 1

    block = (args.copies * partition[0] + top[0], args.copies * partition[1] + top[1])
    shares = {}
    for name, (cells, slvt) in (("partition", partition), ("top own", top), ("block", block)):
        shares[name] = 100.0 * slvt / cells
        print(f"{name}: {slvt} of {cells} standard cells SLVT, {shares[name]:.1f}%")
    failed = [name for name, share in shares.items() if share > args.max_pct]
    verdict = "FAIL" if failed else "PASS"
    print(f"slvt share {verdict}: block {shares['block']:.1f}%, partition {shares['partition']:.1f}%, "
          f"top own {shares['top own']:.1f}% (at most {args.max_pct:g}%; {args.partition}, {args.top})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
