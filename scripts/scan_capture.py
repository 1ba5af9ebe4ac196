# =============================================================================
# scan_capture.py : expected capture response and unload compare
# =============================================================================

import argparse
import os
import random
import re
import sys
from collections import Counter

from scan_netlist import NetlistError, Design, compile_function, is_spare

# Control inputs that the bench drives itself
BENCH_PORTS = ("clk", "scan_en", "scan_in", "scan_out")


# -----------------------------------------------------------------------------
# Chain description
# -----------------------------------------------------------------------------

class Description:
    def __init__(self, path):
        self.pins = {}
        self.chains = []
        self.clock = None
        self.design = None
        chain = None
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "design" and len(fields) == 2:
                self.design = fields[1]
            elif kind == "pin" and len(fields) == 4:
                self.pins[fields[1]] = (fields[2], fields[3])
            elif kind == "clock" and len(fields) == 5:
                self.clock = (fields[1], float(fields[2]), float(fields[3]), int(fields[4]))
            elif kind == "chain" and len(fields) == 5 and chain is None:
                chain = {"name": fields[1], "in": fields[2], "out": fields[3], "length": int(fields[4]), "cells": []}
            elif kind == "cell" and len(fields) == 6 and chain is not None:
                chain["cells"].append((int(fields[1]), fields[2], fields[3], int(fields[4]), int(fields[5])))
            elif kind == "end" and chain is not None and fields[1:] == [chain["name"]]:
                flops = [cell for cell in chain["cells"] if cell[1] == "flop"]
                if len(flops) != chain["length"] or [cell[0] for cell in flops] != list(range(chain["length"])):
                    raise NetlistError(f"{path}:{number}: chain {chain['name']} does not hold {chain['length']} flip-flops")
                chain["flops"] = flops
                self.chains.append(chain)
                chain = None
            else:
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
        if chain is not None or not self.chains or self.clock is None or self.design is None:
            raise NetlistError(f"{path}: incomplete description")
        self.cycles = max(chain["length"] for chain in self.chains)


# -----------------------------------------------------------------------------
# Reference capture
# -----------------------------------------------------------------------------

def mux(select, one, zero):
    return ((select[0] & one[0]) | (select[1] & zero[0]),
            (select[0] & one[1]) | (select[1] & zero[1]))


def force(value, clear, preset):
    high, low = value
    if clear is not None:
        high, low = high & clear[1], low | clear[0]
    if preset is not None:
        high, low = high | preset[0], low & preset[1]
    return high, low


# The next-state expression of a state table: the rows that give H, and
# the rows that keep the state, in sum-of-products form.
def table_expression(table, state):
    inputs = table.arguments[0].split()
    terms = []
    for row in table.attributes["table"].split(","):
        row = row.split(":")
        if len(row) != 3:
            raise NetlistError(f"cannot read state table row {row}")
        levels, current, after = row[0].split(), row[1].strip(), row[2].strip()
        literals = [name if level == "H" else f"!{name}" for name, level in zip(inputs, levels) if level != "-"]
        if current in ("L", "H"):
            literals.append(state if current == "H" else f"!{state}")
        if after == "H":
            terms.append("*".join(literals) or "1")
        elif after == "N":
            terms.append("*".join(literals + [state]))
        elif after != "L":
            raise NetlistError(f"state table output {after} is not supported")
    return "+".join(f"({term})" for term in terms) or "0"


