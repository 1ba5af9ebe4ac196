#!/usr/bin/env python3
# =============================================================================
# sram_enables.py : memory enable cycles against writes and used reads
# =============================================================================

import argparse
import re
import sys

METER = re.compile(r"^SRAM (\S+) ((?:\w+ \d+ ?)+)$")
FAULT = re.compile(r"^SRAM_FAULT (\S+) (\d+) (\w+)$")
EDGE  = re.compile(r"^SRAM_RUNNING (from|to) (\d+)$")
CASE  = re.compile(r"^case (\w+): (\d+) cycles,")
EXIT  = re.compile(r"^SIM_EXIT (\d+)$")

MACROS = [f"u_part{part}.snap{bank}" for part in range(4) for bank in range(2)] \
         + ["u_ls_update.sums0", "u_ls_update.sums1", "u_ls_update.gain"]
FIELDS = ("cycles", "enabled", "writes", "used_reads", "unused_reads", "enable_alone", "write_and_read",
          "unknown", "pending", "running_cycles", "running_writes", "running_reads")
FAULTS = ("unused_reads", "enable_alone", "write_and_read", "unknown", "pending")

DEFINITION = """\
A cycle is a rising edge of the clock after the bench releases reset, and
a macro is enabled at an edge where its A_MEN pin is high before the edge.
An enabled edge is a write when A_WEN is high, and a read when A_REN is
high and A_WEN low. A read is used when the register that takes the macro's
read data captures it at the next rising edge, that is when the enable of
that register's clock gate is high before that edge: g_ram[b].u_out_gate
(ram_read_q[b]) behind each snapshot macro, gen_sums[b].u_cg_pins
(read4 and bank4 = b) behind each sums macro and u_cg_gain_pins (valid6)
behind the gain macro. An enabled edge that is neither a write nor a used
read fails the check, and so does a write and read at one edge."""


# -----------------------------------------------------------------------------
# Probe logs
# -----------------------------------------------------------------------------

def read_log(path):
    run = {"meters": {}, "faults": [], "edges": [], "case": None, "exit": None, "passed": False}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = METER.match(line)
            if match:
                words = match[2].split()
                run["meters"][match[1]] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
                continue
            match = FAULT.match(line)
            if match:
                run["faults"].append((match[1], int(match[2]), match[3]))
                continue
            match = EDGE.match(line)
            if match:
                run["edges"].append((match[1], int(match[2])))
                continue
            match = CASE.match(line)
            if match:
                run["case"], run["cycles"] = match[1], int(match[2])
                continue
            match = EXIT.match(line)
            if match:
                run["exit"] = int(match[1])
                continue
            if line.startswith("BENCH PASS"):
                run["passed"] = True
    return run


def check_bench(path, run):
    problems = []
    if run["exit"] is None:
        problems.append(f"{path}: no exit status of the simulator")
    elif run["exit"] != 0:
        problems.append(f"{path}: the simulator exited with {run['exit']}")
    if not run["passed"]:
        problems.append(f"{path}: the bench did not pass")
    return problems


def check_counts(path, run):
    problems = []
    if run["case"] is None:
        problems.append(f"{path}: no bench summary")
    for macro in MACROS:
        meter = run["meters"].get(macro)
        if meter is None:
            problems.append(f"{path}: no count for {macro}")
        elif any(name not in meter for name in FIELDS):
            problems.append(f"{path}: incomplete count for {macro}")
    extra = set(run["meters"]) - set(MACROS)
    if extra:
        problems.append(f"{path}: counts for unknown macros {sorted(extra)}")
    return problems


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--share-case", default="full_load")
    arguments = parser.parse_args()

    print(DEFINITION)
    print()

    failures = 0
    runs = []
    for path in arguments.logs:
        try:
            run = read_log(path)
        except OSError as error:
            print(f"sram enables: {error}")
            failures += 1
            continue
        problems = check_counts(path, run)
        if not problems:
            runs.append(run)
        problems += check_bench(path, run)
        for problem in problems:
            print(f"sram enables: {problem}")
        failures += len(problems)

    for run in runs:
        case = run["case"]
        print(f"Case {case}, {run['cycles']} bench cycles:")
        print(f"{'macro':<20} {'cycles':>7} {'enabled':>8} {'writes':>7} {'used reads':>11} {'faults':>7}")
        for macro in MACROS:
            meter = run["meters"][macro]
            faults = sum(meter[name] for name in FAULTS)
            print(f"{macro:<20} {meter['cycles']:>7} {meter['enabled']:>8} {meter['writes']:>7} "
                  f"{meter['used_reads']:>11} {faults:>7}")
            if faults:
                details = ", ".join(f"{meter[name]} {name.replace('_', ' ')}" for name in FAULTS if meter[name])
                print(f"sram enables: {case} {macro} has {details}")
                failures += 1
        for macro, cycle, kind in run["faults"]:
            print(f"sram enables: {case} {macro} at cycle {cycle}: {kind.replace('_', ' ')}")
        enabled = sum(meter["enabled"] for meter in run["meters"].values())
        faults = sum(meter[name] for meter in run["meters"].values() for name in FAULTS)
        print(f"sram_{case}_enabled_cycles {enabled}")
        print(f"sram_{case}_faults {faults}")
        print()

    # Port use of the snapshot macros
    share = [run for run in runs if run["case"] == arguments.share_case]
    if share:
        run = share[0]
        starts = [cycle for kind, cycle in run["edges"] if kind == "from"]
        ends = [cycle for kind, cycle in run["edges"] if kind == "to"]
        window = f"cycles {starts[0]} to {ends[0]}" if starts and ends else "none"
        print(f"Snapshot port use in {run['case']}, share of cycles, over the run and over the "
              f"interval with all 24 slots running ({window}):")
        print(f"{'macro':<20} {'run write':>10} {'run read':>9} {'run both':>9} "
              f"{'window write':>13} {'window read':>12} {'window both':>12}")
        totals = [0, 0, 0, 0, 0, 0]
        snapshot = [macro for macro in MACROS if ".snap" in macro]
        for macro in snapshot:
            meter = run["meters"][macro]
            values = (meter["writes"], meter["used_reads"], meter["cycles"],
                      meter["running_writes"], meter["running_reads"], meter["running_cycles"])
            totals = [total + value for total, value in zip(totals, values)]
            print(f"{macro:<20} {percent(values[0], values[2]):>9.1f}% {percent(values[1], values[2]):>8.1f}% "
                  f"{percent(values[0] + values[1], values[2]):>8.1f}% "
                  f"{percent(values[3], values[5]):>12.1f}% {percent(values[4], values[5]):>11.1f}% "
                  f"{percent(values[3] + values[4], values[5]):>11.1f}%")
        print(f"sram_snapshot_write_share_pct {percent(totals[0], totals[2]):.1f}")
        print(f"sram_snapshot_read_share_pct {percent(totals[1], totals[2]):.1f}")
        print(f"sram_snapshot_window_write_share_pct {percent(totals[3], totals[5]):.1f}")
        print(f"sram_snapshot_window_read_share_pct {percent(totals[4], totals[5]):.1f}")
        if len(starts) != 1 or len(ends) != 1:
            print(f"sram enables: {run['case']} has {len(starts)} intervals with all 24 slots running")
            failures += 1
    else:
        print(f"sram enables: no run of {arguments.share_case} for the snapshot port use")
        failures += 1

    print("SRAM ENABLES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
