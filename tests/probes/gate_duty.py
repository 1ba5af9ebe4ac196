#!/usr/bin/env python3
# =============================================================================
# gate_duty.py : flip-flop clock activity from gate duties
# =============================================================================

import argparse
import collections
import re
import sys

CELL_START = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
PIN        = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
FLOP_LINE  = re.compile(r"^\s*sg13g2_\w*df\w*\s")
GATE_LINE  = re.compile(r"^GATE\s+(\S+)\s+(\d+)\s+(\d+)\s*$")

PARTITIONS = 4


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_cells(path):
    cells = []
    cell = None
    with open(path) as netlist:
        for line in netlist:
            if cell is None:
                match = CELL_START.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    cell = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            if line.strip().startswith(");"):
                cells.append(cell)
                cell = None
                continue
            match = PIN.search(line)
            if match:
                cell[2][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
    return cells


def is_flop(kind):
    return kind.startswith("sg13g2_") and "df" in kind


def is_buffer(kind):
    return kind.startswith("sg13g2_buf") or kind.startswith("sg13g2_inv")


def clock_tree(path, root):
    """Gate, flop and macro loads of the clock, each with its source gate."""
    cells = read_cells(path)
    gate_of_net = {}
    driver = {}
    for kind, name, pins in cells:
        if kind.startswith("sg13g2_slgcp"):
            gate_of_net[pins["GCLK"]] = name[:-len(".u_cell")] if name.endswith(".u_cell") else name
        elif is_buffer(kind):
            output = pins.get("X", pins.get("Y"))
            driver[output] = pins.get("A")

    def source(net):
        seen = 0
        while net not in gate_of_net and net != root and net in driver and seen < 64:
            net = driver[net]
            seen += 1
        if net in gate_of_net:
            return gate_of_net[net]
        if net == root:
            return None
        raise SystemExit(f"{path}: clock net {net} reaches neither {root} nor a gate")

    gates = {}
    flops = collections.Counter()
    macros = collections.Counter()
    for kind, name, pins in cells:
        if kind.startswith("sg13g2_slgcp"):
            gate = name[:-len(".u_cell")] if name.endswith(".u_cell") else name
            gates[gate] = source(pins["CLK"])
        elif is_flop(kind):
            flops[(source(pins["CLK"]), unit_of(name))] += 1
        elif kind.startswith("RM_IHPSG13"):
            macros[(source(pins["A_CLK"]), unit_of(name))] += 1
    if not gates or not flops:
        raise SystemExit(f"{path}: no clock gates or no flip-flops found")
    with open(path) as netlist:
        listed = sum(1 for line in netlist if FLOP_LINE.match(line))
    if listed != sum(flops.values()):
        raise SystemExit(f"{path}: {listed} flip-flop cells listed, {sum(flops.values())} read")
    return gates, flops, macros


def unit_of(name):
    return name.split(".")[0] if "." in name else "(ports)"


# -----------------------------------------------------------------------------
# Probe log
# -----------------------------------------------------------------------------

def read_log(path):
    window = None
    case = None
    duty = {}
    with open(path) as log:
        for line in log:
            match = GATE_LINE.match(line)
            if match:
                name = match.group(1)
                name = name.split(".dut.", 1)[1].rsplit(".u_meter", 1)[0]
                duty[name] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("WINDOW "):
                window = int(line.split()[1])
            elif line.startswith("CASE "):
                case = line.split()[1]
    if not window or not duty or case is None:
        raise SystemExit(f"{path}: incomplete probe log")
    return case, window, duty


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

def scope_activity(tree, duty, window, prefix):
    """Flop, gate and macro clock activity of one level, by unit."""
    gates, flops, macros = tree

    def output_duty(gate):
        key = prefix + gate
        if key not in duty:
            raise SystemExit(f"gate {key} of the netlist has no probe count")
        return duty[key][1] / window

    def source_duty(source):
        return 1.0 if source is None else output_duty(source)

    units = collections.defaultdict(lambda: collections.Counter())
    for (source, unit), count in flops.items():
        units[unit]["flops"] += count
        units[unit]["flop_activity"] += count * source_duty(source)
        if source is None:
            units[unit]["ungated"] += count
    for gate, source in gates.items():
        unit = unit_of(gate)
        units[unit]["gates"] += 1
        units[unit]["gate_activity"] += source_duty(source)
        units[unit]["gate_output"] += output_duty(gate)
    for (source, unit), count in macros.items():
        units[unit]["macros"] += count
        units[unit]["macro_activity"] += count * source_duty(source)
    probe_gates = {name[len(prefix):] for name in duty if name.startswith(prefix)
                   and (prefix or not name.startswith("u_part"))}
    missing = probe_gates - set(gates)
    if missing:
        raise SystemExit(f"probe gates missing from the netlist: {sorted(missing)[:5]}")
    return units


def total(units, field):
    return sum(unit[field] for unit in units.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--top", required=True, help="top netlist with partition boxes")
    parser.add_argument("--reference", default="full_load", help="case the ratios refer to")
    parser.add_argument("logs", nargs="+", help="probe logs")
    args = parser.parse_args()

    part_tree = clock_tree(args.part, "clk")
    top_tree = clock_tree(args.top, "clk")

    results = {}
    for path in args.logs:
        case, window, duty = read_log(path)
        levels = {"top": scope_activity(top_tree, duty, window, "")}
        for part in range(PARTITIONS):
            levels[f"u_part{part}"] = scope_activity(part_tree, duty, window, f"u_part{part}.")
        results[case] = levels
    if args.reference not in results:
        raise SystemExit(f"no log of the reference case {args.reference}")
    cases = list(results)

    # Units of partition 0 and of the top
    for level in ("u_part0", "top"):
        print(f"== {level}: flip-flop clock activity (flip-flops clocked per cycle)")
        header = f"{'unit':<16}{'flops':>7}{'ungated':>8}{'gates':>6}"
        header += "".join(f"{case:>15}" for case in cases)
        print(header)
        units = results[args.reference][level]
        for unit in sorted(units):
            row = f"{unit:<16}{units[unit]['flops']:>7}{units[unit]['ungated']:>8}{units[unit]['gates']:>6}"
            row += "".join(f"{results[case][level][unit]['flop_activity']:>15.1f}" for case in cases)
            print(row)
        row = f"{'total':<16}{total(units, 'flops'):>7}{total(units, 'ungated'):>8}{total(units, 'gates'):>6}"
        row += "".join(f"{total(results[case][level], 'flop_activity'):>15.1f}" for case in cases)
        print(row)
        print()

    # Ratios
    print("== activity against " + args.reference)
    print(f"{'case':<16}{'level':<10}{'flop act':>10}{'per flop':>10}{'ratio':>8}"
          f"{'gate CLK':>10}{'ratio':>8}{'macro CLK':>10}")
    for case in cases:
        for level in ["u_part0", "top", "design"]:
            if level == "design":
                levels = results[case].values()
                reference = results[args.reference].values()
            else:
                levels = [results[case][level]]
                reference = [results[args.reference][level]]
            flops = sum(total(units, "flops") for units in levels)
            flop_activity = sum(total(units, "flop_activity") for units in levels)
            gate_activity = sum(total(units, "gate_activity") for units in levels)
            macro_activity = sum(total(units, "macro_activity") for units in levels)
            reference_flop = sum(total(units, "flop_activity") for units in reference)
            reference_gate = sum(total(units, "gate_activity") for units in reference)
            print(f"{case:<16}{level:<10}{flop_activity:>10.1f}{flop_activity / flops:>10.4f}"
                  f"{flop_activity / reference_flop:>8.3f}{gate_activity:>10.1f}"
                  f"{gate_activity / reference_gate:>8.3f}{macro_activity:>10.2f}")
            print(f"FIGURE {case}_{level}_flop_activity_ratio {flop_activity / reference_flop:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
