# =============================================================================
# scan_chains.py : scan chain description for the tester
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

from scan_netlist import NetlistError, Design, is_spare, source_port, trace_chains

FORMAT = """\
Format: plain text, one record a line, fields separated by spaces. A line
that starts with '#' is a comment. The records are

  design NAME
  pin NAME SHIFT CAPTURE          level of an input in shift and in capture
  clock NAME SHIFT_NS CAPTURE_NS PULSES
  chain NAME SCAN_IN SCAN_OUT LENGTH
  cell POSITION KIND INSTANCE INVERT_IN INVERT_OUT
  end NAME

A pin level is 0 or 1. The clock shifts at SHIFT_NS and gives PULSES
capture pulses CAPTURE_NS apart, with scan_en at its capture level. Inputs
not listed are held constant through capture, and the expected response
depends on their levels.

LENGTH counts the flip-flops of a chain, which is the number of shift
cycles of a load or an unload. The cell records follow their chain record
in shift order, from SCAN_IN to SCAN_OUT. KIND is flop or latch. POSITION
counts the flip-flops from 0 at SCAN_IN. A lockup latch holds no bit at a
shift edge and takes the position of the flip-flop before it. INSTANCE is
the hierarchical instance name, with '/' between levels. INVERT_IN is 1
where the path from SCAN_IN to the cell's scan input has an odd number of
inverters, and INVERT_OUT is 1 where the path from the cell's output to
SCAN_OUT has.

Loading LENGTH bits, the bit driven at SCAN_IN before shift edge k (from 0)
ends in the flip-flop at position LENGTH - 1 - k, inverted where INVERT_IN
is 1. After capture, the bit at SCAN_OUT before shift edge k is the state
of the flip-flop at position LENGTH - 1 - k, inverted where INVERT_OUT is 1.
"""


# -----------------------------------------------------------------------------
# Test pin settings
# -----------------------------------------------------------------------------

def read_mode(path):
    text = open(path).read()
    clocks = re.findall(r"^\s*create_clock\s+.*?-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text, re.M)
    cases = re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text, re.M)
    if len(clocks) != 1 or not cases:
        raise NetlistError(f"{path}: expected one port clock and case settings")
    return clocks[0], {port: level for level, port in cases}


def pin_settings(shift_sdc, capture_sdc, holds):
    (shift_period, clock), shift = read_mode(shift_sdc)
    (capture_period, capture_clock), capture = read_mode(capture_sdc)
    if clock != capture_clock or set(shift) != set(capture):
        raise NetlistError(f"{shift_sdc} and {capture_sdc} set different pins")
    pins = [(port, shift[port], capture[port]) for port in sorted(shift)]
    for item in holds:
        port, level = item.split("=")
        pins.append((port, level, level))
    return pins, (clock, shift_period, capture_period)


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

def write_chains(path, design, chains, pins, clock, pulses, netlists, origins):
    lines = [f"# {design.top.name} scan chains"]
    lines.append("# Written by scripts/scan_chains.py from the netlists below, not by hand.")
    for netlist, origin in zip(netlists, origins):
        digest = hashlib.sha256(open(netlist, "rb").read()).hexdigest()
        lines.append(f"#   {origin} sha256 {digest}")
    lines.append("#")
    lines.extend(f"# {line}".rstrip() for line in FORMAT.splitlines())
    lines.append("")
    lines.append(f"design {design.top.name}")
    for port, shift, capture in pins:
        design.port(port)
        lines.append(f"pin {port} {shift} {capture}")
    design.port(clock[0])
    lines.append(f"clock {clock[0]} {clock[1]} {clock[2]} {pulses}")
    for chain in chains:
        lines.append("")
        lines.append(f"chain {chain.name} {chain.scan_in} {chain.scan_out} {len(chain.flops)}")
        position = -1
        for element in chain.elements:
            if element.kind == "flop":
                position += 1
            lines.append(f"cell {max(position, 0)} {element.kind} {element.instance.name} "
                         f"{int(element.inversion)} {int(element.out_inversion)}")
        lines.append(f"end {chain.name}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--capture-sdc", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=LEVEL in shift and capture")
    parser.add_argument("--pulses", type=int, default=2)
    parser.add_argument("--origin", action="append", help="name given for each netlist in the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    origins = arguments.origin or arguments.netlist
    if len(origins) != len(arguments.netlist):
        print("scan chains: give one --origin for each --netlist")
        return 1

    try:
        design = Design(arguments.netlist, arguments.liberty, arguments.top)
        chains = trace_chains(design)
        pins, clock = pin_settings(arguments.shift_sdc, arguments.capture_sdc, arguments.hold)

        # Every scan enable from the scan_en port, without inversion
        scan_enable = dict((port, shift) for port, shift, _ in pins).get("scan_en")
        for instance in design.instances:
            if instance.cell.scan and not is_spare(instance):
                source, inverted = source_port(design, instance.pins["SCE"])
                if source != "scan_en" or inverted:
                    raise NetlistError(f"{instance.name} takes its scan enable from {source}")
        if scan_enable != "1":
            raise NetlistError("the shift constraints do not set scan_en to 1")

        write_chains(arguments.out, design, chains, pins, clock, arguments.pulses, arguments.netlist, origins)
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}")
        return 1

    flops = sum(len(chain.flops) for chain in chains)
    latches = sum(len(chain.elements) - len(chain.flops) for chain in chains)
    lengths = [len(chain.flops) for chain in chains]
    print(f"scan chains: {design.top.name} {len(chains)} chains, {flops} flip-flops, {latches} lockup latches, "
          f"lengths {min(lengths)} to {max(lengths)}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
