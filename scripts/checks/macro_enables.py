#!/usr/bin/env python3
import argparse
import os
import sys

from vcd import Vcd, VcdError, bench_verdict, bit, figures

PARTITIONS = 4
DATA_MACROS = 8
TAG_MACROS = 8
MACRO_MW = {"fakeram_256x128": 3.0, "fakeram7_64x28": 0.3}


class Macro:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.enables = 0
        self.reads = 0
        self.writes = 0
        self.idle_enables = 0
        self.window_enables = 0


def as_int(value):
    # unknown bits take nothing
    return int(value.replace("x", "0").replace("z", "0"), 2)


def data_macros(scope):
    macros = []
    for partition in range(PARTITIONS):
        for index in range(DATA_MACROS):
            path = f"{scope}.u_bank_group{partition}.u_bank{index // 2}_m{index % 2}"
            macro = Macro(path, "fakeram_256x128")
            macro.partition = partition
            macro.index = index
            macros.append(macro)
    return macros


def tag_macros(scope):
    macros = []
    for index in range(TAG_MACROS):
        macro = Macro(f"{scope}.u_tag_stage.u_tag_sram{index}", "fakeram7_64x28")
        macro.index = index
        macros.append(macro)
    return macros


def measure(log_path, vcd_path, scope):
    if bench_verdict(log_path) != "PASS":
        raise ValueError(f"{log_path}: the bench did not pass")
    found = figures(log_path)
    if "window_start_ns" not in found or "window_end_ns" not in found:
        raise ValueError(f"{log_path}: no window figures")
    window = (found["window_start_ns"] * 1000, found["window_end_ns"] * 1000)

    vcd = Vcd(vcd_path)
    data = data_macros(scope)
    tags = tag_macros(scope)
    codes = {}
    for macro in data + tags:
        codes[macro.name, "ce"] = vcd.code(f"{macro.name}.u_macro.ce_in")
        codes[macro.name, "we"] = vcd.code(f"{macro.name}.u_macro.we_in")
    for partition in range(PARTITIONS):
        codes[partition, "lane_load"] = vcd.code(f"{scope}.u_bank_group{partition}.lane_load")
        codes[partition, "select_q"] = vcd.code(f"{scope}.u_bank_group{partition}.select_q")
    codes["tag_read"] = vcd.code(f"{scope}.u_tag_stage.sram_read")
    codes["reset"] = vcd.code(f"{scope}.rst_n")

    # a data macro's read counts when a lane takes its word in the next cycle,
    # so the previous sample's enables are judged against this sample's lanes
    pending = {}
    cycles = 0
    window_cycles = 0
    for time, values in vcd.samples(f"{scope}.clk", list(codes.values())):
        cycles += 1
        in_window = window[0] <= time <= window[1]
        window_cycles += in_window
        for partition in range(PARTITIONS):
            load = as_int(values[codes[partition, "lane_load"]])
            select = as_int(values[codes[partition, "select_q"]])
            taken = 0
            for lane in range(16):
                if load >> (lane // 4) & 1:
                    taken |= select >> (lane * 32)
            for macro in data[partition * DATA_MACROS:(partition + 1) * DATA_MACROS]:
                if macro.name not in pending:
                    continue
                used = (taken >> (macro.index * 4)) & 0xF != 0
                macro.reads += used
                macro.idle_enables += not used
                del pending[macro.name]

        for macro in data + tags:
            enable = values[codes[macro.name, "ce"]]
            write = values[codes[macro.name, "we"]]
            if enable != "1":
                continue
            macro.enables += 1
            macro.window_enables += in_window
            if write == "1":
                macro.writes += 1
            elif macro.kind == "fakeram_256x128":
                pending[macro.name] = True
            elif bit(values[codes["tag_read"]], macro.index, 8) == "1":
                macro.reads += 1
            else:
                macro.idle_enables += 1
    if cycles == 0 or window_cycles == 0:
        raise ValueError(f"{vcd_path}: no clock cycles in the window")
    return data + tags, cycles, window_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "LOG", "VCD"), required=True)
    parser.add_argument("--rate-run", default="full_load")
    parser.add_argument("--table", required=True)
    parser.add_argument("--scope", default="tl1_tb.dut")
    args = parser.parse_args()

    problems = []
    rates = {}
    rows = []
    for name, log_path, vcd_path in args.run:
        try:
            macros, cycles, window_cycles = measure(log_path, vcd_path, args.scope)
        except (OSError, VcdError, ValueError) as error:
            problems.append(f"{name}: {error}")
            continue
        for macro in macros:
            rate = macro.window_enables / window_cycles
            rows.append((name, macro.name.removeprefix(args.scope + "."), macro.kind, cycles,
                         macro.enables, macro.reads, macro.writes, macro.idle_enables, window_cycles, rate))
            if macro.idle_enables:
                problems.append(f"{name}: {macro.name} enabled in {macro.idle_enables} cycles without a read or write")
            if name == args.rate_run:
                rates[macro.kind] = max(rates.get(macro.kind, 0.0), rate)
        for kind in MACRO_MW:
            enables = sum(row[4] for row in rows if row[0] == name and row[2] == kind)
            reads = sum(row[5] for row in rows if row[0] == name and row[2] == kind)
            writes = sum(row[6] for row in rows if row[0] == name and row[2] == kind)
            idle = sum(row[7] for row in rows if row[0] == name and row[2] == kind)
            print(f"{name} {kind}: {enables} enables, {reads} reads, {writes} writes, "
                  f"{idle} enables without either, over {cycles} cycles")

    os.makedirs(os.path.dirname(args.table) or ".", exist_ok=True)
    with open(args.table, "w") as table:
        table.write("run\tmacro\tkind\tcycles\tenables\treads\twrites\tidle_enables\twindow_cycles\twindow_rate\n")
        for row in rows:
            table.write("\t".join(str(item) for item in row[:-1]) + f"\t{row[-1]:.4f}\n")

    for kind in MACRO_MW:
        if kind not in rates:
            problems.append(f"no {args.rate_run} rate for {kind}")
    for problem in problems[:20]:
        print(problem)
    if len(problems) > 20:
        print(f"{len(problems) - 20} more problems")
    summary = ", ".join(f"{kind} rate {rate:.3f} (macro_mw {MACRO_MW[kind] * rate:.3f}, estimate)"
                        for kind, rate in sorted(rates.items()))
    verdict = "FAIL" if problems else "PASS"
    print(f"macro enables {verdict}: {sum(row[7] for row in rows)} enables without a read or write "
          f"in {len(args.run)} runs; highest {args.rate_run} {summary or 'not measured'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