class Reference:
    def __init__(self, design, patterns):
        self.design = design
        self.mask = (1 << patterns) - 1
        count = len(design.net_names)
        self.unknown = count
        self.high = [0] * (count + 1)
        self.low = [0] * (count + 1)
        self.high[self.unknown] = self.low[self.unknown] = -1
        self.flops = []
        self.steps = []
        self.unknown_sources = Counter()

        for net in design.constants.values():
            level = design.net_names[net] == "1'b1"
            self.high[net], self.low[net] = (-1, 0) if level else (0, -1)

        # Nets that nothing drives stay unknown
        driven = set(design.inputs) | set(design.constants.values())
        driven.update(net for net, driver in enumerate(design.drivers) if driver is not None)
        for net in range(count):
            if net not in driven and design.loads[net]:
                self.high[net] = self.low[net] = -1
                self.unknown_sources["undriven net"] += 1

        nodes = []
        for index, instance in enumerate(design.instances):
            cell = instance.cell
            if cell.kind == "flop":
                self.flops.append(self.sequential(instance))
                if not cell.scan:
                    self.unknown_sources["non-scan flip-flop"] += 1
            elif cell.kind in ("logic", "latch"):
                nodes.append(index)
            elif cell.kind == "opaque":
                for pin, net in instance.pins.items():
                    if cell.pin_direction(pin) == "output":
                        self.high[net] = self.low[net] = -1
                        self.unknown_sources[f"{cell.name} output"] += 1
        self.flop_index = {flop["name"]: position for position, flop in enumerate(self.flops)}
        for index in self.order(nodes):
            instance = design.instances[index]
            if instance.cell.kind == "latch":
                self.steps.append(("latch", self.sequential(instance)))
            else:
                for pin in instance.cell.outputs:
                    if pin in instance.pins:
                        function, names = instance.cell.compiled[pin]
                        self.steps.append(("logic", function, self.nets(instance, names), instance.pins[pin]))

    def nets(self, instance, names, state=None):
        nets = []
        for name in names:
            if state and name in state:
                nets.append(state[name])
            else:
                nets.append(instance.pins.get(name, self.unknown))
        return nets

    def internal(self):
        self.high.append(-1)
        self.low.append(-1)
        return len(self.high) - 1

    def sequential(self, instance):
        cell = instance.cell
        group = (cell.flop or cell.latch or cell.table)[0]
        if cell.table:
            state = {group.arguments[1].strip(): self.internal()}
        else:
            state = {group.arguments[0]: self.internal(), group.arguments[1]: self.internal()}

        def expression(text):
            if text is None:
                return None
            function, names = compile_function(text)
            return function, self.nets(instance, names, state)

        record = {"name": instance.name, "instance": instance, "state": list(state.values())}
        if cell.table:
            name = group.arguments[1].strip()
            record["next"] = expression(table_expression(group, name))
        elif cell.flop:
            record["clock"] = expression(group.attributes["clocked_on"])
            record["next"] = expression(group.attributes["next_state"])
        else:
            record["enable"] = expression(group.attributes["enable"])
            record["next"] = expression(group.attributes["data_in"])
        record["clear"] = expression(group.attributes.get("clear"))
        record["preset"] = expression(group.attributes.get("preset"))
        if record["clear"] and record["preset"]:
            raise NetlistError(f"{instance.name}: a cell with both clear and preset is not supported")
        record["outputs"] = [(cell.compiled[pin][0], self.nets(instance, cell.compiled[pin][1], state), instance.pins[pin])
                             for pin in cell.outputs if pin in instance.pins]
        return record

    # Logic and latches in an order where every input is computed first
    def order(self, nodes):
        design = self.design
        producer = {}
        for index in nodes:
            instance = design.instances[index]
            for pin in instance.cell.outputs:
                if pin in instance.pins:
                    producer[instance.pins[pin]] = index
        waiting = {}
        users = {}
        for index in nodes:
            instance = design.instances[index]
            sources = {producer[net] for pin, net in instance.pins.items()
                       if instance.cell.pin_direction(pin) != "output" and net in producer}
            sources.discard(index)
            waiting[index] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(index)
        ready = [index for index in nodes if waiting[index] == 0]
        result = []
        while ready:
            index = ready.pop()
            result.append(index)
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(result) != len(nodes):
            stuck = next(index for index in nodes if waiting[index])
            raise NetlistError(f"combinational loop through {design.instances[stuck].name}")
        return result

    def value(self, expression):
        function, nets = expression
        return function(self.high, self.low, nets)

    def set(self, net, value):
        self.high[net], self.low[net] = value

    def outputs(self, record):
        for function, nets, net in record["outputs"]:
            self.set(net, function(self.high, self.low, nets))

    # One settled level of the clock
    def phase(self):
        high, low = self.high, self.low
        for flop in self.flops:
            self.outputs(flop)
        for step in self.steps:
            if step[0] == "logic":
                _, function, nets, net = step
                high[net], low[net] = function(high, low, nets)
                continue
            record = step[1]
            state = record["state"][0]
            current = (high[state], low[state])
            following = self.value(record["next"])
            if "enable" in record:
                following = mux(self.value(record["enable"]), following, current)
            following = force(following, record["clear"] and self.value(record["clear"]),
                              record["preset"] and self.value(record["preset"]))
            self.set(state, following)
            if len(record["state"]) > 1:
                self.set(record["state"][1], (following[1], following[0]))
            self.outputs(record)

    def pulse(self, clock):
        self.set(clock, (0, -1))
        self.phase()
        sampled = []
        for flop in self.flops:
            sampled.append((self.value(flop["clock"]), self.value(flop["next"]),
                            flop["clear"] and self.value(flop["clear"]),
                            flop["preset"] and self.value(flop["preset"])))
        self.set(clock, (-1, 0))
        self.phase()
        for flop, (before, following, clear, preset) in zip(self.flops, sampled):
            after = self.value(flop["clock"])
            rise = (before[1] & after[0], before[0] | after[1])
            state = flop["state"][0]
            value = mux(rise, following, (self.high[state], self.low[state]))
            if clear:
                later = self.value(flop["clear"])
                clear = (clear[0] | later[0], clear[1] & later[1])
            if preset:
                later = self.value(flop["preset"])
                preset = (preset[0] | later[0], preset[1] & later[1])
            value = force(value, clear, preset)
            self.set(state, value)
            self.set(flop["state"][1], (value[1], value[0]))
        self.set(clock, (0, -1))

    def load(self, name, bits):
        flop = self.flops[self.flop_index[name]]
        self.set(flop["state"][0], (bits, ~bits & self.mask))
        self.set(flop["state"][1], (~bits & self.mask, bits))

    def read(self, name, pattern):
        state = self.flops[self.flop_index[name]]["state"][0]
        high = self.high[state] >> pattern & 1
        low = self.low[state] >> pattern & 1
        return "x" if high and low else "1" if high else "0" if low else "-"


