import re

TOKEN = re.compile(r"""\s*(?:
  (?P<comment>//[^\n]*|/\*.*?\*/)
 |(?P<escaped>\\\S+)
 |(?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
 |(?P<number>\d+)
 |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
 |(?P<symbol>[()\[\]{},;.:=#])
 |(?P<other>\S)
)""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
LEF_PIN_BIT = re.compile(r"(.+)\[(\d+)\]")
TIE_CELL = re.compile(r"sky130_fd_sc_hd__conb_\d+")
TIE_PINS = ("HI", "LO")
CONSTANTS = ("1'b0", "1'b1")


class ParseError(Exception):
    pass


def display(key):
    return key[1:] if key.startswith("\\") else key


def name_key(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.fullmatch(bare) else token
    return token


def constant_bits(token, where):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").strip().lower()
    if not size or not digits:
        raise ParseError(f"{where}: constant {token} without a size or a value")
    size = int(size)
    if base == "b":
        bits = digits
    elif base in "oh" and not set(digits) & set("xz?"):
        bits = bin(int(digits, 8 if base == "o" else 16))[2:]
    elif base == "d" and digits.isdigit():
        bits = bin(int(digits))[2:]
    else:
        raise ParseError(f"{where}: constant {token} cannot be read")
    bits = bits.replace("?", "z")
    pad = "0" if bits[0] in "01" else bits[0]
    bits = bits.rjust(size, pad)[-size:]
    return [f"1'b{bit}" for bit in bits]


class Instance:
    __slots__ = ("master", "name", "connections", "start", "end")

    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.connections = []
        self.start = start
        self.end = None


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="strict") as source:
            self.text = source.read()
        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.assigns = []
        self.parent = {}
        self.ended = False
        self.nets = {}
        self.parse()

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def where(self, position):
        return f"{self.path}:{self.line_of(position)}"

    # tokens
    def tokenize(self):
        kinds = []
        values = []
        starts = []
        text = self.text
        position = 0
        end = len(text)
        match = TOKEN.match
        while position < end:
            found = match(text, position)
            if found is None:
                break
            kind = found.lastgroup
            if kind is None:
                break
            if kind == "other":
                raise ParseError(f"{self.where(found.start(kind))}: unexpected character {found.group(kind)!r}")
            if kind != "comment":
                kinds.append(kind)
                values.append(found.group(kind))
                starts.append(found.start(kind))
            position = found.end()
        self.kinds = kinds
        self.values = values
        self.starts = starts

    def parse(self):
        self.tokenize()
        self.index = 0
        count = len(self.values)
        while self.index < count:
            value = self.values[self.index]
            kind = self.kinds[self.index]
            if value == "module" and kind == "name":
                self.parse_module()
            elif value == "endmodule" and kind == "name":
                if self.module is None:
                    self.error("endmodule without module")
                self.index += 1
                self.ended = True
            elif self.module is None or self.ended:
                self.error(f"statement outside the module, starting {value}")
            elif value in ("input", "output", "inout", "wire") and kind == "name":
                self.parse_declaration()
            elif value == "assign" and kind == "name":
                self.parse_assign()
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                self.error(f"unexpected {value}")
        if self.module is None:
            raise ParseError(f"{self.path}: no module")
        if not self.ended:
            raise ParseError(f"{self.path}: no endmodule")

    def error(self, message):
        if self.index < len(self.starts):
            raise ParseError(f"{self.where(self.starts[self.index])}: {message}")
        raise ParseError(f"{self.path}: end of file: {message}")

    def take(self, expected=None):
        if self.index >= len(self.values):
            self.error(f"file ends where {expected or 'more'} is expected")
        value = self.values[self.index]
        if expected is not None and value != expected:
            self.error(f"{expected} expected, found {value}")
        self.index += 1
        return value

    def peek(self):
        return self.values[self.index] if self.index < len(self.values) else None

    def take_name(self):
        if self.index >= len(self.values) or self.kinds[self.index] not in ("name", "escaped"):
            self.error("a name is expected")
        return self.take()

    def take_number(self):
        if self.index >= len(self.values) or self.kinds[self.index] != "number":
            self.error("a number is expected")
        return int(self.take())

    def parse_module(self):
        if self.module is not None:
            self.error("second module, the netlist must be flat")
        self.take("module")
        self.module = name_key(self.take_name())
        if self.peek() == "#":
            self.error("module parameters")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.ports.append(name_key(self.take_name()))
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    self.error("port list: , or ) expected")
            self.take(")")
        self.take(";")

    def parse_range(self):
        self.take("[")
        msb = self.take_number()
        self.take(":")
        lsb = self.take_number()
        self.take("]")
        return msb, lsb

    def parse_declaration(self):
        kind = self.take()
        if self.peek() == "wire" and kind != "wire":
            self.take()
        span = self.parse_range() if self.peek() == "[" else None
        while True:
            name = name_key(self.take_name())
            if span is not None:
                self.ranges[name] = span
            if kind != "wire":
                self.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def bits_of(self, name, span=None):
        if span is None:
            declared = self.ranges.get(name)
            if declared is None:
                return [name]
            span = declared
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def parse_expression(self):
        start = self.starts[self.index] if self.index < len(self.starts) else None
        kind = self.kinds[self.index] if self.index < len(self.kinds) else None
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.index + 1 < len(self.values) and self.kinds[self.index] == "number" \
                        and self.values[self.index + 1] == "{":
                    self.error("replication in a concatenation")
                bits.extend(self.parse_expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value, self.where(start))
        if kind in ("name", "escaped"):
            name = name_key(self.take())
            if self.peek() == "[":
                self.take("[")
                first = self.take_number()
                if self.peek() == ":":
                    self.take(":")
                    second = self.take_number()
                    self.take("]")
                    return self.bits_of(name, (first, second))
                self.take("]")
                return [f"{name}[{first}]"]
            return self.bits_of(name)
        self.error(f"unexpected {value} in an expression")

    def parse_assign(self):
        line = self.line_of(self.starts[self.index])
        self.take("assign")
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        if len(left) != len(right):
            raise ParseError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)} bits")
        self.assigns.append((left, right, line))

    def parse_instance(self):
        start = self.starts[self.index]
        master = self.take()
        if self.peek() == "#":
            self.error(f"parameters on an instance of {master}")
        instance = Instance(master, display(name_key(self.take_name())), start)
        if self.peek() == "[":
            self.error("instance array")
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"connection by position on {instance.name}")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            if self.peek() == ")":
                bits = []
                text_start = text_end = self.starts[self.index]
            else:
                text_start = self.starts[self.index]
                bits = self.parse_expression()
                text_end = self.starts[self.index]
            self.take(")")
            instance.connections.append((pin, bits, text_start, text_end))
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.error(f"connections of {instance.name}: , or ) expected")
        self.take(")")
        if self.peek() != ";":
            self.error(f"; expected after the instance {instance.name}")
        instance.end = self.starts[self.index] + 1
        self.take(";")
        if instance.name in self.by_name:
            raise ParseError(f"{self.where(start)}: instance {instance.name} given twice")
        self.by_name[instance.name] = instance
        self.instances.append(instance)

    # nets joined by assign statements
    def root(self, net):
        parent = self.parent
        while net in parent and parent[net] != net:
            grand = parent.get(parent[net], parent[net])
            parent[net] = grand
            net = grand
        return net

    def join_assigns(self):
        for left, right, _ in self.assigns:
            for one, other in zip(left, right):
                first = self.root(one)
                second = self.root(other)
                if first == second:
                    continue
                # a constant stays the root so that a tied net is seen as one
                if second.startswith("1'b"):
                    self.parent[first] = second
                else:
                    self.parent[second] = first

    def port_bits(self):
        for name in self.directions:
            if name not in self.ports:
                raise ParseError(f"{self.path}: {display(name)} is declared {self.directions[name]} "
                                 "but is not in the port list")
        for port in self.ports:
            direction = self.directions.get(port)
            if direction is None:
                raise ParseError(f"{self.path}: port {display(port)} has no direction")
            for bit in self.bits_of(port):
                yield bit, direction

    # pins on each net, with their direction where a LEF gives it
    # A pin is a tuple of the instance (None for a port), the pin's name with its bit, and its direction:
    # input, output, inout, or pin where no LEF is read. Ports are input_port or output_port.
    def connect(self, lef=None):
        self.join_assigns()
        nets = {}
        self.pins = {}
        root = self.root if self.parent else None
        buses = {}
        for instance in self.instances:
            connected = {}
            master_pins = None
            if lef is not None:
                master_pins = lef.get(instance.master)
                if master_pins is None:
                    raise ParseError(f"{self.where(instance.start)}: master {instance.master} is in no LEF read")
                if instance.master not in buses:
                    buses[instance.master] = lef_buses(master_pins)
            for pin, bits, _, _ in instance.connections:
                if master_pins is None:
                    names = [pin] if len(bits) <= 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    directions = ["pin"] * len(names)
                elif pin in master_pins:
                    if len(bits) > 1:
                        raise ParseError(f"{self.where(instance.start)}: {len(bits)} bits on pin {pin} of "
                                         f"{instance.name}")
                    if master_pins[pin][1] in ("POWER", "GROUND"):
                        continue
                    names = [pin]
                    directions = [master_pins[pin][0]]
                elif pin in buses[instance.master]:
                    indices = buses[instance.master][pin]
                    if bits and len(bits) != len(indices):
                        raise ParseError(f"{self.where(instance.start)}: {len(bits)} bits on the "
                                         f"{len(indices)}-bit pin {pin} of {instance.name}")
                    names = [f"{pin}[{index}]" for index in indices]
                    directions = [master_pins[name][0] for name in names]
                else:
                    raise ParseError(f"{self.where(instance.start)}: {instance.master} has no pin {pin} "
                                     f"(instance {instance.name})")
                for position, name in enumerate(names):
                    if name in connected:
                        raise ParseError(f"{self.where(instance.start)}: pin {name} of {instance.name} "
                                         "connected twice")
                    net = bits[position] if bits else None
                    if net is not None and root is not None:
                        net = root(net)
                    connected[name] = net
                    if net is not None:
                        entry = (instance, name, directions[position])
                        found = nets.get(net)
                        if found is None:
                            nets[net] = [entry]
                        else:
                            found.append(entry)
            self.pins[instance.name] = connected
        for bit, direction in self.port_bits():
            net = self.root(bit)
            entry = (None, display(bit), f"{direction}_port")
            nets.setdefault(net, []).append(entry)
        self.nets = nets

    # a net is tied when it is a constant or when a tie cell's output is its one driver
    def tied(self, net):
        if net is None:
            return False
        if net in CONSTANTS:
            return True
        ties = 0
        drivers = 0
        for instance, pin, direction in self.nets.get(net, ()):
            if instance is not None and pin in TIE_PINS and TIE_CELL.fullmatch(instance.master):
                ties += 1
            elif direction in ("output", "inout", "input_port", "inout_port"):
                drivers += 1
        return ties == 1 and drivers == 0


def read_lef(paths):
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = words[1]
                    pins[master] = {}
                elif master is None:
                    continue
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pins[master][pin] = ["", "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION" and len(words) >= 2:
                    pins[master][pin][0] = words[1].lower()
                elif pin is not None and words[0] == "USE" and len(words) >= 2:
                    pins[master][pin][1] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        if not pins[master][pin][0]:
                            raise ParseError(f"{path}:{number}: pin {pin} of {master} has no direction")
                        pin = None
                    elif words[1] == master:
                        master = None
    if not pins:
        raise ParseError(f"no MACRO in {' '.join(paths)}")
    return pins


def lef_buses(master_pins):
    buses = {}
    for pin in master_pins:
        bit = LEF_PIN_BIT.fullmatch(pin)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
    return {name: sorted(indices, reverse=True) for name, indices in buses.items()}
