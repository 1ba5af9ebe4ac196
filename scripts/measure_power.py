# =============================================================================
# measure_power.py : power ratios between workloads and their annotation
# =============================================================================

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


# -----------------------------------------------------------------------------
# Power reports
# -----------------------------------------------------------------------------

def read_report(path):
    power = {}
    sources = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 6 and words[0] in GROUPS:
                power[words[0]] = float(words[4])
            elif len(words) == 2 and re.fullmatch(r"[a-z]+", words[0]) and words[1].isdigit():
                sources[words[0]] = int(words[1])
    if "Total" not in power:
        raise ValueError(f"{path}: no power report")
    if not sources:
        raise ValueError(f"{path}: no activity annotation report")
    power["Cells"] = power["Total"] - power.get("Macro", 0.0)
    total = sum(sources.values())
    annotated = total - sources.get("unannotated", 0)
    return power, 100.0 * annotated / total if total else 0.0


# -----------------------------------------------------------------------------
# Ratios
# -----------------------------------------------------------------------------

def ratios(arguments):
    reports = {}
    for item in arguments.report:
        name, path = item.split("=", 1)
        reports[name] = read_report(path)
    if arguments.reference not in reports:
        raise ValueError(f"no report for the reference {arguments.reference}")

    failures = 0
    for name, (power, annotated) in reports.items():
        figures = (
            ("mw",               1e3 * power["Cells"]),
            ("clock_mw",         1e3 * power.get("Clock", 0.0)),
            ("sequential_mw",    1e3 * power.get("Sequential", 0.0)),
            ("combinational_mw", 1e3 * power.get("Combinational", 0.0)),
            ("memory_mw",        1e3 * power.get("Macro", 0.0)),
        )
        for suffix, value in figures:
            print(f"{'power_' + name + '_' + suffix:<36} {value:.3f}")
        print(f"{'power_' + name + '_annotated_pct':<36} {annotated:.1f}")
        if annotated < arguments.annotated:
            print(f"power: {name} has {annotated:.1f}% of its pins annotated, below {arguments.annotated}%")
            failures += 1

    reference = reports[arguments.reference][0]["Cells"]
    for item in arguments.limit:
        name, limit = item.split("=")
        share = 100.0 * reports[name][0]["Cells"] / reference
        print(f"{'power_' + name + '_pct':<36} {share:.1f}")
        if share > float(limit):
            print(f"power: {name} draws {share:.1f}% of {arguments.reference}, above {limit}%")
            failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="NAME=REPORT")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--limit", action="append", default=[], help="NAME=PERCENT")
    parser.add_argument("--annotated", type=float, default=95.0, help="least annotated share of pins")
    arguments = parser.parse_args()
    try:
        return ratios(arguments)
    except (ValueError, OSError) as error:
        print(f"power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
