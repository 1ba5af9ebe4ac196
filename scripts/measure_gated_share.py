#!/usr/bin/env python3
# =============================================================================
# measure_gated_share.py : share of flip-flops behind clock gates
# =============================================================================

import argparse
import re
import sys
from collections import Counter

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


class MeasureError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class CellKind:
    def __init__(self, name):
        self.name       = name
        self.flop       = False
        self.clock_gate = False
        self.pins       = {}
        self.clock_pins = []

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    # A buffer or inverter passes a clock on: one input, one output whose
    # function is that input or its complement.
    def repeater_input(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if self.flop or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[()\s]", "", self.pins[outputs[0]][1] or "")
        if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            return inputs[0]
        return None


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\-\[\]]*|-?[\d.][\w.+\-]*|[{}();:,]|\S')


def read_liberty(path, cells):
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)

    # Groups are 'name (args) {', attributes 'name : value ;' or 'name (args) ;'
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if not stack:
                raise MeasureError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else None
        # An attribute ends at ';', or where a brace or the next attribute starts
        if following == ":":
            end = position + 3
            while end < count and tokens[end] not in (";", "}") and not (end + 1 < count and tokens[end + 1] == ":"):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            attribute(stack, cells, name, value)
            position = end + 1 if end < count and tokens[end] == ";" else end
            continue
        if following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            arguments = [argument.strip('"') for argument in tokens[position + 2:end] if argument != ","]
            after = tokens[end + 1] if end + 1 < count else None
            if after == "{":
                group = (name, arguments[0] if arguments else "")
                stack.append(group)
                if name == "cell":
                    cells[group[1]] = CellKind(group[1])
                elif name == "pin" and current_cell(stack, cells) is not None and len(stack) == 3:
                    current_cell(stack, cells).pins[group[1]] = (None, None)
                elif name in ("ff", "ff_bank") and current_cell(stack, cells) is not None:
                    current_cell(stack, cells).flop = True
                position = end + 2
            else:
                position = end + 1
            continue
        raise MeasureError(f"{path}: unparsed text near '{' '.join(tokens[position:position + 6])}'")

    if stack:
        raise MeasureError(f"{path}: file ends inside a group")


def current_cell(stack, cells):
    if len(stack) >= 2 and stack[1][0] == "cell":
        return cells.get(stack[1][1])
    return None


def attribute(stack, cells, name, value):
    cell = current_cell(stack, cells)
    if cell is None:
        return
    if len(stack) == 2 and name == "clock_gating_integrated_cell":
        cell.clock_gate = True
    if len(stack) == 3 and stack[2][0] == "pin":
        pin = stack[2][1]
        direction, function = cell.pins.get(pin, (None, None))
        if name == "direction":
            direction = value
        elif name == "function":
            function = value
        elif name == "clock" and value == "true":
            cell.clock_pins.append(pin)
        cell.pins[pin] = (direction, function)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[().,;:{}\[\]=]|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


class Module:
    def __init__(self, name):
        self.name      = name
        self.inputs    = set()
        self.instances = []
        self.assigns   = []


