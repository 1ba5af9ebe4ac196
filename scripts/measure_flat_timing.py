# =============================================================================
# measure_flat_timing.py : flat slack and clock spread against their limits
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--level", choices=["top", "part"], required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    arguments = parser.parse_args()

    failures = 0
    rows = []
    for log in arguments.logs:
        found = {}
        for line in open(log):
            match = re.match(r"flat_(setup_slack|hold_slack|clock_skew|clock_pins) (\w+) (\w+) (-?[\d.]+)", line)
            if match:
                found[match[1]] = float(match[4])
                mode, corner = match[2], match[3]
        if len(found) < 4:
            print(f"flat timing: {log} is incomplete")
            failures += 1
            continue
        rows.append((mode, corner, found))

    print(f"{'mode':<8} {'corner':<6} {'setup':>8} {'hold':>8} {'skew':>7} {'registers':>10}")
    for mode, corner, found in rows:
        print(f"{mode:<8} {corner:<6} {found['setup_slack']:>8.3f} {found['hold_slack']:>8.3f} "
              f"{found['clock_skew']:>7.3f} {int(found['clock_pins']):>10}")
        if found["setup_slack"] < 0:
            print(f"flat timing: {mode} {corner} misses setup by {-found['setup_slack']:.3f} ns")
            failures += 1
        if found["hold_slack"] < 0:
            print(f"flat timing: {mode} {corner} misses hold by {-found['hold_slack']:.3f} ns")
            failures += 1
        if found["clock_skew"] > arguments.skew_limit:
            print(f"flat timing: {mode} {corner} clock spread {found['clock_skew']:.3f} ns "
                  f"exceeds {arguments.skew_limit} ns")
            failures += 1

    if rows:
        print(f"flat_setup_slack {min(found['setup_slack'] for _, _, found in rows):.3f}")
        print(f"flat_hold_slack {min(found['hold_slack'] for _, _, found in rows):.3f}")
        print(f"flat_clock_skew {max(found['clock_skew'] for _, _, found in rows):.3f}")
    if arguments.level == "part":
        print("flat timing: top not routed yet, the partition was timed alone")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
