# =============================================================================
# scan_netlist.py : flat gate netlist, cell functions and scan chains
# =============================================================================

import re

HIERARCHY = "/"


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\s*\n|[^\s{}();:,"]+|\s+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if text.startswith('"'):
        text = text[1:-1]
    return re.sub(r"\\\s*\n", " ", text).strip()


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(open(path).read())
              if not (token.isspace() or token.startswith("/*") or token.startswith("\\"))]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 4 if position + 3 < len(tokens) and tokens[position + 3] == ";" else 3
            continue
        if following == "(":
            end = tokens.index(")", position + 2)
            arguments = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        raise NetlistError(f"{path}: unexpected Liberty token {token!r}")
    return root


# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------

# Values are held in two masks, one bit per pattern: the first has a bit set
# where the net may be 1, the second where it may be 0. An unknown value has
# both bits set. Every operator below is exact for one gate.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"cannot read function {self.text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.lines = []
        self.names = []
        self.result = self.parse_or()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot read function {self.text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def temporary(self, high, low):
        index = len(self.lines)
        self.lines.append(f"h{index} = {high}; l{index} = {low}")
        return f"h{index}", f"l{index}"

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            right = self.parse_and()
            left = self.temporary(f"{left[0]} | {right[0]}", f"{left[1]} & {right[1]}")
        return left

    def parse_and(self):
        left = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            right = self.parse_xor()
            left = self.temporary(f"{left[0]} & {right[0]}", f"{left[1]} | {right[1]}")
        return left

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == "^":
            self.take()
            right = self.parse_unary()
            left = self.temporary(f"({left[0]} & {right[1]}) | ({left[1]} & {right[0]})",
                                  f"({left[0]} & {right[0]}) | ({left[1]} & {right[1]})")
        return left

    def parse_unary(self):
        token = self.take()
        if token == "!":
            high, low = self.parse_unary()
            value = (low, high)
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise NetlistError(f"unbalanced function {self.text!r}")
        elif token == "0":
            value = ("0", "-1")
        elif token == "1":
            value = ("-1", "0")
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            if token not in self.names:
                self.names.append(token)
            index = self.names.index(token)
            value = (f"H[p[{index}]]", f"L[p[{index}]]")
        else:
            raise NetlistError(f"cannot read function {self.text!r}")
        while self.peek() == "'":
            self.take()
            value = (value[1], value[0])
        return value


# Compiles a function into one that reads its inputs from the value arrays
# through a list of net indices in the order of the returned names.
def compile_function(text):
    expression = Expression(text)
    body = "\n    ".join(expression.lines + [f"return {expression.result[0]}, {expression.result[1]}"])
    scope = {}
    exec(f"def function(H, L, p):\n    {body}\n", scope)
    return scope["function"], expression.names


class CellType:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.directions = {}
        self.functions = {}
        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attributes.get("direction")
            for name in pin.arguments:
                self.directions[name] = direction
                if "function" in pin.attributes:
                    self.functions[name] = pin.attributes["function"]
                elif "state_function" in pin.attributes:
                    self.functions[name] = pin.attributes["state_function"]
        self.flop = group.find("ff")
        self.latch = group.find("latch")
        self.table = group.find("statetable")
        self.outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        if self.flop:
            self.kind = "flop"
        elif self.latch or self.table:
            self.kind = "latch"
        elif self.outputs and all(pin in self.functions for pin in self.outputs):
            self.kind = "logic"
        elif self.outputs:
            self.kind = "opaque"
        else:
            self.kind = "empty"
        self.scan = self.kind == "flop" and "SCD" in self.directions and "SCE" in self.directions
        self.compiled = {pin: compile_function(text) for pin, text in self.functions.items()}

    # A one-input cell that passes its input on (1) or inverts it (-1)
    def polarity(self):
        if not hasattr(self, "cached_polarity"):
            self.cached_polarity = self.find_polarity()
        return self.cached_polarity

    def find_polarity(self):
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return 0
        function, names = self.compiled[self.outputs[0]]
        if names != self.inputs:
            return 0
        high, low = function([2], [1], [0])
        if (high & 3, low & 3) == (2, 1):
            return 1
        if (high & 3, low & 3) == (1, 2):
            return -1
        return 0

    def pin_direction(self, pin):
        direction = self.directions.get(pin, self.directions.get(pin.split("[")[0]))
        if direction is None:
            raise NetlistError(f"cell {self.name} has no pin {pin}")
        return direction


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).find("library"):
            for group in library.find("cell"):
                cell = CellType(group)
                cells.setdefault(cell.name, cell)
    return cells