def net_name(tokens, position):
    # A net is a name, a bit or part select of one, a constant or a concatenation
    token = tokens[position]
    if token == "{":
        depth = 0
        end = position
        while True:
            if tokens[end] == "{":
                depth += 1
            elif tokens[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        return "{" + " ".join(tokens[position + 1:end]) + "}", end + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:end]) + "]"
        position = end + 1
    return name, position


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = NETLIST_TOKEN.findall(text)

    modules = {}
    module = None
    position = 0
    count = len(tokens)

    def statement_end(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        if end == count:
            raise MeasureError(f"{path}: statement without ';' near '{' '.join(tokens[start:start + 8])}'")
        return end

    while position < count:
        token = tokens[position]
        context = " ".join(tokens[position:position + 8])

        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = statement_end(position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise MeasureError(f"{path}: text outside a module near '{context}'")
        elif token in DECLARATIONS:
            end = statement_end(position)
            names = [name for name in tokens[position + 1:end] if name not in (",", "[", "]", ":")
                     and not name.isdigit() and name not in ("signed", "wire", "reg")]
            if token == "input":
                module.inputs.update(name.lstrip("\\") for name in names)
            position = end + 1
        elif token == "assign":
            left, after = net_name(tokens, position + 1)
            if tokens[after] != "=":
                raise MeasureError(f"{path}: unparsed assignment near '{context}'")
            right, after = net_name(tokens, after + 1)
            if tokens[after] != ";":
                raise MeasureError(f"{path}: assignment other than a plain connection near '{context}'")
            module.assigns.append((left, right))
            position = after + 1
        elif re.match(r"[A-Za-z_\\]", token):
            cell_type = token
            name, after = net_name(tokens, position + 1)
            if tokens[after] == "#":
                raise MeasureError(f"{path}: parameterized instance near '{context}'")
            if tokens[after] != "(":
                raise MeasureError(f"{path}: unparsed statement near '{context}'")
            pins = {}
            after += 1
            while tokens[after] != ")":
                if tokens[after] == ",":
                    after += 1
                    continue
                if tokens[after] != ".":
                    raise MeasureError(f"{path}: connection by order in {name}, near '{context}'")
                pin = tokens[after + 1]
                if tokens[after + 2] != "(":
                    raise MeasureError(f"{path}: unparsed connection of {name}.{pin}")
                if tokens[after + 3] == ")":
                    pins[pin] = None
                    after += 4
                    continue
                net, after = net_name(tokens, after + 3)
                if tokens[after] != ")":
                    raise MeasureError(f"{path}: unparsed connection of {name}.{pin}")
                pins[pin] = net
                after += 1
            if tokens[after + 1] != ";":
                raise MeasureError(f"{path}: instance {name} does not end with ';'")
            module.instances.append((cell_type, name, pins))
            position = after + 2
        else:
            raise MeasureError(f"{path}: unparsed text near '{context}'")

    if module is not None:
        raise MeasureError(f"{path}: file ends inside module {module.name}")
    return modules


# -----------------------------------------------------------------------------
# Clock tracing
# -----------------------------------------------------------------------------

def group_of(instance):
    parts = instance.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def measure_level(path, top, boxes, cells):
    modules = read_netlist(path)
    if top not in modules:
        raise MeasureError(f"{path}: no module {top}")
    module = modules[top]
    for cell_type, name, _ in module.instances:
        if cell_type in modules and cell_type != top:
            raise MeasureError(f"{path}: {name} is an instance of module {cell_type}; the netlist must be flat")
        if cell_type not in cells and cell_type not in boxes and not cell_type.startswith("RM_IHPSG13_"):
            raise MeasureError(f"{path}: cell {cell_type} of {name} is in no Liberty file given")

    # Driver of every net: an instance output or a plain connection
    drivers = {}
    for cell_type, name, pins in module.instances:
        kind = cells.get(cell_type)
        if kind is None:
            continue
        for pin in kind.outputs():
            net = pins.get(pin)
            if net is not None:
                drivers[net] = (kind, name, pins)
    aliases = dict(module.assigns)

    def source(net, depth=0):
        if depth > 64:
            raise MeasureError(f"{path}: clock path through {net} does not end")
        if net in aliases:
            return source(aliases[net], depth + 1)
        driver = drivers.get(net)
        if driver is None:
            return "port" if net.split("[")[0] in module.inputs else "undriven"
        kind, name, pins = driver
        if kind.clock_gate:
            return "gate"
        repeater = kind.repeater_input()
        if repeater is not None and pins.get(repeater) is not None:
            return source(pins[repeater], depth + 1)
        return f"cell {kind.name}"

    flops = 0
    gated = 0
    ungated = Counter()
    origins = Counter()
    for cell_type, name, pins in module.instances:
        kind = cells.get(cell_type)
        if kind is None or not kind.flop:
            continue
        if len(kind.clock_pins) != 1:
            raise MeasureError(f"Liberty cell {cell_type} has {len(kind.clock_pins)} clock pins")
        net = pins.get(kind.clock_pins[0])
        if net is None:
            raise MeasureError(f"{path}: flip-flop {name} has no clock connection")
        flops += 1
        origin = source(net)
        if origin == "gate":
            gated += 1
        else:
            ungated[group_of(name)] += 1
            origins[origin] += 1

    box_count = Counter(cell_type for cell_type, _, _ in module.instances if cell_type in boxes)
    return flops, gated, ungated, origins, box_count


def share(gated, flops):
    return 100.0 * gated / flops if flops else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--part-module", default="dsb_part")
    parser.add_argument("--top", required=True, help="top netlist, partitions as boxes")
    parser.add_argument("--top-module", default="dsb_top")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--list", type=int, default=8, help="ungated groups shown per level")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        if not any(cells.get(gate) is not None and cells[gate].clock_gate for gate in GATE_CELLS):
            raise MeasureError("no clock gate cell in the Liberty files given")

        part = measure_level(arguments.part, arguments.part_module, set(), cells)
        top = measure_level(arguments.top, arguments.top_module, {arguments.part_module}, cells)
        partitions = top[4][arguments.part_module]
        if partitions == 0:
            raise MeasureError(f"{arguments.top}: no instance of {arguments.part_module}")
        if part[0] == 0 or top[0] == 0:
            raise MeasureError("a level has no flip-flops")
    except MeasureError as error:
        print(f"FAIL cannot measure: {error}")
        return 2

    failed = False
    levels = (
        (arguments.part_module, part[0], part[1], part),
        (arguments.top_module, top[0], top[1], top),
        (f"design ({partitions} partitions and the top)", partitions * part[0] + top[0],
         partitions * part[1] + top[1], None),
    )
    for label, flops, gated, detail in levels:
        percent = share(gated, flops)
        print(f"{label}: {gated} of {flops} flip-flops behind clock gates")
        if detail is not None and detail[2]:
            origins = ", ".join(f"{count} from {origin}" for origin, count in detail[3].most_common())
            print(f"  ungated clocks: {origins}")
            for group, count in detail[2].most_common(arguments.list):
                print(f"  {count:>6}  {group}")
        print(f"gated_flop_share_pct {percent:.2f} {label.split()[0]}")
        if percent < arguments.limit:
            failed = True
            print(f"FAIL {label.split()[0]} share {percent:.2f}% is below {arguments.limit:g}%")

    if failed:
        return 1
    print(f"PASS every level has at least {arguments.limit:g}% of its flip-flops behind clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
