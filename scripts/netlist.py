import re
from itertools import product

KIT = "sky130A/libs.ref"
CELL_LIBERTY = KIT + "/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIBERTY = KIT + "/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.asynchronous = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group_depth = {}
        depth = 0
        skip_depth = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                opens = text.count("{")
                closes = text.count("}")
                if skip_depth is not None:
                    depth += opens - closes
                    if depth <= skip_depth:
                        skip_depth = None
                    continue
                header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if header:
                    group = header.group(1)
                    name = header.group(2).replace('"', "").strip()
                    if group == "cell":
                        if wanted is not None and name not in wanted:
                            skip_depth = depth
                            depth += opens - closes
                            continue
                        cell = Cell(name)
                        cells[name] = cell
                        group_depth["cell"] = depth
                    elif cell is not None and group == "test_cell":
                        skip_depth = depth
                        depth += opens - closes
                        continue
                    elif cell is not None and group in ("pin", "bus"):
                        pin = re.sub(r"\[.*", "", name)
                        group_depth["pin"] = depth
                    elif cell is not None and group == "ff":
                        cell.kind = "flop"
                        group_depth["sequential"] = depth
                    elif cell is not None and group == "latch":
                        cell.kind = "latch"
                        group_depth["sequential"] = depth
                    depth += opens - closes
                    continue
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    value = value.strip()
                    if key == "clock_gating_integrated_cell":
                        cell.kind = "clock gate"
                    elif key in ("clear", "preset") and depth == group_depth.get("sequential", -1) + 1:
                        cell.asynchronous.update(re.findall(r"[A-Za-z_]\w*", value))
                    elif pin is not None and depth == group_depth.get("pin", -1) + 1:
                        if key == "direction" and pin not in cell.directions:
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = parse_function(value)
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                depth += opens - closes
                if cell is not None and depth <= group_depth.get("pin", -1):
                    pin = None
                    group_depth.pop("pin")
                if cell is not None and depth <= group_depth["cell"]:
                    if cell.kind == "logic" and cell.clocks:
                        cell.kind = "macro"
                    cell = None
                    pin = None
                    group_depth = {}
    return cells


# liberty boolean functions, evaluated over 0, 1 and None (unknown)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [factor()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(factor())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def factor():
        if peek() == "!":
            take()
            node = ("not", factor())
        elif peek() == "(":
            take()
            node = either()
            take()
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return either()


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


def function_pins(node, found=None):
    found = set() if found is None else found
    if node[0] == "pin":
        found.add(node[1])
    elif node[0] == "not":
        function_pins(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for term in node[1]:
            function_pins(term, found)
    return found


def live_input(node, known):
    """The one input that still drives the function, its polarity, or a reason."""
    free = sorted(pin for pin in function_pins(node) if known.get(pin) is None)
    table = {}
    for bits in product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, bits))
        table[bits] = evaluate(node, values)
    if len(set(table.values())) == 1:
        return None, None, "constant %s" % next(iter(table.values()))
    live = [index for index, pin in enumerate(free)
            if any(table[bits] != table[bits[:index] + (1 - bits[index],) + bits[index + 1:]]
                   for bits in table)]
    if len(live) != 1:
        return None, None, "%d live inputs (%s)" % (len(live), " ".join(free[index] for index in live))
    index = live[0]
    if all(table[bits] == bits[index] for bits in table):
        return free[index], False, ""
    if all(table[bits] == 1 - bits[index] for bits in table):
        return free[index], True, ""
    return None, None, "input %s is not passed through" % free[index]


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"\d+'[bB][01xXzZ]", text):
        return text.lower()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise ValueError("%s: expected one flat module, found %d" % (path, len(modules)))
        self.top = modules[0]
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, words[1])
            elif keyword in ("wire", "endmodule", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                self.add_instance(statement)

    def declare_ports(self, direction, text):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if bus:
            high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            step = -1 if high >= low else 1
            for name in names.split(","):
                for bit in range(high, low + step, step):
                    self.ports["%s[%d]" % (net_name(name), bit)] = direction
        else:
            for name in text.split(","):
                self.ports[net_name(name)] = direction

    def add_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("%s: cannot read statement: %s" % (self.path, statement[:120]))
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression)
                width = len(items)
                for position, item in enumerate(items):
                    pins["%s[%d]" % (pin, width - 1 - position)] = net_name(item)
            else:
                pins[pin] = net_name(expression)
        self.instances[net_name(name)] = Instance(net_name(name), cell, pins)


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Design:
    """A flat netlist joined with the cells' liberty views."""

    def __init__(self, netlist_path, pdk_root):
        self.netlist = Netlist(netlist_path)
        used = {instance.cell for instance in self.netlist.instances.values() if instance.pins}
        self.cells = read_liberty(["%s/%s" % (pdk_root, CELL_LIBERTY), "%s/%s" % (pdk_root, SRAM_LIBERTY)],
                                  wanted=used)
        missing = sorted(cell for cell in used if cell not in self.cells)
        if missing:
            raise ValueError("no liberty view for %s" % " ".join(missing))
        self.drivers = {}
        self.loads = {}
        for instance in self.netlist.instances.values():
            if not instance.pins:
                continue
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                net = self.canonical(net)
                instance.pins[pin] = net
                direction = cell.directions.get(base_pin(pin))
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))

    def canonical(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        net = self.canonical(net)
        if net in ("1'b0", "1'b1"):
            return "constant", int(net[-1])
        if net in self.drivers:
            return "cell", self.drivers[net]
        if self.netlist.ports.get(net) == "input":
            return "port", net
        return "undriven", net

    def propagate(self, constants):
        """Nets that are constant once the given input ports are held."""
        values = {}
        work = []
        for net, value in constants.items():
            values[net] = value
            work.append(net)
        for constant in ("1'b0", "1'b1"):
            values[constant] = int(constant[-1])
            work.append(constant)
        for instance in self.netlist.instances.values():
            if instance.pins and not self.cells[instance.cell].inputs():
                work.extend(self.evaluate_instance(instance, values))
        while work:
            net = work.pop()
            for instance, pin in self.loads.get(net, []):
                work.extend(self.evaluate_instance(instance, values))
        return values

    def evaluate_instance(self, instance, values):
        cell = self.cells[instance.cell]
        if cell.kind != "logic":
            return []
        known = {pin: values.get(net) for pin, net in instance.pins.items()}
        changed = []
        for pin, function in cell.functions.items():
            net = instance.pins.get(pin)
            if net is None or net in values:
                continue
            value = evaluate(function, known)
            if value is not None:
                values[net] = value
                changed.append(net)
        return changed