# -----------------------------------------------------------------------------
# Verilog reading
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.ports for bit in self.bits(port)]


def read_verilog(paths):
    modules = {}
    for path in paths:
        tokens = [token for token in VERILOG_TOKEN.findall(open(path).read()) if not token.startswith("/")]
        position = 0
        module = None
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] not in (";", "endmodule"):
                end += 1
            if end == len(tokens):
                raise NetlistError(f"{path}: file ends inside a statement")
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                if tokens[end] == "endmodule":
                    if module.name not in modules:
                        modules[module.name] = module
                    module = None
                continue
            word = statement[0]
            if word == "module":
                module = Module(statement[1])
                module.ports = [token for token in statement[2:] if token not in ("(", ")", ",")]
            elif word in ("input", "output", "inout", "wire"):
                names = statement[1:]
                bounds = None
                if names[0] == "[":
                    bounds = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if word != "wire":
                        module.directions[name] = word
                    if bounds:
                        module.ranges[name] = bounds
            elif word == "assign":
                split = statement.index("=")
                module.assigns.append((statement[1:split], statement[split + 1:]))
            elif module is not None:
                module.instances.append(read_instance(statement, path))
            else:
                raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:4])}")
    return modules


def read_instance(statement, path):
    if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: cannot read statement {' '.join(statement[:6])}")
    connections = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise NetlistError(f"{path}: cannot read connection in {statement[1]}")
        pin = statement[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(statement[end], 0)
            end += 1
        connections[pin] = statement[position + 3:end - 1]
        position = end
    return statement[0], statement[1], connections


# Expression tokens to a list of bits, most significant first
def expression_bits(tokens, module):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            if re.search(r"[xXzZ]", value):
                raise NetlistError(f"{module.name}: unknown constant {token}")
            number = int(value[1:].replace("_", ""), base)
            bits.extend("1'b1" if number >> index & 1 else "1'b0" for index in reversed(range(int(size))))
            position += 1
        elif tokens[position + 1:position + 2] == ["["] and tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{index}]" for index in range(high, low + step, step))
            position += 6
        elif tokens[position + 1:position + 2] == ["["]:
            bits.append(f"{token}[{tokens[position + 2]}]")
            position += 4
        else:
            bits.extend(module.bits(token))
            position += 1
    return bits


