# =============================================================================
# measure_flat_timing.py : flat slack and clock spread against their limits
# =============================================================================

import argparse
import collections
import re
import sys

FIGURE  = re.compile(r"^flat_(setup_slack|hold_slack) (\w+) (\w+) (-?[\d.]+)$")
PINS    = re.compile(r"^flat_clock_pins (\w+) (\w+) (\d+) (\d+)$")
MISSING = re.compile(r"^flat_clock_unmeasured (\w+) (\w+) (\S+)$")
SPREAD  = re.compile(r"^flat_clock_(skew|spread) (\w+) (\w+) (?:(top|part) )?"
                     r"(\d+) (?:none|(-?[\d.]+) from (\S+) \((-?[\d.]+)\) to (\S+) \((-?[\d.]+)\))$")
CELL    = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
STORAGE = re.compile(r"^\s*(ff|latch|memory)\s*\(")
MODULE  = re.compile(r"^\s*module\s+([\w$]+)")
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(")


# -----------------------------------------------------------------------------
# Registers in the netlists
# -----------------------------------------------------------------------------

def storage_cells(libraries):
    """Liberty cells that hold a flip-flop, a latch or a memory."""
    cells = {}
    for path in libraries:
        cell = None
        with open(path) as library:
            for line in library:
                match = CELL.match(line)
                if match:
                    cell = match[1]
                    cells.setdefault(cell, None)
                    continue
                match = STORAGE.match(line)
                if match and cell and cells[cell] is None:
                    cells[cell] = match[1]
    return {name: kind for name, kind in cells.items() if kind}


def count_netlist(path, storage):
    """Storage cells of the netlist's one module, by kind, and its module
    name, and the instances of every other module it uses."""
    kinds = collections.Counter()
    instances = collections.Counter()
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                if module is not None:
                    raise ValueError(f"{path}: more than one module")
                module = match[1]
                continue
            match = INSTANCE.match(line)
            if not match or match[1] in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if match[1] in storage:
                kinds[storage[match[1]]] += 1
            else:
                instances[match[1]] += 1
    if module is None or not kinds:
        raise ValueError(f"{path}: no module or no registers")
    return module, kinds, instances


def expected_pins(arguments):
    storage = storage_cells(arguments.liberty)
    part_module, part_kinds, _ = count_netlist(arguments.part_netlist, storage)
    levels = []
    if arguments.top_netlist:
        top_module, top_kinds, top_instances = count_netlist(arguments.top_netlist, storage)
        copies = top_instances[part_module]
        if copies == 0:
            raise ValueError(f"{arguments.top_netlist}: no instance of {part_module}")
        levels.append((top_module, 1, top_kinds))
    else:
        copies = 1
    levels.append((part_module, copies, part_kinds))

    total = 0
    print("Registers and memories in the netlists:")
    print(f"{'module':<10} {'copies':>6} {'flip-flops':>11} {'latches':>8} {'memories':>9} {'pins':>7}")
    for module, count, kinds in levels:
        pins = count * sum(kinds.values())
        total += pins
        print(f"{module:<10} {count:>6} {kinds['ff']:>11} {kinds['latch']:>8} {kinds['memory']:>9} {pins:>7}")
    print(f"{'total':<10} {'':>6} {'':>11} {'':>8} {'':>9} {total:>7}")
    print()
    return total


# -----------------------------------------------------------------------------
# Timing logs
# -----------------------------------------------------------------------------

def read_log(path):
    run = {"unmeasured": [], "groups": {}}
    mode = corner = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match:
                run[match[1]] = float(match[4])
                mode, corner = match[2], match[3]
                continue
            match = PINS.match(line)
            if match:
                run["measured"], run["missing"] = int(match[3]), int(match[4])
                continue
            match = MISSING.match(line)
            if match:
                run["unmeasured"].append(match[3])
                continue
            match = SPREAD.match(line)
            if match:
                group = match[4] or "all"
                run["groups"][group] = {
                    "count": int(match[5]),
                    "spread": float(match[6]) if match[6] else None,
                    "first": (match[7], float(match[8])) if match[7] else None,
                    "last": (match[9], float(match[10])) if match[9] else None,
                }
    needed = ("setup_slack", "hold_slack", "measured")
    if any(name not in run for name in needed) or "all" not in run["groups"] \
            or len(run["unmeasured"]) != run["missing"]:
        raise ValueError(f"flat timing: {path} is incomplete")
    return mode, corner, run


def show(group):
    if group is None or group["spread"] is None:
        return "none"
    first, last = group["first"], group["last"]
    return f"{group['spread']:.3f} ns over {group['count']} pins, from {first[0]} ({first[1]:.3f}) " \
           f"to {last[0]} ({last[1]:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--level", choices=["top", "part"], required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    failures = 0
    try:
        expected = expected_pins(arguments)
    except (ValueError, OSError) as error:
        print(f"flat timing: {error}")
        return 1

    rows = []
    for log in arguments.logs:
        try:
            rows.append(read_log(log))
        except (ValueError, OSError) as error:
            print(error)
            failures += 1

    print("Slack, clock spread and clock pins by mode and corner:")
    print(f"{'mode':<8} {'corner':<6} {'setup':>8} {'hold':>8} {'skew':>7} {'top':>7} {'part':>7} "
          f"{'measured':>9} {'unmeasured':>11} {'expected':>9}")
    for mode, corner, run in rows:
        groups = run["groups"]
        spreads = [groups.get(name, {}).get("spread") for name in ("all", "top", "part")]
        text = [f"{value:.3f}" if value is not None else "--" for value in spreads]
        print(f"{mode:<8} {corner:<6} {run['setup_slack']:>8.3f} {run['hold_slack']:>8.3f} {text[0]:>7} "
              f"{text[1]:>7} {text[2]:>7} {run['measured']:>9} {run['missing']:>11} {expected:>9}")
    print()

    for mode, corner, run in rows:
        print(f"{mode} {corner}")
        print(f"  all sinks        {show(run['groups'].get('all'))}")
        print(f"  top sinks        {show(run['groups'].get('top'))}")
        print(f"  partition sinks  {show(run['groups'].get('part'))}")
        for pin in run["unmeasured"]:
            print(f"  unmeasured       {pin}")
    print()

    for mode, corner, run in rows:
        if run["setup_slack"] < 0:
            print(f"flat timing: {mode} {corner} misses setup by {-run['setup_slack']:.3f} ns")
            failures += 1
        if run["hold_slack"] < 0:
            print(f"flat timing: {mode} {corner} misses hold by {-run['hold_slack']:.3f} ns")
            failures += 1
        spread = run["groups"]["all"]["spread"]
        if spread is None or spread > arguments.skew_limit:
            print(f"flat timing: {mode} {corner} clock spread {spread} ns exceeds {arguments.skew_limit} ns")
            failures += 1
        if run["measured"] != expected:
            print(f"flat timing: {mode} {corner} measured {run['measured']} clock pins, "
                  f"the netlists hold {expected} registers and memories")
            failures += 1
        if run["missing"]:
            print(f"flat timing: {mode} {corner} left {run['missing']} clock pins unmeasured")

    if rows:
        print(f"flat_setup_slack {min(run['setup_slack'] for _, _, run in rows):.3f}")
        print(f"flat_hold_slack {min(run['hold_slack'] for _, _, run in rows):.3f}")
        spreads = [run["groups"]["all"]["spread"] for _, _, run in rows if run["groups"]["all"]["spread"] is not None]
        if spreads:
            print(f"flat_clock_skew {max(spreads):.3f}")
        print(f"flat_clock_pins {min(run['measured'] for _, _, run in rows)} of {expected}")
    if arguments.level == "part":
        print("flat timing: top not routed yet, the partition was timed alone")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
