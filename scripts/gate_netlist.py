# ==============================================================================
# gate_netlist.py : structural netlist reader and scan chain tracer
# ==============================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"""
      (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
    | \\(?P<escaped>\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<punct>.)
    """, re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
DIRECTIONS   = {"input", "output", "inout"}
SKIPPED      = {"parameter", "localparam", "defparam", "specparam", "timeunit", "timeprecision"}


class NetlistError(Exception):
    pass


# ==============================================================================
# Tokens and expressions
# ==============================================================================

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        elif kind == "const":
            value = value.replace(" ", "")
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first, as ('const', '0'|'1'|'x'|'z')."""
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x" * width
    bits = bits.replace("?", "z")
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"expected '{value}', found '{text}' (token {self.position})")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def expression(self):
        """Raw expression as a nested tuple, resolved to bits later."""
        kind, text = self.peek()
        if text == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.expect("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts)
        if kind == "const":
            self.take()
            return ("const", text)
        if kind == "number":
            self.take()
            return ("const", "32'd" + text)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                self.expect("]")
                return ("select", text, high, low)
            return ("net", text)
        raise NetlistError(f"unexpected '{text}' in an expression (token {self.position})")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = self.take()[1]
        self.expect(":")
        low = self.take()[1]
        self.expect("]")
        if not (high.isdigit() and low.isdigit()):
            raise NetlistError(f"range [{high}:{low}] is not numeric")
        return int(high), int(low)


# ==============================================================================
# Modules
# ==============================================================================

class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, port_order):
        self.name = name
        self.port_order = port_order
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.raw_instances = []

    # An escaped name such as \a[1] and bit 1 of a bus a are the same net
    # here. The netlists of the flow do not declare both.
    def bits_of(self, name):
        """Bit nets of a declared name, most significant first."""
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def resolve(self, expression):
        kind = expression[0]
        if kind == "net":
            return self.bits_of(expression[1])
        if kind == "select":
            _, name, high, low = expression
            if name not in self.ranges:
                raise NetlistError(f"{self.name}: bit select of undeclared bus {name}")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.resolve(part)]
        if kind == "repeat":
            return self.resolve(expression[2]) * expression[1]
        raise NetlistError(f"unknown expression {expression}")

    def port_bits(self, direction=None):
        return [bit for port in self.port_order
                if direction is None or self.directions.get(port) == direction
                for bit in self.bits_of(port)]


def parse_modules(text, header_only=False):
    """Modules of a structural netlist (or only their ports, for cell models)."""
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] != "end":
        kind, word = parser.take()
        if word in ("module", "macromodule"):
            module = parse_module(parser, header_only)
            modules[module.name] = module
        elif word == "primitive":
            while parser.take()[1] != "endprimitive":
                pass
    return modules


def skip_parameters(parser):
    if parser.peek()[1] != "#":
        return
    parser.take()
    depth = 0
    while True:
        depth += {"(": 1, ")": -1}.get(parser.take()[1], 0)
        if depth == 0:
            break


def parse_module(parser, header_only):
    name = parser.take()[1]
    skip_parameters(parser)
    ports = []
    if parser.peek()[1] == "(":
        parser.take()
        while parser.peek()[1] != ")":
            kind, text = parser.take()
            if text in DIRECTIONS:
                raise NetlistError(f"module {name}: ANSI port declarations are not read")
            if kind == "name":
                ports.append(text)
        parser.take()
    parser.expect(";")
    module = Module(name, ports)

    while True:
        kind, word = parser.take()
        if word == "endmodule":
            break
        if word in DECLARATIONS:
            while parser.peek()[1] in ("wire", "reg", "signed", "logic"):
                parser.take()
            span = parser.range()
            while True:
                net = parser.take()[1]
                if word in DIRECTIONS:
                    module.directions[net] = word
                if span is not None:
                    module.ranges[net] = span
                if parser.peek()[1] == "=":
                    while parser.peek()[1] not in (",", ";"):
                        parser.take()
                if parser.take()[1] == ";":
                    break
            continue
        if header_only:
            if word in ("specify", "function", "task"):
                closing = "end" + word
                while parser.take()[1] != closing:
                    pass
            elif word != ";":
                parser.skip_statement()
            continue
        if word in SKIPPED:
            parser.skip_statement()
            continue
        if word == "assign":
            while True:
                left = parser.expression()
                parser.expect("=")
                right = parser.expression()
                module.assigns.append((left, right))
                if parser.take()[1] == ";":
                    break
            continue
        if kind == "name":
            parse_instance(parser, module, word)
            continue
        raise NetlistError(f"module {name}: unexpected '{word}'")

    if not header_only:
        for cell, instance_name, raw_pins in module.raw_instances:
            pins = {pin: module.resolve(expression) if expression else []
                    for pin, expression in raw_pins}
            module.instances.append(Instance(cell, instance_name, pins))
        module.assigns = [(module.resolve(left), module.resolve(right))
                          for left, right in module.assigns]
        module.raw_instances = []
    return module


