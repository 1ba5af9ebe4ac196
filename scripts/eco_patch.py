#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch from two netlists onto a routed layout
# =============================================================================

"""Writes the Tcl patch that takes a new RTL's changed logic into a routed database.

The registers, macros and ports of the release netlist and of the new netlist
are matched by name. Every register, macro or port input whose fan-in cone
differs between the two is a changed sink. Its cone is copied from the new
netlist into the layout, stopping at any net whose logic the release netlist
already has (found by a structural hash whose leaves are registers, macros,
ports and constants). Cells of the layout that then drive nothing are swept.
"""

import argparse
import collections
import hashlib
import math
import re
import sys

sys.setrecursionlimit(200000)

LEAF_KINDS = ("dfr", "sdfr", "dll", "lgcp")
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BUFFER_RE = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_RE = re.compile(r"^sg13g2_inv_")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
FANOUT_LIMIT = 8
LEAF_REACH = 150000
TREE_BUFFER = "sg13g2_buf_4"
CLOCK_TREE_BUFFER = "sg13g2_buf_8"
# The weakest start clock buffer or inverter that a new clock branch hangs from
CLOCK_SOURCE_STRENGTH = 4
STRENGTH_RE = re.compile(r"_(?:buf|inv)_(\d+)$")
GATE_COPY_SINKS = 128
# A new clock gate drives its registers through a buffer of its own; the
# gate and its registers are placed as one group of at most this many
GATED_GROUP_LIMIT = 2 * FANOUT_LIMIT


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------

