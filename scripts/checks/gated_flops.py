#!/usr/bin/env python3
import argparse
import sys

from netlist import NetlistError, is_clock_gate, is_flop, read_verilog


def count(path):
    # a routed netlist joins some nets to ports by assign
    aliases = {}
    cells = read_verilog(path, aliases=aliases)
    drivers = {}
    for cell in cells:
        for pin, net in cell.pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = cell

    flops = gated = 0
    for cell in cells:
        if not is_flop(cell.master):
            continue
        flops += 1
        if "CLK" not in cell.pins:
            raise NetlistError(f"{path}: flop {cell.name} has no CLK pin")
        net = cell.pins["CLK"]
        # clock buffers and inverters between a gate and its flops are followed
        for _ in range(64):
            net = aliases.get(net, net)
            driver = drivers.get(net)
            if driver is None or is_clock_gate(driver.master):
                break
            if not driver.master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
                driver = None
                break
            net = driver.pins.get("A")
        if driver is not None and is_clock_gate(driver.master):
            gated += 1
    if flops == 0:
        raise NetlistError(f"{path}: no flops")
    return flops, gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--min-pct", type=float, default=92.0)
    args = parser.parse_args()

    try:
        partition = count(args.partition)
        top = count(args.top)
    except (OSError, NetlistError) as error:
        print(error)
        print("gated flops FAIL: netlists not read")
        return 1

    block = (args.copies * partition[0] + top[0], args.copies * partition[1] + top[1])
    shares = {}
    for name, (flops, gated) in (("partition", partition), ("top own", top), ("block", block)):
        shares[name] = 100.0 * gated / flops
        print(f"{name}: {gated} of {flops} flops behind clock gates, {shares[name]:.1f}%")
    failed = [name for name, share in shares.items() if share < args.min_pct]
    verdict = "FAIL" if failed else "PASS"
    print(f"gated flops {verdict}: block {shares['block']:.1f}%, partition {shares['partition']:.1f}%, "
          f"top own {shares['top own']:.1f}% (at least {args.min_pct:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