def display(name):
    return name[1:] if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Design:
    def __init__(self, verilog_paths, liberty_paths, top):
        self.cells = read_cells(liberty_paths)
        self.modules = read_verilog(verilog_paths)
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {' '.join(verilog_paths)}")
        self.top = self.modules[top]
        self.net_names = []
        self.net_index = {}
        self.instances = []
        self.aliases = []
        for bit, _ in self.top.port_bits():
            self.net(bit)
        self.constants = {"1'b0": self.net("1'b0"), "1'b1": self.net("1'b1")}
        self.expand(self.top, "", {})
        self.connect()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def expand(self, module, prefix, bound):
        def net(bit):
            if bit in self.constants:
                return self.constants[bit]
            if bit in bound:
                return bound[bit]
            return self.net(prefix + bit)

        for cell, name, connections in module.instances:
            full = prefix + display(name)
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for port, tokens in connections.items():
                    outer = expression_bits(tokens, module)
                    ports = child.bits(port)
                    if len(outer) != len(ports):
                        raise NetlistError(f"{full}: port {port} has {len(ports)} bits, connected to {len(outer)}")
                    for port_bit, bit in zip(ports, outer):
                        inner[port_bit] = net(bit)
                self.expand(child, full + HIERARCHY, inner)
                continue
            if cell not in self.cells:
                raise NetlistError(f"{full}: cell {cell} is in no Liberty file given")
            pins = {}
            for pin, tokens in connections.items():
                bits = expression_bits(tokens, module)
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net(bit)
            self.instances.append(Instance(full, self.cells[cell], pins))
        for left, right in module.assigns:
            for target, source in zip(expression_bits(left, module), expression_bits(right, module)):
                self.aliases.append((net(source), net(target)))

    # Drivers and loads of every net. An assignment is kept as a buffer.
    def connect(self):
        count = len(self.net_names)
        self.drivers = [None] * count
        self.loads = [[] for _ in range(count)]
        for index, instance in enumerate(self.instances):
            for pin, net in instance.pins.items():
                direction = instance.cell.pin_direction(pin)
                if direction == "output":
                    if self.drivers[net] is not None:
                        raise NetlistError(f"net {self.net_names[net]} has two drivers")
                    self.drivers[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        for source, target in self.aliases:
            self.drivers[target] = ("assign", source)
            self.loads[source].append(("assign", target))
        self.inputs = [self.net_index[bit] for bit, direction in self.top.port_bits() if direction == "input"]
        self.outputs = [self.net_index[bit] for bit, direction in self.top.port_bits() if direction == "output"]

    def port(self, name):
        if name not in self.net_index:
            raise NetlistError(f"no port {name} on {self.top.name}")
        return self.net_index[name]


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

class Element:
    def __init__(self, kind, instance, inversion):
        self.kind = kind
        self.instance = instance
        self.inversion = inversion
        self.out_inversion = 0


class Chain:
    def __init__(self, name, scan_in, scan_out, elements):
        self.name = name
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.elements = elements
        self.flops = [element for element in elements if element.kind == "flop"]


# From a net, the scan inputs that it reaches through buffers and inverters,
# with the parity of the path. Functional loads end the search.
# Spare flip-flops stay off the chains, their scan pins tied low, as the
# floorplan checks require.
def is_spare(instance):
    return instance.name.split("/")[-1].startswith("spare_")


def scan_loads(design, net, scan_outputs):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversion = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append(("port", net, inversion))
        for index, pin in design.loads[net]:
            if index == "assign":
                pending.append((pin, inversion))
                continue
            instance = design.instances[index]
            cell = instance.cell
            if cell.scan and pin == "SCD":
                found.append(("flop", index, inversion))
            elif cell.kind == "latch" and pin == "D" and not cell.table:
                found.append(("latch", index, inversion))
            else:
                polarity = cell.polarity()
                if polarity:
                    output = instance.pins.get(cell.outputs[0])
                    if output is not None:
                        pending.append((output, inversion ^ (polarity < 0)))
    return found


def trace_chains(design, scan_in="scan_in", scan_out="scan_out"):
    ins = [bit for bit, direction in design.top.port_bits() if direction == "input" and bit.split("[")[0] == scan_in]
    outs = {design.port(bit) for bit, direction in design.top.port_bits()
            if direction == "output" and bit.split("[")[0] == scan_out}
    if not ins:
        raise NetlistError(f"{design.top.name} has no {scan_in} port")
    chains = []
    for port in sorted(ins, key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        elements = []
        visited = set()
        inversion = 0
        net = design.port(port)
        while True:
            found = scan_loads(design, net, outs)
            if len(found) != 1:
                names = ", ".join(describe(design, item) for item in found) or "nothing"
                raise NetlistError(f"chain from {port} reaches {names} after {len(elements)} cells")
            kind, item, flipped = found[0]
            inversion ^= flipped
            if kind == "port":
                ending = design.net_names[item]
                if ending.split("[")[-1] != port.split("[")[-1]:
                    raise NetlistError(f"chain from {port} ends at {ending}")
                break
            instance = design.instances[item]
            if item in visited:
                raise NetlistError(f"chain from {port} loops at {instance.name}")
            visited.add(item)
            elements.append(Element(kind, instance, inversion))
            net = instance.pins.get("Q")
            if net is None:
                raise NetlistError(f"{instance.name} has no Q connection")
        for element in elements:
            element.out_inversion = inversion ^ element.inversion
        chains.append(Chain(f"chain{len(chains)}", port, ending, elements))

    # Every scan flip-flop but the spares on exactly one chain
    placed = {}
    for chain in chains:
        for element in chain.flops:
            if element.instance.name in placed:
                raise NetlistError(f"{element.instance.name} is on {placed[element.instance.name]} and {chain.name}")
            placed[element.instance.name] = chain.name
    missing = [instance.name for instance in design.instances
               if instance.cell.scan and instance.name not in placed and not is_spare(instance)]
    if missing:
        raise NetlistError(f"{len(missing)} scan flip-flops are on no chain, first {missing[0]}")
    return chains


def describe(design, item):
    kind, index, _ = item
    if kind == "port":
        return design.net_names[index]
    return design.instances[index].name


# The port that drives a net through buffers and inverters, with the parity
def source_port(design, net):
    inversion = 0
    for _ in range(len(design.instances) + 1):
        driver = design.drivers[net]
        if driver is None:
            return design.net_names[net], inversion
        index, pin = driver
        if index == "assign":
            net = pin
            continue
        instance = design.instances[index]
        polarity = instance.cell.polarity()
        if not polarity:
            return instance.name, inversion
        inversion ^= polarity < 0
        net = instance.pins[instance.cell.inputs[0]]
    raise NetlistError(f"loop in the drivers of {design.net_names[net]}")