def parse_instance(parser, module, cell):
    skip_parameters(parser)
    while True:
        instance_name = parser.take()[1]
        parser.expect("(")
        pins = []
        while parser.peek()[1] != ")":
            if parser.peek()[1] == ",":
                parser.take()
                continue
            if parser.peek()[1] != ".":
                raise NetlistError(f"{module.name}/{instance_name}: positional connections are not read")
            parser.take()
            pin = parser.take()[1]
            parser.expect("(")
            expression = None if parser.peek()[1] == ")" else parser.expression()
            parser.expect(")")
            pins.append((pin, expression))
        parser.take()
        module.raw_instances.append((cell, instance_name, pins))
        if parser.take()[1] == ";":
            break


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in parse_modules(Path(path).read_text()).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


def read_cell_models(paths):
    cells = {}
    for path in paths:
        cells.update(parse_modules(Path(path).read_text(), header_only=True))
    return cells


# ==============================================================================
# Connectivity
# ==============================================================================

class Design:
    """Modules of the netlists with the cell models' pin directions."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}

    def direction(self, cell, pin):
        definition = self.modules.get(cell) or self.cells.get(cell)
        if definition is None:
            raise NetlistError(f"no model or module for cell {cell}")
        direction = definition.directions.get(pin)
        if direction is None:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return direction

    def pin_bits(self, cell, pin):
        definition = self.modules.get(cell) or self.cells.get(cell)
        return definition.bits_of(pin)

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    """Loads of every net of one module, with assign aliases merged."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.merge(target, source)
        self.loads = {}
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            for pin, nets in instance.pins.items():
                if design.direction(instance.cell, pin) == "output":
                    continue
                bits = design.pin_bits(instance.cell, pin)
                if len(bits) != len(nets):
                    raise NetlistError(f"{module.name}/{instance.name}: pin {pin} has "
                                       f"{len(bits)} bits and {len(nets)} connections")
                for bit, net in zip(bits, nets):
                    if isinstance(net, str):
                        self.loads.setdefault(self.find(net), []).append((instance, bit))
        self.output_ports = {}
        for bit in module.port_bits("output"):
            self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        if isinstance(net, tuple):
            return net
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            net, self.alias[net] = self.alias[net], root
        return root

    def merge(self, first, second):
        if isinstance(first, tuple) or isinstance(second, tuple):
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def pin_net(self, instance, bit):
        """Net on one bit of an instance pin."""
        pin = bit.split("[")[0] if bit not in instance.pins else bit
        nets = instance.pins.get(pin)
        if not nets:
            return None
        bits = self.design.pin_bits(instance.cell, pin)
        net = nets[bits.index(bit)]
        return None if isinstance(net, tuple) else self.find(net)


# ==============================================================================
# Scan chains
# ==============================================================================

REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")


def is_scan_cell(cell_model):
    return cell_model is not None and {"SCD", "SCE", "Q"} <= set(cell_model.directions)


class ChainBreak(Exception):
    def __init__(self, message, flops):
        super().__init__(message)
        self.flops = flops


