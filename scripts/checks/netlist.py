# Reader for the flat structural Verilog that OpenROAD and Yosys write
import re

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, text, path):
        self.items = tokens(text)
        self.position = 0
        self.path = path
        self.wire_widths = {}

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'} near token {self.position}, found {item}")
        self.position += 1
        return item

    def range_pair(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # One net expression as a list of bit names, MSB first
    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        item = self.take()
        if re.match(r"\d+'", item):
            width, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            digits = value[1:].replace("_", "")
            if base == 2 and re.search(r"[xXzZ]", digits):
                return [f"1'b{digit.lower()}" for digit in digits.rjust(int(width), "0")]
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = net_name(item)
        if self.peek() == "[" and not item.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        widths = module.widths.get(name) or self.wire_widths.get(name)
        if widths:
            msb, lsb = widths
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(net_name(self.take()))
        self.wire_widths = {}
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item != ",":
                module.ports.append(net_name(item))
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            item = self.take()
            if item in ("input", "output", "inout", "wire"):
                widths = self.range_pair() if self.peek() == "[" else None
                names = []
                while True:
                    names.append(net_name(self.take()))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
                for name in names:
                    if item == "wire":
                        if widths:
                            self.wire_widths[name] = widths
                        continue
                    module.directions[name] = item
                    if widths:
                        module.widths[name] = widths
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif item in ("reg", "always", "initial", "function", "task", "generate"):
                raise NetlistError(f"{self.path}: module {module.name} is not structural ({item})")
            else:
                cell = item
                name = net_name(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = net_name(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
        self.take("endmodule")
        return module


def read_modules(path):
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            raise NetlistError(f"{path}: unexpected text {reader.peek()} outside a module")
        module = reader.module()
        modules[module.name] = module
    return modules


# Port directions of the cell models, without reading their bodies
def read_directions(path):
    directions = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if found:
                current = directions.setdefault(found.group(1), {})
                continue
            found = re.match(r"\s*(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([^;)]*)", line)
            if found and current is not None:
                for name in re.findall(r"[A-Za-z_]\w*", found.group(2)):
                    current[name] = found.group(1)
    return directions


class Level:
    """One module with its pins as bit lists and each net's driver"""

    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            cell_directions = directions.get(cell)
            if cell_directions is None:
                raise NetlistError(f"no model with port directions for cell {cell} ({name})")
            for pin, bits in pins.items():
                if pin not in cell_directions:
                    raise NetlistError(f"cell {cell} has no pin {pin} ({name})")
                for index, bit in enumerate(bits):
                    key = (name, pin, index, len(bits))
                    if cell_directions[pin] == "output":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        # OpenROAD writes a port whose net has another name as an assign. A net of the
        # port's name that a cell drives as well then has two drivers in Verilog.
        for left, right in module.assigns:
            if left in self.driver:
                raise NetlistError(f"net {left} has two drivers, {self.driver[left][0]} and an assign from {right}")
            self.driver[left] = ("assign", right, 0, 1)
            self.loads.setdefault(right, []).append(("assign", left, 0, 1))
