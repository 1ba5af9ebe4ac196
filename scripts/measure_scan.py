# =============================================================================
# measure_scan.py : scan chain lengths from the netlist and shift check
# =============================================================================

import argparse
import re
import sys

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
BUS = re.compile(r"^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)

# Cells that pass the scan bit on unchanged, and the one that inverts it
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERT_CELLS = re.compile(r"sg13g2_inv_\w*")
LATCH_CELLS = re.compile(r"sg13g2_dl\w*")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w*")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_bits(expression, buses):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(split_bits(part, buses))
        return bits
    name = clean(expression)
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.buses = {match[3]: (int(match[1]), int(match[2])) for match in BUS.findall(body)}
        self.loads = {}
        self.cells = {}
        self.aliases = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            instance = clean(instance)
            connections = {}
            for pin, expression in PIN.findall(pins.strip()):
                bits = split_bits(expression, self.buses) if expression else []
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            self.cells[instance] = (cell, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((instance, pin))
        for left, right in ASSIGN.findall(body):
            for target, source in zip(split_bits(left, self.buses), split_bits(right, self.buses)):
                self.loads.setdefault(source, []).append(("assign", target))


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for name, body in MODULE.findall(text):
            if name not in modules:
                modules[name] = Module(name, body)
    return modules


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

# From a net, the scan pins that it reaches through buffers, with the
# polarity of the path. Functional loads end the search.
def scan_loads(module, net, modules):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance == "assign":
                pending.append((pin, inverted))
                continue
            cell, connections = module.cells[instance]
            if SCAN_FLOPS.fullmatch(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif LATCH_CELLS.fullmatch(cell) and pin == "D":
                found.append(("latch", instance, inverted))
            elif cell in modules and pin.startswith("scan_in"):
                found.append(("block", (instance, pin), inverted))
            elif PASS_CELLS.fullmatch(cell) and pin == "A":
                pending.append((connections["X"], inverted))
            elif INVERT_CELLS.fullmatch(cell) and pin == "A":
                pending.append((connections["Y"], not inverted))
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
    return found


# Follows one chain from a scan input port to its scan output port, and
# returns its length in flip-flops and its polarity.
def trace_chain(module, modules, port):
    length = 0
    inverted = False
    net = port
    while True:
        found = scan_loads(module, net, modules)
        if len(found) != 1:
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            raise ValueError(f"{module.name}: chain from {port} reaches {names} after {length} flip-flops")
        kind, item, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            return length, inverted, item
        if kind == "block":
            instance, pin = item
            cell, connections = module.cells[instance]
            inner_length, inner_inverted, inner_end = trace_chain(modules[cell], modules, pin)
            length += inner_length
            inverted ^= inner_inverted
            net = connections[inner_end]
            continue
        cell, connections = module.cells[item]
        if kind == "flop":
            length += 1
        net = connections["Q"]


def chain_lengths(paths, top):
    modules = read_modules(paths)
    module = modules[top]
    chains = {}
    ports = sorted((net for net in module.loads if re.fullmatch(r"scan_in\[\d+\]", net)),
                   key=lambda net: int(net[8:-1]))
    for port in ports:
        length, inverted, end = trace_chain(module, modules, port)
        chains[int(port[8:-1])] = (length, inverted, end)
    return chains


# -----------------------------------------------------------------------------
# Shift check
# -----------------------------------------------------------------------------

# The output after n edges is the input driven before edge n - L + 1, which
# the bench records one place earlier, so the offset between the two bit
# strings is the chain length itself.
def shift_delay(bits_in, bits_out, inverted, minimum_overlap):
    if inverted:
        bits_in = bits_in.translate(str.maketrans("01", "10"))
    for delay in range(0, len(bits_in) - minimum_overlap + 1):
        if bits_out[delay:] == bits_in[:len(bits_in) - delay]:
            return delay
    return None


def read_bits(log):
    bits = {}
    for line in open(log):
        match = re.match(r"scan_(in|out)_bits (\d+) ([01xz]+)", line)
        if match:
            bits[(match[1], int(match[2]))] = match[3]
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["lengths", "check"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--log")
    parser.add_argument("--expect", action="append", default=[],
                        help="CHAIN=LENGTH in place of the traced length")
    parser.add_argument("--overlap", type=int, default=200)
    arguments = parser.parse_args()

    try:
        chains = chain_lengths(arguments.netlist, arguments.top)
    except ValueError as error:
        print(f"scan: {error}")
        return 1
    if not chains:
        print("scan: no scan_in ports found")
        return 1

    if arguments.command == "lengths":
        print(max(length for length, _, _ in chains.values()))
        return 0

    for item in arguments.expect:
        chain, length = item.split("=")
        chains[int(chain)] = (int(length),) + chains[int(chain)][1:]

    bits = read_bits(arguments.log)
    failures = 0
    for chain, (length, inverted, end) in sorted(chains.items()):
        print(f"scan_chain_length_{chain} {length}")
        bits_in = bits.get(("in", chain))
        bits_out = bits.get(("out", chain))
        if bits_in is None or bits_out is None:
            print(f"scan_shift_fail {chain} no simulation record")
            failures += 1
            continue
        if len(bits_in) < length + arguments.overlap:
            print(f"scan_shift_fail {chain} run of {len(bits_in)} cycles is too short")
            failures += 1
            continue
        delay = shift_delay(bits_in, bits_out, inverted, arguments.overlap)
        if delay == length:
            print(f"scan_shift_pass {chain}")
        else:
            print(f"scan_shift_fail {chain} sequence leaves after {delay} cycles, expected {length}")
            failures += 1

    print(f"scan: {len(chains) - failures} of {len(chains)} chains pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
