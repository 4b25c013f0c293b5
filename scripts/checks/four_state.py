#!/usr/bin/env python3
import argparse
import os
import sys

from vcd import Vcd, VcdError, bench_verdict

CONTROL_OUTPUTS = ["req_ready", "ret_valid", "miss_valid", "fill_credit", "axi_awready",
                   "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"]
RESETS = ["rst_n", "ctrl_rst_n"]


def check_run(log_path, vcd_path, scope):
    problems = []
    verdict = bench_verdict(log_path)
    if verdict != "PASS":
        problems.append(f"bench verdict {verdict or 'missing'}")

    vcd = Vcd(vcd_path)
    outputs = {vcd.code(f"{scope}.{name}"): name for name in CONTROL_OUTPUTS}
    resets = {vcd.code(f"{scope}.{name}"): name for name in RESETS}
    reset_value = {code: "x" for code in resets}
    seen_low = {code: False for code in resets}
    current = {code: "x" for code in outputs}
    release_ps = None
    unknown = []
    changes = 0
    step = None
    for time, code, value in vcd.changes(list(outputs) + list(resets)):
        # judge the outputs as they stand at the end of each time step
        if time != step and step is not None and release_ps is not None:
            for output_code, output_value in current.items():
                if any(digit in "xz" for digit in output_value):
                    unknown.append((step, outputs[output_code], output_value))
        if code is None:
            break
        step = time
        if code in resets:
            reset_value[code] = value
            seen_low[code] = seen_low[code] or value == "0"
            if release_ps is None and all(seen_low.values()) and all(v == "1" for v in reset_value.values()):
                release_ps = time
        else:
            current[code] = value
            if release_ps is not None:
                changes += 1

    if release_ps is None:
        problems.append("the resets never ended")
    errors_before = errors_after = 0
    errors_path = log_path + ".errors"
    if not os.path.exists(errors_path):
        problems.append(f"no error list {errors_path}")
    else:
        with open(errors_path) as errors:
            for line in errors:
                time_ps = float(line.split()[0])
                if release_ps is not None and time_ps >= release_ps:
                    errors_after += 1
                    if errors_after == 1:
                        problems.append(f"error after reset: {line.strip()}")
                else:
                    errors_before += 1
    if errors_after:
        problems.append(f"{errors_after} simulator errors after reset")
    if unknown:
        first = unknown[0]
        problems.append(f"{len(unknown)} unknown output samples, first {first[1]}={first[2]} at {first[0] / 1000:.3f} ns")
    return problems, release_ps, changes, len(unknown), errors_before


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("LOG", "VCD"), required=True)
    parser.add_argument("--scope", default="tl1_tb.dut")
    args = parser.parse_args()

    failed = False
    total_unknown = 0
    total_changes = 0
    notes = []
    for log_path, vcd_path in args.run:
        name = os.path.basename(log_path).removesuffix(".log")
        try:
            problems, release_ps, changes, unknown, errors_before = check_run(log_path, vcd_path, args.scope)
        except (OSError, VcdError, ValueError) as error:
            problems, release_ps, changes, unknown, errors_before = [str(error)], None, 0, 1, 0
        total_unknown += unknown
        total_changes += changes
        for problem in problems:
            print(f"{name}: {problem}")
        failed = failed or bool(problems)
        release = f"{release_ps / 1000:.1f} ns" if release_ps is not None else "never"
        notes.append(f"{name} released at {release}, {errors_before} errors inside reset")

    verdict = "FAIL" if failed else "PASS"
    print(f"four-state {verdict}: {total_unknown} unknown control-output samples after reset "
          f"({len(CONTROL_OUTPUTS)} outputs, {total_changes} changes; {'; '.join(notes)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
