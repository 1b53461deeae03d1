import gzip
import re
from pathlib import Path


class NetlistError(Exception):
    pass


# LIBERTY PINS

def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty_pins(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    statement = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open_text(path) as text:
            for line in text:
                found = statement.match(line)
                if found and found.group(1) == "cell":
                    cell = cells.setdefault(found.group(2), {})
                    pin = None
                elif found and found.group(1) in ("pin", "bus") and cell is not None and pin is None:
                    pin = cell.setdefault(found.group(2), {"direction": None, "function": None})
                    pin_depth = depth
                elif found and found.group(3) and pin is not None and pin[found.group(3)] is None:
                    pin[found.group(3)] = found.group(4).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
        if not cells:
            raise NetlistError(f"{path}: no cell read")
    return cells


def repeater_kind(pins):
    """'buffer' or 'inverter' for a one-input cell that passes or inverts it, else None."""
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (pins[outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


# VERILOG NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],;.:=#]|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "x" if bits[:1] == "x" else "z" if bits[:1] == "z" else "0")
    return ["'" + bit for bit in bits]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def pin_bits(self, instance, pin, definition):
        """The nets on each bit of an instance pin, by bit index of the pin."""
        bits = instance.pins.get(pin)
        if bits is None:
            return {}
        if definition is not None and pin in definition.ranges:
            msb, lsb = definition.ranges[pin]
        else:
            msb, lsb = len(bits) - 1, 0
        if abs(msb - lsb) + 1 != len(bits):
            raise NetlistError(f"{self.name}: {len(bits)} bits on pin {pin} of {instance.name}, its port has {abs(msb - lsb) + 1}")
        step = -1 if msb >= lsb else 1
        return dict(zip(range(msb, lsb + step, step), bits))


class Netlist:
    def __init__(self):
        self.liberty = {}
        self.repeaters = {}
        self.modules = {}

    def use_liberty(self, liberty):
        self.liberty = liberty
        self.repeaters = {cell: repeater_kind(pins) for cell, pins in liberty.items()}
        for module in self.modules.values():
            module.drivers = None

    # READING

    def read(self, path):
        text = COMMENT.sub(" ", Path(path).read_text())
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise NetlistError(f"{path}: '{tokens[position]}' outside a module")
            module, position = self._module(tokens, position + 1, path)
            if module.name in self.modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            self.modules[module.name] = module
        return self

    def _module(self, tokens, position, path):
        module = Module(tokens[position])
        position += 1
        if tokens[position] == "(":
            end = tokens.index(")", position)
            module.port_order = [token for token in tokens[position + 1:end] if token != ","]
            position = end + 1
        if tokens[position] != ";":
            raise NetlistError(f"{path}: module {module.name} header not understood")
        position += 1
        while True:
            if position >= len(tokens):
                raise NetlistError(f"{path}: module {module.name} has no endmodule")
            word = tokens[position]
            if word == "endmodule":
                return module, position + 1
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._declaration(module, statement)
            elif word == "assign":
                equals = statement.index("=")
                left = self._expression(module, statement[1:equals], path)
                right = self._expression(module, statement[equals + 1:], path)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self._instance(module, statement, path)

    def _declaration(self, module, statement):
        direction = statement[0] if statement[0] in ("input", "output", "inout") else None
        rest = statement[1:]
        if rest and rest[0] in ("wire", "reg", "logic"):
            rest = rest[1:]
        bounds = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[close + 1:]
        for name in (token for token in rest if token != ","):
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.ports[name] = direction

    def _instance(self, module, statement, path):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
            position += 1
        name = statement[position]
        if statement[position + 1] != "(":
            raise NetlistError(f"{path}: statement '{' '.join(statement[:6])}' not understood in {module.name}")
        pins = {}
        body = statement[position + 2:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"{path}: connection of {name} not understood in {module.name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            expression = body[index + 3:end]
            pins[pin] = self._expression(module, expression, path) if expression else []
            index = end + 1
        if name in module.instances:
            raise NetlistError(f"{path}: instance {name} appears twice in {module.name}")
        module.instances[name] = Instance(cell, name, pins)

    def _expression(self, module, tokens, path):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                bits.extend(constant_bits(token))
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                select = tokens[index + 2:close]
                if len(select) == 1:
                    bits.append(f"{token}[{int(select[0])}]")
                elif len(select) == 3 and select[1] == ":":
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                else:
                    raise NetlistError(f"{path}: select '{' '.join(select)}' not understood in {module.name}")
                index = close + 1
                continue
            if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", token):
                raise NetlistError(f"{path}: '{token}' not understood in an expression of {module.name}")
            bits.extend(module.bits(token))
            index += 1
        return bits

    # DRIVERS

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        pins = self.liberty.get(cell)
        if pins is None or pin not in pins:
            return None
        return pins[pin]["direction"]

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}
        conflicts = []

        def drive(bit, source):
            if bit.startswith("'"):
                return
            if bit in drivers:
                conflicts.append(bit)
            drivers[bit] = source

        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", bit))
        for left, right in module.assigns:
            drive(left, ("alias", right))
        for instance in module.instances.values():
            definition = self.modules.get(instance.cell)
            for pin in instance.pins:
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                for index, bit in module.pin_bits(instance, pin, definition).items():
                    pin_name = pin if len(instance.pins[pin]) == 1 and (definition is None or pin not in definition.ranges) else f"{pin}[{index}]"
                    drive(bit, ("pin", instance.name, pin_name))
        if conflicts:
            raise NetlistError(f"{module.name}: {len(conflicts)} nets with more than one driver, such as {conflicts[0]}")
        module.drivers = drivers
        return drivers

    def unknown_cells(self, module):
        return sorted({instance.cell for instance in module.instances.values()
                       if instance.cell not in self.modules and instance.cell not in self.liberty})

    # TRACING

    def trace(self, module, bit):
        """Follow a net back through buffers, inverters and assigns to its source.

        Returns (source, inversions, repeaters). The source is ('port', bit),
        ('pin', instance, pin), ('constant', value) or ('undriven', bit).
        """
        drivers = self.drivers(module)
        inversions = 0
        repeaters = []
        seen = set()
        while True:
            if bit.startswith("'"):
                return ("constant", bit[1:]), inversions, repeaters
            if bit in seen:
                return ("loop", bit), inversions, repeaters
            seen.add(bit)
            source = drivers.get(bit)
            if source is None:
                return ("undriven", bit), inversions, repeaters
            if source[0] == "alias":
                bit = source[1]
                continue
            if source[0] == "port":
                return source, inversions, repeaters
            instance = module.instances[source[1]]
            kind = self.repeaters.get(instance.cell)
            if kind is None:
                return source, inversions, repeaters
            inputs = [pin for pin in instance.pins if self.pin_direction(instance.cell, pin) == "input"]
            if len(inputs) != 1 or len(instance.pins[inputs[0]]) != 1:
                return ("undriven", f"{instance.name}.{inputs[0] if inputs else '?'}"), inversions, repeaters
            repeaters.append(instance.name)
            if kind == "inverter":
                inversions += 1
            bit = instance.pins[inputs[0]][0]
