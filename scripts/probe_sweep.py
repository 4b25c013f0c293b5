#!/usr/bin/env python3
"""Cases of the bench test reserved_ways_one for make probe-reserve-sweep.

usage: probe_sweep.py COUNT SEED

Prints COUNT lines of plusargs, drawn with SEED: a holder port asking for a
third line Z of a set whose lines X and Y are resident, one to three other
ports keeping quads of X and Y in the cache (a third of the cases with a
third line in another tag bank that misses), offered a gap after the last
one is presented or a period after it was accepted, and ports left over
offering hits on another set in every cycle.
"""
import random
import sys

count, seed = int(sys.argv[1]), int(sys.argv[2])
rng = random.Random(seed)
for _ in range(count):
    holder = rng.randrange(4)
    others = [p for p in range(4) if p != holder]
    offering = rng.sample(others, rng.choice([1, 2, 2, 3]))
    fillers = [p for p in others if p not in offering and rng.random() < 0.7]
    bank = rng.randrange(4)
    third = rng.choice([b for b in range(4) if b != bank]) if rng.random() < 1 / 3 else -1
    gap = rng.randrange(10) if rng.random() < 0.5 else -rng.randrange(5, 14)
    first = [rng.randrange(48) for _ in range(4)]
    args = ["+test=reserved_ways_one", f"+ports={sum(1 << p for p in offering)}",
            f"+fillers={sum(1 << p for p in fillers)}", f"+gap={gap}", f"+holder={holder}",
            f"+at={rng.randrange(20, 160)}", f"+third={third}", f"+tag={rng.randrange(64, 4096)}",
            f"+bank={bank}", f"+set={rng.randrange(64)}"]
    args += [f"+first{p}={first[p]}" for p in range(4)]
    print(" ".join(args))