class Liberty:
    def __init__(self, paths):
        self.directions = collections.defaultdict(dict)
        self.functions = collections.defaultdict(dict)
        cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
        pin_re = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
        dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
        function_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
        for path in paths:
            cell = None
            pin = None
            with open(path) as handle:
                for line in handle:
                    match = cell_re.match(line)
                    if match:
                        cell = match.group(1)
                        pin = None
                        continue
                    match = pin_re.match(line)
                    if match and cell:
                        pin = match.group(2)
                        continue
                    match = dir_re.match(line)
                    if match and cell and pin:
                        self.directions[cell].setdefault(pin, match.group(1))
                        continue
                    match = function_re.match(line)
                    if match and cell and pin:
                        self.functions[cell].setdefault(pin, match.group(1))
        self.compiled = {}

    def evaluator(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions[cell].get(pin)
            if text is None:
                raise SystemExit(f"no function for {cell}/{pin}")
            expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"value['\1']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = eval("lambda value: " + expression)
        return self.compiled[key]


# -----------------------------------------------------------------------------
# Structural Verilog
# -----------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.directions = liberty.directions
        self.instances = {}              # name -> (type, {pin: [nets]})
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}                 # net -> (instance or PORT, pin)
        self.loads = collections.defaultdict(list)
        self.parse()
        self.connect()

    def parse(self):
        text = open(self.path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN_RE.findall(text)
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                position += 1
                width = 1
                if tokens[position] == "[":
                    msb = int(tokens[position + 1])
                    lsb = int(tokens[position + 3])
                    width = abs(msb - lsb) + 1
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = self.plain(tokens[position])
                        self.widths[name] = width
                        if token == "input":
                            self.inputs.append(name)
                        elif token == "output":
                            self.outputs.append(name)
                    position += 1
                position += 1
            elif token == "assign":
                raise SystemExit(f"{self.path}: assign statements are not expected")
            elif token == "endmodule":
                position += 1
            else:
                cell = token
                name = self.plain(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise SystemExit(f"{self.path}: cannot read instance {name}")
                    pin = tokens[position + 1]
                    position += 3
                    start = position
                    depth = 1
                    while depth:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                        position += 1
                    pins[pin] = self.expression(tokens[start:position - 1])
                position += 2
                self.instances[name] = (cell, pins)

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens):
        bits = []
        position = 0
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            match = re.match(r"(\d+)'([bhBH])([0-9a-fA-FxXzZ_]+)", token)
            if match:
                width = int(match.group(1))
                digits = match.group(3).replace("_", "")
                if match.group(2) in "hH":
                    value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                                    for digit in digits)
                else:
                    value = digits
                value = value[-width:].rjust(width, "0")
                bits.extend(f"$const{bit.lower()}" for bit in value)
                position += 1
                continue
            name = self.plain(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb = int(tokens[position + 2])
                    lsb = int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    bits.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            width = self.widths.get(name, 1)
            if width > 1:
                bits.extend(f"{name}[{index}]" for index in range(width - 1, -1, -1))
            else:
                bits.append(name)
            position += 1
        return bits

    def pin_names(self, cell, pin, count):
        if count == 1 and pin in self.directions.get(cell, {}):
            return [pin]
        return [f"{pin}[{count - 1 - offset}]" for offset in range(count)]

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit(f"{self.path}: no Liberty for cell {cell}")
        base = pin.split("[")[0]
        value = pins.get(pin) or pins.get(base)
        if value is None:
            raise SystemExit(f"{self.path}: no direction for {cell}/{pin}")
        return value

    def connect(self):
        self.bits = {}                   # instance -> {bit pin: net}
        for name in self.inputs:
            for net in self.expression([name]):
                self.driver[net] = ("PORT", net)
        for name in self.outputs:
            for net in self.expression([name]):
                self.loads[net].append(("PORT", net))
        for name, (cell, pins) in self.instances.items():
            bits = {}
            for pin, nets in pins.items():
                for bit_pin, net in zip(self.pin_names(cell, pin, len(nets)), nets):
                    bits[bit_pin] = net
                    if net.startswith("$const"):
                        continue
                    if self.direction(cell, bit_pin) == "output":
                        if net in self.driver:
                            raise SystemExit(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
            self.bits[name] = bits

    def cell(self, name):
        return self.instances[name][0]

    def is_leaf(self, name):
        if name == "PORT":
            return True
        cell = self.cell(name)
        if cell not in self.directions or not cell.startswith("sg13g2_"):
            return True
        return any(kind in cell for kind in LEAF_KINDS)

    def inputs_of(self, name):
        cell = self.cell(name)
        return sorted((pin, net) for pin, net in self.bits[name].items()
                      if self.direction(cell, pin) != "output")


# -----------------------------------------------------------------------------
# Signatures by random simulation
# -----------------------------------------------------------------------------

WIDTH = 256
MASK = (1 << WIDTH) - 1


class Signatures:
    """The value of every net over random words given to each register, macro and port output."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.memo = {}

    def leaf(self, key):
        digest = hashlib.sha512((self.seed + key).encode()).digest()
        digest += hashlib.sha512((key + self.seed).encode()).digest()
        return int.from_bytes(digest[:WIDTH // 8], "big")

    def net(self, net):
        if net.startswith("$const"):
            return MASK if net.endswith("1") else 0
        value = self.memo.get(net)
        if value is not None:
            return value
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                self.memo[top] = self.leaf("undriven:" + top)
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                self.memo[top] = self.leaf("port:" + pin)
                stack.pop()
                continue
            cell = self.netlist.cell(name)
            if cell in TIE_CELLS:
                self.memo[top] = MASK if TIE_CELLS[cell] == "1" else 0
                stack.pop()
                continue
            if self.netlist.is_leaf(name):
                self.memo[top] = self.leaf(f"cell:{name}:{pin}")
                stack.pop()
                continue
            inputs = self.netlist.inputs_of(name)
            missing = [in_net for _, in_net in inputs if not in_net.startswith("$const") and in_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {in_pin: (MASK if in_net == "$const1" else 0) if in_net.startswith("$const") else self.memo[in_net]
                      for in_pin, in_net in inputs}
            self.memo[top] = self.netlist.liberty.evaluator(cell, pin)(values) & MASK
            stack.pop()
        return self.memo[net]


# -----------------------------------------------------------------------------
# Layout netlist and places
# -----------------------------------------------------------------------------

def read_places(path):
    places = {}
    unescape = re.compile(r"\\(.)")
    component_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component_re.match(line)
                if match:
                    places[unescape.sub(r"\1", match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return places


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

class Patch:
    def __init__(self, args):
        self.args = args
        liberty = Liberty(args.liberty)
        self.new = Netlist(args.new, liberty)
        self.layout = Netlist(args.layout, liberty)
        self.places = read_places(args.def_file)
        self.new_values = Signatures(self.new, args.seed)
        self.layout_values = Signatures(self.layout, args.seed)
        self.created_cells = {}          # new instance -> layout name
        self.created_nets = {}           # new-netlist net -> layout net
        self.cells = []                  # (name, master, source)
        self.nets = []
        self.connections = []            # (instance, pin, net)
        self.disconnects = []            # (instance, pin)
        self.removed = []
        self.extra_loads = collections.Counter()
        self.counter = 0
        self.trees = {}
        self.tree_count = 0
        self.clock_direct = set()
        self.gated_nets = set()          # nets behind new clock gates
        self.tree_net = re.compile(args.tree_nets)
        self.scan_pin = re.compile(args.scan_pins)

    def fresh(self, kind):
        self.counter += 1
        return f"{self.args.prefix}{kind}_{self.counter}"

    # Changed sinks ---------------------------------------------------------

    def sinks(self):
        """Register, macro and port inputs whose logic differs from the layout's."""
        changed = []
        new_registers = []
        for name, (cell, _) in sorted(self.new.instances.items()):
            if not self.new.is_leaf(name) or cell in TIE_CELLS:
                continue
            if name not in self.layout.instances:
                new_registers.append(name)
                continue
            for pin, net in self.new.inputs_of(name):
                if self.scan_pin.match(pin):
                    continue
                layout_net = self.layout.bits[name].get(pin)
                if layout_net is None:
                    raise SystemExit(f"layout instance {name} has no pin {pin}")
                if self.new_values.net(net) != self.layout_values.net(layout_net):
                    changed.append((name, pin, net))
        for port in self.new.outputs:
            if self.scan_pin.match(port):
                continue
            for bit in self.new.expression([port]):
                if self.new_values.net(bit) != self.layout_values.net(bit):
                    changed.append(("PORT", bit, bit))
        gone = sorted(name for name in self.layout.instances
                      if self.layout.is_leaf(name) and self.layout.cell(name) not in TIE_CELLS
                      and name not in self.new.instances and "$_" in name)
        return changed, new_registers, gone

    # Leaves in the layout --------------------------------------------------

    def layout_equivalents(self):
        table = collections.defaultdict(list)
        for net, (name, pin) in self.layout.driver.items():
            if name != "PORT" and self.layout.cell(name) in TIE_CELLS:
                continue
            table[self.layout_values.net(net)].append(net)
        return table

    def place_of(self, name):
        return self.places.get(name)

    def driver_place(self, net):
        driver = self.layout.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return None
        return self.place_of(driver[0])

    def drives_sink(self, net):
        """A net of a buffer tree's last level, or a net without buffers."""
        loads = self.layout.loads.get(net, [])
        if not loads:
            return False
        for name, _ in loads:
            if name == "PORT":
                return True
            cell = self.layout.cell(name)
            if not BUFFER_RE.match(cell) and not INVERTER_RE.match(cell):
                return True
        return False

    def strong_driver(self, net):
        driver = self.layout.driver.get(net)
        if not driver or not self.is_cell(driver[0]):
            return False
        match = STRENGTH_RE.search(self.layout.cell(driver[0]))
        return bool(match) and int(match.group(1)) >= CLOCK_SOURCE_STRENGTH

    def net_distance(self, net, near):
        place = self.driver_place(net)
        if place is None or near is None:
            return 0.0 if place is None else math.inf
        return math.hypot(place[0] - near[0], place[1] - near[1])

    def spare(self, net):
        return FANOUT_LIMIT - len(self.layout.loads.get(net, [])) - self.extra_loads[net]

    def nearest_net(self, value, near):
        """The layout net that carries value for a new load near a place.

        A data load goes on the nearest last-level net of a buffer tree,
        one with room below the fanout limit first, and on a memory's or
        partition's output net only where no buffered copy of it exists.
        Reset and scan-enable loads, and all but one new load of each clock,
        wait for buffers of their own (see build_trees), so that no clock
        leaf of the start takes more than one new load.
        """
        nets = self.equivalents.get(value, [])
        if not nets:
            return None
        tree = any(self.tree_net.match(net) for net in nets)
        clock = self.is_clock(nets)
        if tree and clock:
            # One new load of a clock may join a nearby leaf with room; the
            # rest hang from a buffer of their own
            if value not in self.clock_direct:
                leaves = sorted((self.net_distance(net, near), net) for net in nets
                                if self.drives_sink(net) and self.spare(net) > 0)
                if leaves and leaves[0][0] <= LEAF_REACH:
                    self.clock_direct.add(value)
                    self.extra_loads[leaves[0][1]] += 1
                    return leaves[0][1]
            return self.defer(value)
        if tree:
            # Reset and scan-enable loads of new cells hang from buffers of
            # their own, placed among them once they are placed. A leaf of
            # the start's tree near the patch's centre may serve loads on the
            # far side of a memory row, and the wires to it then took tracks
            # over the memory from the start's own nets.
            return self.defer(value)
        candidates = []
        for net in nets:
            if not self.drives_sink(net):
                continue
            candidates.append((self.from_macro(net), self.spare(net) <= 0, self.net_distance(net, near), net))
        if not candidates:
            return None
        candidates.sort()
        candidates = [candidate[1:] for candidate in candidates]
        _, _, choice = candidates[0]
        self.extra_loads[choice] += 1
        return choice

    def is_cell(self, name):
        return name != "PORT" and self.layout.cell(name).startswith("sg13g2_")

    def from_macro(self, net):
        """A net driven by a memory or partition pin, whose load limits are tight."""
        driver = self.layout.driver.get(net)
        return driver is not None and driver[0] != "PORT" and not self.layout.cell(driver[0]).startswith("sg13g2_")

    def is_clock(self, nets):
        return any(pin == "CLK" for net in nets for _, pin in self.layout.loads.get(net, []))

    def defer(self, value):
        if value not in self.trees:
            self.trees[value] = f"$tree:{self.tree_count}"
            self.tree_count += 1
        return self.trees[value]

    # Cone copy -------------------------------------------------------------

    def map_net(self, net, near):
        """The layout net for a net of the new netlist, copying its cone where needed."""
        if net.startswith("$const"):
            return net
        if net in self.created_nets:
            return self.created_nets[net]
        value = self.new_values.net(net)
        if value in (0, MASK):
            return "$const1" if value else "$const0"
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name != "PORT" and name in self.created_cells:
            layout = self.created_nets.get(net)
            if layout is None:
                layout = self.fresh("net")
                self.created_nets[net] = layout
                self.nets.append(layout)
            return layout
        layout = self.nearest_net(value, near)
        if layout is not None:
            return layout
        if name != "PORT" and BUFFER_RE.match(self.new.cell(name)):
            return self.map_net(self.new.inputs_of(name)[0][1], near)
        if name == "PORT" or self.new.is_leaf(name):
            raise SystemExit(f"no layout net carries {net}, driven by {name}/{pin}")
        return self.copy_cell(name, pin, net, near)

    def copy_cell(self, name, out_pin, net, near):
        cell = self.new.cell(name)
        copy = self.fresh("cell")
        self.created_cells[name] = copy
        self.cells.append((copy, cell, name))
        outputs = {}
        for pin, pin_net in self.new.bits[name].items():
            if self.new.direction(cell, pin) == "output":
                layout = self.fresh("net")
                self.created_nets[pin_net] = layout
                self.nets.append(layout)
                outputs[pin] = layout
                self.connections.append((copy, pin, layout))
        for pin, pin_net in self.new.inputs_of(name):
            self.connections.append((copy, pin, self.map_net(pin_net, near)))
        return outputs[out_pin]

    def new_register(self, name, near):
        cell = self.new.cell(name)
        master = SCAN_TWIN.get(cell, cell)
        copy = name
        self.created_cells[name] = copy
        self.cells.append((copy, master, name))
        for pin, pin_net in self.new.bits[name].items():
            if self.new.direction(cell, pin) == "output":
                layout = self.created_nets.get(pin_net)
                if layout is None:
                    layout = self.fresh("net")
                    self.created_nets[pin_net] = layout
                    self.nets.append(layout)
                self.connections.append((copy, pin, layout))

    # Main ------------------------------------------------------------------

    def build(self):
        changed, new_registers, gone = self.sinks()
        if gone:
            raise SystemExit(f"registers of the layout are gone from the new netlist: {gone[:5]}")
        self.equivalents = self.layout_equivalents()
        self.changed = changed
        self.new_registers = new_registers

        # Places of the changed sinks anchor the new logic
        anchors = [self.place_of(name) for name, _, _ in changed if name != "PORT" and self.place_of(name)]
        if not anchors:
            raise SystemExit("no changed sink has a place in the layout")
        centre = (sum(place[0] for place in anchors) // len(anchors),
                  sum(place[1] for place in anchors) // len(anchors))
        self.centre = centre

        for name in new_registers:
            self.new_register(name, centre)
        for name in new_registers:
            cell = self.new.cell(name)
            for pin, net in self.new.inputs_of(name):
                value = self.new_values.net(net)
                if pin == "CLK" and "lgcp" in cell and self.is_clock(self.equivalents.get(value, [])):
                    # A new clock gate takes its clock from a buffer on the
                    # tree's upper levels (see build_trees), never from a leaf
                    self.connections.append((name, pin, self.defer(value)))
                    continue
                self.connections.append((name, pin, self.map_net(net, centre)))
        for name in new_registers:
            if self.new.cell(name) in SCAN_TWIN:
                scan_enable = self.new_values.net(self.args.scan_enable)
                self.connections.append((name, "SCE", self.nearest_net(scan_enable, centre)))
        for name, pin, net in changed:
            near = self.place_of(name) if name != "PORT" else centre
            layout = self.map_net(net, near)
            if name == "PORT":
                raise SystemExit(f"output port {pin} changed; ports are outside the patch")
            self.disconnects.append((name, pin))
            self.connections.append((name, pin, layout))
        self.buffer_gates()
        self.sweep()
        self.locate()
        self.build_trees()

    def buffer_gates(self):
        """A buffer between each new clock gate and its registers.

        A gate cell drives its registers' clock pins weakly: eight row flags
        on one gate read 708 ps of clock slew at sign-off's typical corner,
        against 150 ps. The buffer drives them instead, and the gate, the
        buffer and the registers are placed as one group (see locate).
        """
        for name in self.new_registers:
            cell = self.new.cell(name)
            if "lgcp" not in cell:
                continue
            gate = self.created_cells[name]
            outputs = [net for inst, pin, net in self.connections
                       if inst == gate and self.new.direction(cell, pin) == "output"]
            if len(outputs) != 1:
                raise SystemExit(f"clock gate {name} has {len(outputs)} outputs")
            gated = outputs[0]
            loads = [index for index, (inst, _, net) in enumerate(self.connections)
                     if net == gated and inst != gate]
            if not loads:
                continue
            if len(loads) > FANOUT_LIMIT:
                raise SystemExit(f"clock gate {name} has {len(loads)} loads, over the fanout limit")
            buffer = self.fresh("gated_buf")
            self.cells.append((buffer, TREE_BUFFER, "clock buffer of " + name))
            output = self.fresh("gated_net")
            self.nets.append(output)
            for index in loads:
                inst, pin, _ = self.connections[index]
                self.connections[index] = (inst, pin, output)
            self.connections.append((buffer, "A", gated))
            self.connections.append((buffer, "X", output))
            self.gated_nets.update((gated, output))

    def place_any(self, name):
        if name in self.location:
            return self.location[name]
        return self.place_of(name) or self.centre

    def gate_of(self, value):
        """The clock gate of a small gated tree whose output carries value.

        A gate whose tree reaches many sinks, such as one that gates a whole
        unit, is left alone, and its loads hang from buffers in its tree.
        """
        nets = self.equivalents.get(value, [])
        sinks = sum(len(self.layout.loads.get(net, [])) for net in nets if self.drives_sink(net))
        if sinks > GATE_COPY_SINKS:
            return None
        for net in nets:
            driver = self.layout.driver.get(net)
            if driver and driver[0] != "PORT" and "lgcp" in self.layout.cell(driver[0]):
                return driver[0]
        return None

    def build_trees(self):
        """Drivers of their own for deferred loads, eight loads or fewer each.

        Loads of a gated clock get a copy of its clock gate, fed from the
        same enable, since a buffer from the gate's own tree may lie far
        from them. Other loads get buffers from the tree of their value.
        """
        while self.trees:
            tokens = {token: value for value, token in self.trees.items()}
            self.trees = {}
            loads = collections.defaultdict(list)
            for index, (name, pin, net) in enumerate(self.connections):
                if net in tokens:
                    loads[net].append(index)
            for token, indices in sorted(loads.items()):
                self.drive_groups(tokens[token], token, indices)

    def drive_groups(self, value, token, indices):
        gate = self.gate_of(value)
        for group in self.split(indices):
            places = [self.place_any(self.connections[index][0]) for index in group]
            centre = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))
            output = self.fresh("tree_net")
            self.nets.append(output)
            for index in group:
                name, pin, _ = self.connections[index]
                self.connections[index] = (name, pin, output)
            if gate is not None:
                copy = self.fresh("gate")
                cell = self.layout.cell(gate)
                self.cells.append((copy, cell, "copy of " + gate))
                self.location[copy] = centre
                for pin, net in self.layout.bits[gate].items():
                    if self.layout.direction(cell, pin) == "output":
                        self.connections.append((copy, pin, output))
                    elif pin == "CLK":
                        clock = self.layout_values.net(net)
                        self.connections.append((copy, pin, self.nearest_net(clock, centre)))
                    else:
                        self.extra_loads[net] += 1
                        self.connections.append((copy, pin, net))
                continue
            buffer = self.fresh("tree_buf")
            nets = self.equivalents[value]
            clock = self.is_clock(nets)
            # A clock buffer with more than two loads is stronger: the eight
            # new row clock gates lie up to 400 um apart, and on a buf_4
            # their flags' clock came 0.5 ns behind the start's leaves at
            # sign-off
            master = CLOCK_TREE_BUFFER if clock and len(group) > 2 else TREE_BUFFER
            self.cells.append((buffer, master, "buffer tree of " + self.connections[group[0]][1]))
            self.location[buffer] = centre
            self.connections.append((buffer, "X", output))
            # A clock buffer hangs from a level above the leaves, so that
            # its loads see about a leaf's latency
            if clock:
                nets = [net for net in nets if not self.drives_sink(net)]
                # and from a strong driver: on a buf_1 of the loop-gated
                # tree the new branch's load made the start subtree below
                # it (the gain pin registers) 0.3 ns later at sign-off
                strong = [net for net in nets if self.strong_driver(net)]
                nets = strong or nets
            candidates = sorted((self.spare(net) <= 0, self.net_distance(net, centre), net)
                                for net in nets)
            full, _, source = candidates[0]
            if full:
                raise SystemExit(f"no net of the tree of {token} has room for a buffer")
            self.extra_loads[source] += 1
            self.connections.append((buffer, "A", source))

    def split(self, indices):
        if len(indices) <= FANOUT_LIMIT:
            return [indices]
        places = {index: self.place_any(self.connections[index][0]) for index in indices}
        xs = [places[index][0] for index in indices]
        ys = [places[index][1] for index in indices]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(indices, key=lambda index: (places[index][axis], index))
        half = len(ordered) // 2
        return self.split(ordered[:half]) + self.split(ordered[half:])

    def locate(self):
        """Places of the new cells: each at the mean place of the cells on its nets.

        Memories and partitions count for nothing, since their origin lies
        far from their pins, and nor does a net with more members than the
        fanout limit, which says little about where any one of them belongs.
        A new gated clock net counts up to GATED_GROUP_LIMIT members, so that
        a gate's registers sit by their clock buffer.
        """
        members = collections.defaultdict(set)
        for name, _, net in self.connections:
            if not net.startswith("$"):
                members[net].add(name)
        fixed = {}
        for net in members:
            if net in self.layout.driver or net in self.layout.loads:
                places = []
                driver = self.layout.driver.get(net)
                if driver and self.is_cell(driver[0]) and self.place_of(driver[0]):
                    places.append(self.place_of(driver[0]))
                for load, _ in self.layout.loads.get(net, [])[:16]:
                    if self.is_cell(load) and load not in self.removed and self.place_of(load):
                        places.append(self.place_of(load))
                if places:
                    fixed[net] = (sum(p[0] for p in places) / len(places),
                                  sum(p[1] for p in places) / len(places))
        created = {name for name, _, _ in self.cells}
        location = {name: self.centre for name in created}
        for name, _, _ in self.changed:
            if self.place_of(name):
                location[name] = self.place_of(name)
        nets_of = collections.defaultdict(set)
        for name, _, net in self.connections:
            limit = GATED_GROUP_LIMIT if net in self.gated_nets else FANOUT_LIMIT
            if name in created and not net.startswith("$") and len(members[net]) <= limit:
                nets_of[name].add(net)
        for _ in range(30):
            moved = {}
            for name in created:
                points = []
                for net in nets_of[name]:
                    if net in fixed:
                        points.append(fixed[net])
                    points.extend(location[other] for other in members[net] if other != name and other in location)
                if points:
                    moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            location.update(moved)
        self.location = {name: (int(location[name][0]), int(location[name][1])) for name in created}

    def sweep(self):
        """Layout cells whose outputs reach nothing once the changed pins are freed."""
        freed = collections.Counter()
        for name, pin in self.disconnects:
            freed[self.layout.bits[name][pin]] += 1
        dead = set()
        pending = list(freed)
        while pending:
            net = pending.pop()
            loads = [load for load in self.layout.loads.get(net, []) if load[0] not in dead]
            loads_left = len(loads) - freed[net] + self.extra_loads[net]
            if loads_left > 0:
                continue
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "PORT" or self.layout.is_leaf(driver[0]):
                continue
            name = driver[0]
            cell = self.layout.cell(name)
            outputs = [out for pin, out in self.layout.bits[name].items()
                       if self.layout.direction(cell, pin) == "output"]
            if any(len([load for load in self.layout.loads.get(out, []) if load[0] not in dead])
                   - freed[out] + self.extra_loads[out] > 0 for out in outputs if out != net):
                continue
            dead.add(name)
            for pin, in_net in self.layout.inputs_of(name):
                if not in_net.startswith("$const"):
                    freed[in_net] += 1
                    pending.append(in_net)
        # Tie cells of the removed cells go too
        for name in list(dead):
            for pin, in_net in self.layout.inputs_of(name):
                driver = self.layout.driver.get(in_net)
                if driver and driver[0] != "PORT" and self.layout.cell(driver[0]) in TIE_CELLS:
                    others = [load for load in self.layout.loads[in_net] if load[0] not in dead]
                    if not others:
                        dead.add(driver[0])
        self.removed = sorted(dead)

    def write(self):
        lines = ["# Generated by scripts/eco_patch.py; do not edit.",
                 f"# new netlist     {self.args.new}",
                 f"# layout netlist  {self.args.layout}",
                 f"set eco_centre {{{self.centre[0]} {self.centre[1]}}}",
                 "set eco_removed {"]
        lines += [f"  {{{name}}}" for name in self.removed]
        lines += ["}", "set eco_nets {"]
        lines += [f"  {{{name}}}" for name in self.nets]
        lines += ["}", "set eco_cells {"]
        lines += [f"  {{{name}}} {master} {{{source}}} {self.location[name][0]} {self.location[name][1]}"
                  for name, master, source in self.cells]
        lines += ["}", "set eco_disconnects {"]
        lines += [f"  {{{name}}} {pin}" for name, pin in self.disconnects]
        lines += ["}", "set eco_connections {"]
        lines += [f"  {{{name}}} {{{pin}}} {{{net}}}" for name, pin, net in self.connections]
        lines += ["}", "set eco_new_registers {"]
        lines += [f"  {{{name}}}" for name in self.new_registers]
        lines += ["}"]
        with open(self.args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        registers = sorted({name for name, _, _ in self.changed})
        report = [f"changed sinks     {len(self.changed)} on {len(registers)} registers",
                  f"new registers     {len(self.new_registers)}",
                  f"cells added       {len(self.cells)}",
                  f"cells removed     {len(self.removed)}",
                  f"nets added        {len(self.nets)}",
                  "",
                  "changed registers:"]
        report += [f"  {name} {pin}" for name, pin, _ in self.changed]
        report += ["", "new registers:"] + [f"  {name}" for name in self.new_registers]
        report += ["", "cells added:"] + [f"  {name} {master} from {source}" for name, master, source in self.cells]
        report += ["", "cells removed:"] + [f"  {name} {self.layout.cell(name)}" for name in self.removed]
        with open(self.args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="new netlist from synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed release database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed release database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--tree-nets", default=r"^clknet_",
                        help="nets of the trees that the tree builder made: clock, reset and scan enable")
    parser.add_argument("--scan-pins", default=r"^scan_(in|out)\b",
                        help="ports and macro pins that scan insertion rewired, left out of the comparison")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    patch = Patch(args)
    patch.build()
    patch.write()


if __name__ == "__main__":
    main()
