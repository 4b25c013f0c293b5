#!/usr/bin/env python3
import argparse
import re
import sys


def lag(sent, seen, longest):
    """Length and inversion of a chain whose output repeats its input, or None."""
    for length in range(0, longest + 1):
        compared = len(seen) - length - 1
        if compared < 64:
            break
        window = range(length + 1, len(seen))
        for inverted in (False, True):
            if all((seen[t] != sent[t - length]) == inverted for t in window):
                return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--flops", type=int, required=True, help="scan flops that the chains must hold together")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    sent = {}
    seen = {}
    with open(args.log) as log:
        for line in log:
            match = re.match(r"^CHAIN (\d+) (SENT|SEEN) ([01]+)$", line.strip())
            if match:
                (sent if match.group(2) == "SENT" else seen)[int(match.group(1))] = match.group(3)

    failures = []
    lengths = []
    if sorted(sent) != list(range(args.chains)) or sorted(seen) != sorted(sent):
        failures.append(f"{len(sent)} chains in the log, {args.chains} expected")
    for chain in sorted(sent):
        cycles = len(sent[chain])
        found = lag(sent[chain], seen.get(chain, ""), cycles // 2)
        if found is None:
            failures.append(f"chain {chain}: the pattern does not arrive within {cycles // 2} cycles")
            continue
        length, inverted = found
        if length == 0:
            failures.append(f"chain {chain}: scan_in reaches scan_out with no flop")
        lengths.append(length)
        print(f"chain {chain}: {length} flops{', inverted' if inverted else ''}")
    if sum(lengths) != args.flops:
        failures.append(f"chains hold {sum(lengths)} flops, the netlist has {args.flops} scan flops")

    for failure in failures:
        print(failure)
    verdict = "FAIL" if failures else "PASS"
    spread = f"{min(lengths)} to {max(lengths)}" if lengths else "none"
    print(f"scan shift {verdict}: {args.name}, {len(lengths)} of {args.chains} chains pass the pattern, "
          f"{sum(lengths)} of {args.flops} scan flops, lengths {spread}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
