#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from gated_flops import count  # noqa: E402
from netlist import NetlistError  # noqa: E402
from rst import generated, table  # noqa: E402

WORKLOADS = ("full_load", "quarter_load", "idle")
LIMITS = {"idle": 15.0, "quarter_load": 40.0}
MACRO_MW = {"fakeram_256x128": 3.0, "fakeram7_64x28": 0.3}
MIN_GATED_PCT = 92.0


def section(title):
    return f"{title}\n{'-' * len(title)}\n\n"


def read_tsv(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--split", required=True, help="standard-cell power table of the power check")
    parser.add_argument("--macros", required=True, help="table of the macro enable check")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--run", required=True, help="the layouts and runs that the figures come from")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="the block's power table alone, for the integration notes")
    args = parser.parse_args()

    try:
        split = read_tsv(args.split)
        macros = read_tsv(args.macros)
        partition = count(args.partition_netlist)
        top = count(args.top_netlist)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"power report: {error}")
        return 1

    cells = {(row["workload"], row["level"]): row for row in split}
    missing = [workload for workload in WORKLOADS if (workload, "block") not in cells]
    if missing:
        print(f"power report: no standard-cell power for {', '.join(missing)}")
        return 1
    text = generated("scripts/reports/power_report.py", args.run, args.commit)
    failures = []

    # standard cells
    rows = []
    for workload in WORKLOADS:
        for level in ["top own"] + [f"partition {index}" for index in range(args.copies)] + ["block"]:
            row = cells[workload, level]
            total = float(row["cell_mw"])
            clock = float(row["clock_mw"])
            rows.append((workload if level == "top own" else "", level, f"{float(row['internal_mw']):.2f}",
                         f"{float(row['switching_mw']):.2f}", f"{float(row['leakage_mw']):.3f}", f"{total:.2f}",
                         f"{clock:.2f}", f"{100 * clock / total:.0f}%" if total else "-"))
    text += section("Standard cells")
    text += table(("workload", "level", "internal mW", "switching mW", "leakage mW", "total mW",
                   "clock network mW", "clock share"), rows) + "\n"

    # ratios
    full = float(cells["full_load", "block"]["cell_mw"])
    rows = []
    for workload, limit in LIMITS.items():
        value = float(cells[workload, "block"]["cell_mw"])
        percent = 100 * value / full
        verdict = "met" if percent <= limit else "missed"
        if verdict == "missed":
            failures.append(f"{workload} ratio {percent:.1f}%")
        rows.append((workload, f"{value:.2f}", f"{full:.2f}", f"{percent:.1f}%", f"{limit:g}%", verdict))
    text += section("Idle and quarter load")
    text += table(("workload", "block mW", "full load mW", "ratio", "limit", "result"), rows) + "\n"

    # macros, enables from simulation and the stated power per enabled cycle
    kinds = defaultdict(lambda: {"macros": 0, "cycles": 0, "enables": 0, "reads": 0, "writes": 0,
                                 "idle": 0, "rate_sum": 0.0, "rate_max": 0.0})
    for row in macros:
        kind = kinds[row["run"], row["kind"]]
        kind["macros"] += 1
        kind["cycles"] = int(row["cycles"])
        for key, column in (("enables", "enables"), ("reads", "reads"), ("writes", "writes"), ("idle", "idle_enables")):
            kind[key] += int(row[column])
        rate = float(row["window_rate"])
        kind["rate_sum"] += rate
        kind["rate_max"] = max(kind["rate_max"], rate)
    enable_rows = []
    power_rows = []
    macro_mw = {}
    for workload in WORKLOADS:
        macro_mw[workload] = 0.0
        for name in MACRO_MW:
            if (workload, name) not in kinds:
                print(f"power report: no enables of {name} in {workload}")
                return 1
            kind = kinds[workload, name]
            if kind["idle"]:
                failures.append(f"{workload} {name}: {kind['idle']} enables without a read or write")
            enable_rows.append((workload if name == "fakeram_256x128" else "", name, kind["macros"], kind["cycles"],
                                kind["enables"], kind["reads"], kind["writes"], kind["idle"]))
            power = MACRO_MW[name] * kind["rate_sum"]
            macro_mw[workload] += power
            power_rows.append((workload if name == "fakeram_256x128" else "", name, kind["macros"],
                               f"{MACRO_MW[name]:g}", f"{kind['rate_sum'] / kind['macros']:.3f}",
                               f"{kind['rate_max']:.3f}", f"{power:.2f}"))
    text += section("Macro enables")
    text += table(("workload", "macro", "macros", "cycles", "enabled cycles", "reads", "writes",
                   "enabled without either"), enable_rows) + "\n"
    text += section("Macro power (estimate)")
    text += table(("workload", "macro", "macros", "mW enabled", "mean enable rate", "highest rate",
                   "estimate mW"), power_rows) + "\n"

    rows = []
    for workload in WORKLOADS:
        standard = float(cells[workload, "block"]["cell_mw"])
        rows.append((workload, f"{standard:.2f}", f"{macro_mw[workload]:.2f}", f"{standard + macro_mw[workload]:.2f}"))
    text += section("Block power (estimate)")
    block_table = table(("workload", "standard cells mW", "macros mW (estimate)", "block mW (estimate)"), rows)
    text += block_table + "\n"

    # clock gating of the netlists
    block = (args.copies * partition[0] + top[0], args.copies * partition[1] + top[1])
    rows = []
    for name, (flops, gated) in (("partition, each copy", partition), ("top own", top), ("block", block)):
        share = 100 * gated / flops
        if share < MIN_GATED_PCT:
            failures.append(f"{name} gated share {share:.1f}%")
        rows.append((name, flops, gated, f"{share:.1f}%", f"{MIN_GATED_PCT:g}%", "met" if share >= MIN_GATED_PCT else "missed"))
    text += section("Clock gating")
    text += table(("level", "flops", "behind a clock gate", "share", "limit", "result"), rows)

    with open(args.out, "w") as out:
        out.write(text)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(generated("scripts/reports/power_report.py", args.run, args.commit) + block_table)
    print(f"power report: {args.out} written; {'; '.join(failures) if failures else 'every limit met'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
