#!/usr/bin/env python3
# ==============================================================================
#  gating_report.py    Trace comparison and duty table of the clock gates
# ==============================================================================

import argparse
import os
import re
import sys

DUTY = re.compile(r"^gate_duty (\S+) edges (\d+) enabled (\d+) percent (\S+) test (\d+) passed (\d+)$", re.M)


# ------------------------------------------------------------------------------
# Traces
# ------------------------------------------------------------------------------

def read_trace(path):
    with open(path) as handle:
        return handle.read().splitlines()


def fields(line):
    cycle, _, rest = line.partition(" ")
    if rest == "end":
        return int(cycle), {"end": "1"}
    return int(cycle), dict(item.split("=", 1) for item in rest.split())


# Lines are written only when a value changes, so the value at any cycle is
# the one on the last line at or before it. At the first line that differs,
# the earlier of the two cycles is the first cycle in which the traces differ.
def first_difference(real, gated_open):
    for index in range(min(len(real), len(gated_open))):
        if real[index] == gated_open[index]:
            continue
        real_cycle, real_values = fields(real[index])
        open_cycle, open_values = fields(gated_open[index])
        before = fields(real[index - 1])[1] if index > 0 else {}
        if real_cycle < open_cycle:
            open_cycle, open_values = real_cycle, before
        elif open_cycle < real_cycle:
            real_cycle, real_values = open_cycle, before
        names = [name for name in list(real_values) + list(open_values) if real_values.get(name) != open_values.get(name)]
        name = names[0] if names else "line"
        if "end" in real_values or "end" in open_values:
            name = "end"
        return real_cycle, name, real_values.get(name, "-"), open_values.get(name, "-")
    if len(real) != len(gated_open):
        return fields((real if len(real) > len(gated_open) else gated_open)[-1])[0], "end", str(len(real)), str(len(gated_open))
    return None


def bench_result(log):
    if not os.path.exists(log):
        return "no log"
    with open(log) as handle:
        text = handle.read()
    return "pass" if re.search(r"^BENCH PASS$", text, re.M) else "fail"


# the bench's job at a cycle, from the job names that the trace recorded
def job_at(folder, cycle):
    job = "before the first job"
    path = os.path.join(folder, "bench.jobs")
    if os.path.exists(path):
        for line in read_trace(path):
            start, _, name = line.partition(" ")
            if int(start) > cycle:
                break
            job = name
    return job


def trace_names(folder):
    if not os.path.isdir(folder):
        return []
    return sorted(name for name in os.listdir(folder) if name.endswith(".trace"))


def compare(first_root, second_root, labels, tests):
    rule = "=============  ==========  ==========  ======  ======  ==========  ======="
    differences = []
    print(rule)
    print(f"Run            {labels[0]:<10}  {labels[1]:<10}  Images  Traces  Cycles      Result")
    print(rule)
    for test in tests:
        first_dir = os.path.join(first_root, test)
        second_dir = os.path.join(second_root, test)
        first_bench = bench_result(os.path.join(first_dir, "bench.log"))
        second_bench = bench_result(os.path.join(second_dir, "bench.log"))
        names = trace_names(first_dir)

        first = None
        cycles = "-"
        result = "equal"
        if not names or names != trace_names(second_dir):
            result = "FAIL"
            differences.append(f"{test}: trace files missing or not the same in both runs")
        else:
            for name in names:
                difference = first_difference(read_trace(os.path.join(first_dir, name)),
                                              read_trace(os.path.join(second_dir, name)))
                if difference and (first is None or difference[0] < first[0]):
                    first = (difference[0], name[:-len(".trace")]) + difference[1:]
            cycles = str(fields(read_trace(os.path.join(first_dir, names[0]))[-1])[0])
        if first:
            cycle, instance, name, first_value, second_value = first
            result = "FAIL"
            differences.append(f"{test}: first difference at clk_px edge {cycle}, image {job_at(first_dir, cycle)}: "
                               f"{instance} {name} {labels[0]}={first_value} {labels[1]}={second_value}")
        if first_bench != "pass" or second_bench != "pass":
            result = "FAIL"
            differences.append(f"{test}: bench {first_bench} with {labels[0]}, {second_bench} with {labels[1]}")

        jobs = os.path.join(first_dir, "bench.jobs")
        jobs = str(len(read_trace(jobs))) if os.path.exists(jobs) else "-"
        print(f"{test:<13}  {first_bench:<10}  {second_bench:<10}  {jobs:<6}  {len(names):<6}  {cycles:<10}  {result}")
    print(rule)
    print()
    for line in differences:
        print(line)
    failed = len({line.split(":")[0] for line in differences})
    print(f"gating trace: {len(tests) - failed} of {len(tests)} runs equal")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Enable duty
# ------------------------------------------------------------------------------

def duty(log):
    with open(log) as handle:
        rows = DUTY.findall(handle.read())
    if not rows:
        print(f"gating duty: no gate lines in {log}", file=sys.stderr)
        return 1
    width = max(len("Gate"), max(len(row[0].rsplit(".", 1)[0]) for row in rows))
    rule = f"{'=' * width}  ==========  ==========  =======  ==========  =========="
    print(rule)
    print(f"{'Gate':<{width}}  {'Edges':>10}  {'Enabled':>10}  {'Percent':>7}  {'Test':>10}  {'Passed':>10}")
    print(rule)
    for path, edges, enabled, percent, test, passed in rows:
        print(f"{path.rsplit('.', 1)[0]:<{width}}  {int(edges):>10}  {int(enabled):>10}  {float(percent):>7.2f}  {int(test):>10}  {int(passed):>10}")
    print(rule)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--labels", nargs=2, default=["first", "second"])
    compare_command.add_argument("first")
    compare_command.add_argument("second")
    compare_command.add_argument("tests", nargs="+")
    duty_command = commands.add_parser("duty")
    duty_command.add_argument("log")
    options = parser.parse_args()
    if options.command == "compare":
        return compare(options.first, options.second, options.labels, options.tests)
    return duty(options.log)


if __name__ == "__main__":
    sys.exit(main())