class Tracer:
    """Scan chains followed from a port through scan flops, repeaters and
    hierarchical instances, with the inversions counted on the way."""

    def __init__(self, design):
        self.design = design
        self.cache = {}

    def successors(self, view, start):
        """Scan inputs and output ports reached from a net through repeaters."""
        design = self.design
        queue = [(start, 0)]
        seen = set()
        steps = []
        ports = []
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in view.output_ports.get(net, []):
                ports.append((bit, inverted))
            for instance, bit in view.loads.get(net, []):
                cell = instance.cell
                if cell in design.modules:
                    if self.enters_chain(cell, bit):
                        steps.append(("module", instance, bit, inverted))
                elif bit == "SCD" and is_scan_cell(design.cells.get(cell)):
                    steps.append(("flop", instance, bit, inverted))
                elif REPEATER.match(cell):
                    model = design.cells[cell]
                    flips = 1 if cell.startswith("sg13g2_inv") else 0
                    for pin in model.port_order:
                        if model.directions.get(pin) == "output":
                            out = view.pin_net(instance, pin)
                            if out is not None:
                                queue.append((out, inverted ^ flips))
        return steps, ports

    def enters_chain(self, module_name, bit):
        """True if an input port bit reaches a scan input inside the module."""
        key = ("enters", module_name, bit)
        if key not in self.cache:
            view = self.design.view(module_name)
            self.cache[key] = bool(self.successors(view, view.find(bit))[0])
        return self.cache[key]

    def walk(self, module_name, start_bit, prefix=""):
        """Flops from an input port bit of a module to the output port bit it
        reaches, as (flops, end port bit, inversion)."""
        key = (module_name, start_bit)
        if key in self.cache:
            flops, end, inverted = self.cache[key]
            return [prefix + flop for flop in flops], end, inverted
        view = self.design.view(module_name)
        flops = []
        visited = set()
        net = view.find(start_bit)
        inverted = 0
        while True:
            steps, ports = self.successors(view, net)
            if len(steps) > 1:
                names = ", ".join(f"{step[1].name}/{step[2]}" for step in steps[:4])
                raise ChainBreak(f"branches after {len(flops)} flops into {names}", flops)
            if not steps:
                if len(ports) != 1:
                    reached = ", ".join(bit for bit, _ in ports) or "no output port"
                    where = flops[-1] if flops else start_bit
                    raise ChainBreak(f"stops after {len(flops)} flops at {where} ({reached})", flops)
                end, flip = ports[0]
                inverted ^= flip
                break
            kind, instance, bit, flip = steps[0]
            inverted ^= flip
            if instance.name in visited:
                raise ChainBreak(f"returns to {instance.name} after {len(flops)} flops", flops)
            visited.add(instance.name)
            if kind == "flop":
                flops.append(instance.name)
                net = view.pin_net(instance, "Q")
                if net is None:
                    raise ChainBreak(f"{instance.name} drives nothing after {len(flops)} flops", flops)
                continue
            try:
                inner, out_bit, flip = self.walk(instance.cell, bit, instance.name + "/")
            except ChainBreak as error:
                raise ChainBreak(f"in {instance.name}: {error}", flops + error.flops) from None
            flops.extend(inner)
            inverted ^= flip
            net = view.pin_net(instance, out_bit)
            if net is None:
                raise ChainBreak(f"{instance.name}/{out_bit} drives nothing", flops)
        self.cache[key] = (flops, end, inverted)
        return [prefix + flop for flop in flops], end, inverted

    def chain(self, top, in_port, out_port, index):
        """Flops of chain index from in_port[index] to out_port[index]."""
        start, expected = f"{in_port}[{index}]", f"{out_port}[{index}]"
        module = self.design.modules[top]
        if start not in module.port_bits("input"):
            raise ChainBreak(f"{top} has no input {start}", [])
        flops, end, inverted = self.walk(top, start)
        if end != expected:
            raise ChainBreak(f"ends at {end} instead of {expected} after {len(flops)} flops", flops)
        return flops, inverted

