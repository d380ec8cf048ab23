"""Flat view of a gate-level netlist, read from structural Verilog or from DEF."""

import re


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """Bit-level connectivity: every pin bit and port bit maps to a net name."""

    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.aliases = {}

    def net(self, bit):
        root = bit
        while root in self.aliases:
            root = self.aliases[root]
        while bit != root:
            following = self.aliases[bit]
            self.aliases[bit] = root
            bit = following
        return root

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first == second:
            return
        if is_constant(first):
            first, second = second, first
        if first in self.port_bits and second not in self.port_bits and not is_constant(second):
            first, second = second, first
        self.aliases[first] = second

    def masters(self):
        return {instance.master for instance in self.instances.values()}


def is_constant(bit):
    return bit in ("1'b0", "1'b1", "1'bx", "1'bz")


# Verilog text

TOKENS = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKENS.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("cannot read netlist text near line %d: %r" % (line, text[position:position + 40]))
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            elif kind == "number":
                value = re.sub(r"\s+", "", value)
            tokens.append((kind, value))
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if match is None:
        value = int(text)
        return ["1'b1" if value & (1 << index) else "1'b0" for index in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b")))
    elif base == "o":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b")))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return ["1'b" + bit for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


class VerilogReader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("netlist ends early")
        if value is not None and token[1] != value:
            raise NetlistError("expected %r, found %r (token %d)" % (value, token[1], self.position))
        self.position += 1
        return token[1]

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
            elif word in ("timescale", "`timescale"):
                continue
            else:
                raise NetlistError("unexpected %r outside a module" % word)
        return result

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, kind):
        names = []
        width = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()
            names.append(name)
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)
            if width is not None:
                module.widths[name] = width
            elif name not in module.widths:
                module.widths[name] = None
            separator = self.take()
            if separator == ";":
                return names
            if separator == ")":
                self.position -= 1
                return names
            if separator != ",":
                raise NetlistError("unexpected %r in a declaration of %s" % (separator, module.name))
            if self.peek()[1] in ("input", "output", "inout"):
                return names

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise NetlistError("parameters in netlist module %s" % module.name)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.peek()[1]
                if word in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, word)
                    if self.peek()[1] == ",":
                        self.take()
                else:
                    module.port_order.append(self.take())
                    if self.peek()[1] == ",":
                        self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                if word in ("supply0", "supply1"):
                    constant = "1'b0" if word == "supply0" else "1'b1"
                    for name in self.declaration(module, "wire"):
                        module.assigns.append((("net", name), ("const", constant)))
                    continue
                self.declaration(module, word if word in ("input", "output", "inout") else "wire")
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(word))

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.expression())
                separator = self.take()
                if separator == "}":
                    break
                if separator != ",":
                    raise NetlistError("unexpected %r in a concatenation" % separator)
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take())
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take())
                    self.take("]")
                    return ("slice", value, high, low)
                self.take("]")
                return ("bit", value, high)
            return ("net", value)
        raise NetlistError("cannot read connection %r" % value)

    def instance(self, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError("instance array %s" % name)
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError("instance %s connects by position" % name)
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        return master, name, pins


def bits_of(expression, widths, prefix):
    kind = expression[0]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "concat":
        result = []
        for part in expression[1]:
            result.extend(bits_of(part, widths, prefix))
        return result
    name = expression[1]
    if kind == "bit":
        return [prefix + "%s[%d]" % (name, expression[2])]
    if kind == "slice":
        step = -1 if expression[2] >= expression[3] else 1
        return [prefix + "%s[%d]" % (name, index) for index in range(expression[2], expression[3] + step, step)]
    width = widths.get(name)
    if width is None:
        return [prefix + name]
    high, low = width
    step = -1 if high >= low else 1
    return [prefix + "%s[%d]" % (name, index) for index in range(high, low + step, step)]


def declared_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def read_verilog(path, top=None, pin_widths=None):
    """pin_widths(master, pin) gives the bit count of a cell's bus pin, or None for a scalar."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    text = re.sub(r"`\w+[^\n]*", " ", text)
    modules = VerilogReader(tokenize(text)).modules()
    if top is None:
        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise NetlistError("cannot tell the top module among %s" % ", ".join(sorted(tops)))
        top = tops[0]
    if top not in modules:
        raise NetlistError("no module %s in %s" % (top, path))
    netlist = Netlist(top)
    module = modules[top]
    for name in module.port_order:
        if name not in module.ports:
            raise NetlistError("port %s has no direction" % name)
        netlist.ports[name] = (module.ports[name], module.widths.get(name))
        for bit in declared_bits(module, name):
            netlist.port_bits[bit] = module.ports[name]
    flatten(netlist, modules, module, "", {}, pin_widths)
    return netlist


def flatten(netlist, modules, module, prefix, outside, pin_widths):
    def local(bit):
        return outside.get(bit, bit if is_constant(bit) else prefix + bit)

    for left, right in module.assigns:
        left_bits = [local(bit) for bit in bits_of(left, module.widths, "")]
        right_bits = [local(bit) for bit in bits_of(right, module.widths, "")]
        if len(right_bits) < len(left_bits):
            right_bits = ["1'b0"] * (len(left_bits) - len(right_bits)) + right_bits
        for left_bit, right_bit in zip(left_bits, right_bits[-len(left_bits):]):
            netlist.join(left_bit, right_bit)
    for master, name, pins in module.instances:
        if master in modules:
            child = modules[master]
            mapping = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                if pin not in child.ports:
                    raise NetlistError("%s has no port %s" % (master, pin))
                inner = declared_bits(child, pin)
                outer = [local(bit) for bit in bits_of(expression, module.widths, "")]
                if len(outer) < len(inner):
                    outer = ["1'b0"] * (len(inner) - len(outer)) + outer
                for inner_bit, outer_bit in zip(inner, outer[-len(inner):]):
                    mapping[inner_bit] = outer_bit
            flatten(netlist, modules, child, prefix + name + "/", mapping, pin_widths)
            continue
        instance = Instance(prefix + name, master)
        for pin, expression in pins.items():
            if expression is None:
                continue
            bits = [local(bit) for bit in bits_of(expression, module.widths, "")]
            width = pin_widths(master, pin) if pin_widths else None
            if width is None:
                if len(bits) != 1:
                    raise NetlistError("%s.%s takes %d bits" % (instance.name, pin, len(bits)))
                instance.pins[pin] = bits[0]
            else:
                high, low = width
                indices = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                if len(bits) != len(indices):
                    raise NetlistError("%s.%s takes %d bits, not %d" % (instance.name, pin, len(indices), len(bits)))
                for index, bit in zip(indices, bits):
                    instance.pins["%s[%d]" % (pin, index)] = bit
        netlist.instances[instance.name] = instance


# DEF

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if design is None:
        raise NetlistError("%s has no DESIGN line" % path)
    netlist = Netlist(design.group(1))

    components = section(text, "COMPONENTS")
    for statement in components.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError("cannot read component %r" % statement.strip()[:80])
        instance = Instance(unescape(words[1]), words[2])
        netlist.instances[instance.name] = instance

    pins = section(text, "PINS")
    widths = {}
    for statement in pins.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise NetlistError("cannot read pin %r" % statement.strip()[:80])
        name = unescape(words[1])
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
        if direction is None:
            raise NetlistError("pin %s has no direction" % name)
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        netlist.port_bits[name] = direction
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            entry = widths.setdefault(match.group(1), [direction, int(match.group(2)), int(match.group(2))])
            entry[1] = max(entry[1], int(match.group(2)))
            entry[2] = min(entry[2], int(match.group(2)))
        else:
            widths[name] = [direction, None, None]
        netlist.join(name, "net:" + net)
    for name, (direction, high, low) in widths.items():
        netlist.ports[name] = (direction, None if high is None else (high, low))

    nets = section(text, "NETS")
    for statement in re.split(r";\s*\n", nets):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match is None:
            if statement.strip():
                raise NetlistError("cannot read net %r" % statement.strip()[:80])
            continue
        name = "net:" + unescape(match.group(1))
        head = statement.split("+")[0]
        for instance_name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance_name == "PIN":
                netlist.join(unescape(pin), name)
                continue
            instance_name = unescape(instance_name)
            if instance_name not in netlist.instances:
                raise NetlistError("net %s names unknown instance %s" % (name, instance_name))
            netlist.instances[instance_name].pins[unescape(pin)] = name
    return netlist


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.M | re.S)
    if match is None:
        raise NetlistError("DEF has no %s section" % name)
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read(path, top=None, pin_widths=None):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path, top, pin_widths)


def write_verilog(netlist, cells, path):
    """A plain netlist for simulation, with one wire for each net."""
    names = {}

    def wire(bit):
        net = netlist.net(bit)
        if is_constant(net):
            return net
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    body = []
    for instance in sorted(netlist.instances.values(), key=lambda item: item.name):
        cell = cells.get(instance.master)
        groups = {}
        for pin, bit in instance.pins.items():
            match = re.match(r"(.+)\[(\d+)\]$", pin)
            if match and cell is not None and match.group(1) in cell.buses:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = wire(bit)
            else:
                groups[pin] = wire(bit)
        connections = []
        for pin in sorted(groups):
            value = groups[pin]
            if isinstance(value, dict):
                high = max(value)
                low = min(value)
                value = "{" + ", ".join(value.get(index, "") or "1'bz" for index in range(high, low - 1, -1)) + "}"
            connections.append(".%s(%s)" % (pin, value))
        body.append("  %s \\%s  (%s);" % (instance.master, instance.name, ", ".join(connections)))

    header = []
    for name, (direction, width) in netlist.ports.items():
        header.append("  %s %s%s;" % (direction, "" if width is None else "[%d:%d] " % width, name))
    assigns = []
    for bit, direction in sorted(netlist.port_bits.items()):
        if direction == "input":
            assigns.append("  assign %s = %s;" % (wire(bit), bit))
        else:
            assigns.append("  assign %s = %s;" % (bit, wire(bit)))
    with open(path, "w") as handle:
        handle.write("module %s (%s);\n" % (netlist.top, ", ".join(netlist.ports)))
        handle.write("\n".join(header) + "\n")
        wires = sorted(names.values(), key=lambda item: int(item[1:]))
        for index in range(0, len(wires), 16):
            handle.write("  wire %s;\n" % ", ".join(wires[index:index + 16]))
        handle.write("\n".join(assigns) + "\n")
        handle.write("\n".join(body) + "\n")
        handle.write("endmodule\n")