# -----------------------------------------------------------------------------
# Bench files
# -----------------------------------------------------------------------------

def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path + ".part", "w") as output:
        output.write(text)
    os.replace(path + ".part", path)


def held_inputs(design, description):
    held = []
    for port in design.top.ports:
        if design.top.directions[port] != "input" or port in BENCH_PORTS:
            continue
        held.extend(design.top.bits(port))
    for port, (shift, capture) in description.pins.items():
        if port in BENCH_PORTS:
            continue
        if shift != capture:
            raise NetlistError(f"the bench holds {port} at one level, the description gives {shift} and {capture}")
    return held


# The bench's settings go into a top module rather than onto the command
# line, since hierarchical builds drop parameters given there.
def write_bench(path, design, held, chains, settings):
    lines = ["// written by scripts/scan_capture.py from the netlist's ports and the chain description",
             "module scan_capture_top;",
             "  scan_capture #(",
             ",\n".join(f"    .{name} ({value})" for name, value in settings),
             "  ) u_bench ();",
             "endmodule",
             "",
             "module scan_capture_dut (",
             "  input  logic clk,",
             "  input  logic scan_en,",
             f"  input  logic [{chains - 1}:0] scan_in,",
             f"  output logic [{chains - 1}:0] scan_out,",
             f"  input  logic [{len(held) - 1}:0] held",
             ");",
             f"  {design.top.name} u_dut ("]
    connections = [".clk (clk)", ".scan_en (scan_en)", ".scan_in (scan_in)", ".scan_out (scan_out)"]
    for port in design.top.ports:
        if port in BENCH_PORTS:
            continue
        if design.top.directions[port] == "input":
            bits = [f"held[{held.index(bit)}]" for bit in design.top.bits(port)]
            connections.append(f".{port} ({{{', '.join(bits)}}})")
        else:
            connections.append(f".{port} ()")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("endmodule")
    write_if_changed(path, "\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Prepare
# -----------------------------------------------------------------------------

def prepare(arguments):
    description = Description(arguments.chains)
    design = Design(arguments.netlist, arguments.liberty, description.design)
    patterns = arguments.patterns
    chains = description.chains
    cycles = description.cycles
    generator = random.Random(arguments.seed)

    # The description against the netlist
    scan_flops = {instance.name for instance in design.instances if instance.cell.scan and not is_spare(instance)}
    listed = [cell[2] for chain in chains for cell in chain["flops"]]
    if len(set(listed)) != len(listed) or set(listed) != scan_flops:
        raise NetlistError(f"the description lists {len(set(listed))} flip-flops, the netlist has {len(scan_flops)}")
    for number, chain in enumerate(chains):
        if (chain["in"], chain["out"]) != (f"scan_in[{number}]", f"scan_out[{number}]"):
            raise NetlistError(f"chain {chain['name']} runs from {chain['in']} to {chain['out']}, not bit {number}")
    clock_port, shift_ns, capture_ns, pulses = description.clock
    for port in description.pins:
        design.port(port)
    if description.pins.get("scan_en") != ("1", "0"):
        raise NetlistError("the description does not set scan_en to 1 in shift and 0 in capture")

    # Load states and held inputs
    reference = Reference(design, patterns)
    loads = {name: generator.getrandbits(patterns) for name in listed}
    held = held_inputs(design, description)
    levels = {}
    for bit in held:
        port = bit.split("[")[0]
        levels[bit] = int(description.pins[port][1]) if port in description.pins else generator.getrandbits(1)

    # Expected state after the capture pulses
    for bit, level in levels.items():
        reference.set(design.port(bit), (-1, 0) if level else (0, -1))
    for bit in design.top.bits("scan_in"):
        reference.set(design.port(bit), (0, -1))
    reference.set(design.port("scan_en"), (0, -1))
    for name, bits in loads.items():
        reference.load(name, bits)
    for _ in range(pulses):
        reference.pulse(design.port(clock_port))
    changed = 0
    unknown = []
    for name, bits in loads.items():
        values = [reference.read(name, pattern) for pattern in range(patterns)]
        changed += sum(value in "01" and int(value) != bits >> pattern & 1 for pattern, value in enumerate(values))
        if "x" in values:
            unknown.append(f"{name} {''.join(values)}")

    # Shift stream: pattern p is driven during shift sequence p, and its
    # response leaves during sequence p + 1.
    stream = [[0] * len(chains) for _ in range((patterns + 1) * cycles)]
    expected = []
    for number, chain in enumerate(chains):
        length = chain["length"]
        for pattern in range(patterns + 1):
            for cycle in range(cycles):
                position = cycles - 1 - cycle
                if pattern < patterns and position < length:
                    _, _, name, invert_in, _ = chain["flops"][position]
                    bit = (loads[name] >> pattern & 1) ^ invert_in
                else:
                    bit = generator.getrandbits(1)
                stream[pattern * cycles + cycle][number] = bit
        for pattern in range(patterns):
            bits = []
            for cycle in range(length):
                _, _, name, _, invert_out = chain["flops"][length - 1 - cycle]
                bit = reference.read(name, pattern)
                bits.append(str(int(bit) ^ invert_out) if bit in "01" else bit)
            expected.append(f"expect {pattern} {number} {''.join(bits)}")

    # Bench files
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as output:
        for row in stream:
            output.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(arguments.out, "held.mem"), "w") as output:
        output.write("".join(str(levels[bit]) for bit in reversed(held)) + "\n")
    settings = [("CHAINS", len(chains)), ("CYCLES", cycles), ("PATTERNS", patterns), ("HELD", len(held)),
                ("PULSES", pulses), ("SHIFT_NS", shift_ns), ("CAPTURE_NS", capture_ns)]
    write_bench(os.path.join(arguments.out, "bench.sv"), design, held, len(chains), settings)
    with open(os.path.join(arguments.out, "unknown.txt"), "w") as output:
        output.write("# flip-flops unknown after capture in the reference, with their state in each pattern\n")
        output.write("\n".join(sorted(unknown)) + "\n")
    sources = ", ".join(f"{count} {name}s" for name, count in sorted(reference.unknown_sources.items())) or "none"
    with open(os.path.join(arguments.out, "expect.txt"), "w") as output:
        output.write(f"design {description.design}\n")
        output.write(f"patterns {patterns}\n")
        output.write(f"seed {arguments.seed}\n")
        output.write(f"flops {len(listed)}\n")
        output.write(f"changed {changed}\n")
        output.write(f"unknown_sources {sources}\n")
        output.write("\n".join(expected) + "\n")
    print(f"scan capture: {description.design} reference for {patterns} patterns of {len(listed)} flip-flops, "
          f"{len(chains)} chains of up to {cycles}, unknown sources: {sources}")


# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

def check(arguments):
    header = {}
    expected = {}
    for line in open(arguments.expect):
        fields = line.split(None, 1)
        if fields[0] == "expect":
            pattern, chain, bits = fields[1].split()
            expected[(int(pattern), int(chain))] = bits
        else:
            header[fields[0]] = fields[1].strip()
    unloaded = {}
    finished = False
    for line in open(arguments.log):
        match = re.match(r"unload (\d+) (\d+) (\S+)$", line.strip())
        if match:
            unloaded[(int(match[1]), int(match[2]))] = match[3]
        if line.startswith("scan_capture_done"):
            finished = True

    names = {}
    if arguments.chains:
        for number, chain in enumerate(Description(arguments.chains).chains):
            for position, _, name, _, _ in chain["flops"]:
                names[(number, position)] = name

    patterns = int(header["patterns"])
    flops = int(header["flops"])
    chains = sorted({chain for _, chain in expected})
    failures = []
    listed = []
    compared = unknown = 0
    unknown_flops = Counter()
    missed = Counter()
    for pattern in range(patterns):
        for chain in chains:
            want = expected[(pattern, chain)]
            got = unloaded.get((pattern, chain))
            if got is None or len(got) < len(want):
                failures.append(f"scan_capture_fail pattern {pattern} chain {chain}: no full unload in the log")
                continue
            for position, (bit, seen) in enumerate(zip(want, got)):
                if bit == "x":
                    unknown += 1
                    unknown_flops[(chain, position)] += 1
                    continue
                compared += 1
                if seen != bit:
                    missed[(pattern, chain)] += 1
                    flop = len(want) - 1 - position
                    listed.append(f"pattern {pattern} chain {chain} position {flop} "
                                  f"{names.get((chain, flop), '')}: unloaded {seen}, expected {bit}")

    mismatches = sum(missed.values())
    print(f"scan_capture_design {header['design']}")
    print(f"scan_capture_chains {len(chains)}")
    print(f"scan_capture_flops {flops}")
    print(f"scan_capture_patterns {patterns} (seed {header['seed']})")
    print(f"scan_capture_bits_compared {compared}")
    print(f"scan_capture_bits_unknown {unknown}")
    print(f"scan_capture_bits_changed_by_capture {header['changed']}")
    never = sum(count == patterns for count in unknown_flops.values())
    print(f"scan_capture_flops_compared_every_pattern {flops - len(unknown_flops)}")
    print(f"scan_capture_flops_compared_some_patterns {len(unknown_flops) - never}")
    print(f"scan_capture_flops_never_compared {never}")
    print(f"scan_capture_unknown_sources {header['unknown_sources']}")
    print(f"scan_capture_mismatches {mismatches}")
    for (pattern, chain), count in sorted(missed.items()):
        print(f"scan_capture_mismatch_count pattern {pattern} chain {chain}: {count}")
    for line in failures + [f"scan_capture_fail {line}" for line in listed[:20]]:
        print(line)
    if arguments.list:
        with open(arguments.list, "w") as output:
            output.write("".join(f"{line}\n" for line in listed))
    if not finished:
        print("scan_capture_fail the bench did not finish")
    passed = finished and not failures and not listed and compared > 0
    print("scan capture: " + ("pass" if passed else "FAIL") +
          f", {compared} bits compared, {mismatches} differ, {unknown} unknown in the reference")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "check"])
    parser.add_argument("--chains")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    parser.add_argument("--expect")
    parser.add_argument("--log")
    parser.add_argument("--list", help="file for every differing bit")
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
