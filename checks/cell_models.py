"""Zero-delay Verilog models of standard cells, made from their Liberty functions."""

import gzip
import os
import re


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.clock_gate = None
        self.statetable = False
        self.area = 0.0

    def is_sequential(self):
        return bool(self.ff or self.latch or self.clock_gate or self.statetable)

    def is_scan_flop(self):
        return self.ff is not None and "SI" in self.inputs and "SE" in self.inputs


# Liberty text

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, brace):
    depth = 0
    position = brace
    while True:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise LibertyError("unbalanced braces")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
            if depth == 0:
                return text[brace + 1:next_close], position


GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;')


def top_level(body):
    """Groups and simple attributes at depth 0 of a group body."""
    groups = []
    attributes = {}
    position = 0
    while True:
        match_group = GROUP.search(body, position)
        match_attribute = ATTRIBUTE.search(body, position)
        if match_group is None and match_attribute is None:
            break
        if match_group is not None and (match_attribute is None or match_group.start() < match_attribute.start()):
            inner, end = group_body(body, match_group.end() - 1)
            groups.append((match_group.group(1), match_group.group(2).strip().strip('"'), inner))
            position = end
        else:
            value = match_attribute.group(2).strip()
            if value.startswith('"'):
                value = value[1:-1]
            attributes[match_attribute.group(1)] = value
            position = match_attribute.end()
    return groups, attributes


def parse_cell(name, body):
    cell = Cell(name)
    groups, attributes = top_level(body)
    cell.area = float(attributes.get("area", 0) or 0)
    if "clock_gating_integrated_cell" in attributes:
        cell.clock_gate = attributes["clock_gating_integrated_cell"]
    bus_types = {}
    for kind, argument, inner in groups:
        if kind in ("pin", "bus"):
            _, pin_attributes = top_level(inner)
            direction = pin_attributes.get("direction", "")
            if kind == "bus":
                cell.buses[argument] = pin_attributes.get("bus_type", "")
            if direction == "input":
                cell.inputs.append(argument)
            elif direction == "output":
                cell.outputs.append(argument)
                if "function" in pin_attributes:
                    cell.functions[argument] = pin_attributes["function"]
                elif "state_function" in pin_attributes:
                    cell.functions[argument] = pin_attributes["state_function"]
            elif direction == "inout":
                cell.inputs.append(argument)
        elif kind in ("ff", "latch"):
            _, state = top_level(inner)
            variables = [item.strip() for item in argument.split(",")]
            state["variables"] = variables
            if kind == "ff":
                cell.ff = state
            else:
                cell.latch = state
        elif kind == "statetable":
            cell.statetable = True
        elif kind == "type":
            _, type_attributes = top_level(inner)
            bus_types[argument] = type_attributes
    for bus, type_name in cell.buses.items():
        width = bus_types.get(type_name)
        cell.buses[bus] = width
    return cell


CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')


def read_library(path, wanted=None):
    text = read_text(path)
    cells = {}
    bus_types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        inner, _ = group_body(text, match.end() - 1)
        _, attributes = top_level(inner)
        bus_types[match.group(1)] = attributes
    for match in CELL_START.finditer(text):
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        body, _ = group_body(text, match.end() - 1)
        cell = parse_cell(name, body)
        for bus, width in list(cell.buses.items()):
            if width is None:
                cell.buses[bus] = bus_types.get(type_name_of(body, bus))
        cells[name] = cell
    return cells


def type_name_of(body, bus):
    match = re.search(r'\bbus\s*\(\s*"?%s"?\s*\)\s*\{[^{}]*?bus_type\s*:\s*"?(\w+)' % re.escape(bus), body)
    return match.group(1) if match else None


def bus_range(cell, bus):
    attributes = cell.buses.get(bus)
    if not attributes:
        raise LibertyError("%s: bus %s has no type" % (cell.name, bus))
    return int(attributes["bit_from"]), int(attributes["bit_to"])


# Boolean functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(!|~|'|\*|&|\+|\||\^|\(|\)))")


def tokens_of(expression):
    result = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if match is None or match.end() == position:
            if expression[position:].strip() == "":
                break
            raise LibertyError("cannot read function %r" % expression)
        if match.group(1):
            result.append(("name", match.group(1)))
        elif match.group(2):
            result.append(("const", match.group(2)))
        else:
            result.append(("op", match.group(3)))
        position = match.end()
    return result


class Parser:
    """Liberty function grammar: + and | bind loosest, then ^, then * & or juxtaposition, then ! and '."""

    def __init__(self, expression):
        self.tokens = tokens_of(expression)
        self.position = 0
        self.text = expression

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError("cannot read function %r" % self.text)
        return tree

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                terms.append(self.parse_not())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"), ("op", "~")):
                terms.append(self.parse_not())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        kind, value = self.peek()
        if (kind, value) in (("op", "!"), ("op", "~")):
            self.take()
            return ("not", self.parse_not())
        tree = self.parse_atom()
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def parse_atom(self):
        kind, value = self.take()
        if kind == "name":
            return ("name", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise LibertyError("unbalanced function %r" % self.text)
            return tree
        raise LibertyError("cannot read function %r" % self.text)


def parse_function(expression):
    return Parser(expression).parse()


def to_verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "const":
        return "1'b" + tree[1]
    if kind == "not":
        return "~" + to_verilog(tree[1])
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(to_verilog(term) for term in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return int(tree[1])
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return names_in(tree[1])
    return set().union(*(names_in(term) for term in tree[1]))


def verilog_of(expression):
    return to_verilog(parse_function(expression))


# Cell kinds used by tracing

def single_input(cell):
    if cell.is_sequential() or len(cell.outputs) != 1 or len(cell.inputs) != 1:
        return None
    function = cell.functions.get(cell.outputs[0])
    if function is None:
        return None
    tree = parse_function(function)
    pin = cell.inputs[0]
    if names_in(tree) != {pin}:
        return None
    low = evaluate(tree, {pin: 0})
    high = evaluate(tree, {pin: 1})
    if (low, high) == (0, 1):
        return "buffer"
    if (low, high) == (1, 0):
        return "inverter"
    return None


def scan_polarity(cell):
    """Output pin and whether it inverts SI, for a flop in shift mode."""
    state, state_inverse = cell.ff["variables"]
    next_state = parse_function(cell.ff["next_state"])
    for output in cell.outputs:
        function = cell.functions.get(output)
        if function is None:
            continue
        tree = parse_function(function)
        seen = []
        for scan_in in (0, 1):
            values = {pin: 0 for pin in cell.inputs}
            values.update({"SE": 1, "SI": scan_in})
            stored = evaluate(next_state, values)
            values.update({state: stored, state_inverse: 1 - stored})
            seen.append(evaluate(tree, values))
        if seen == [0, 1]:
            return output, False
        if seen == [1, 0]:
            return output, True
    raise LibertyError("%s: no output follows SI" % cell.name)


# Model text

def port_list(cell):
    ports = []
    for pin in cell.inputs:
        ports.append(("input", pin))
    for pin in cell.outputs:
        ports.append(("output", pin))
    declared = []
    for direction, pin in ports:
        if pin in cell.buses:
            high, low = bus_range(cell, pin)
            declared.append("%s [%d:%d] %s" % (direction, high, low, pin))
        else:
            declared.append("%s %s" % (direction, pin))
    return declared


def clock_gate_model(cell):
    # The gate's Liberty statetable is not read, so its latch and AND gate are written out here.
    if cell.clock_gate != "latch_posedge_precontrol":
        raise LibertyError("%s: clock gate kind %s has no model" % (cell.name, cell.clock_gate))
    enables = [pin for pin in cell.inputs if pin != "CLK"]
    lines = ["module %s (%s);" % (cell.name, ", ".join(port_list(cell)))]
    lines.append("  reg enable_latched;")
    lines.append("  always_latch if (!CLK) enable_latched <= %s;" % " | ".join(enables))
    lines.append("  assign %s = CLK & enable_latched;" % cell.outputs[0])
    lines.append("endmodule")
    return "\n".join(lines)


def storage_lines(cell):
    lines = []
    if cell.ff:
        state = cell.ff
        kind = "ff"
    else:
        state = cell.latch
        kind = "latch"
    first, second = state["variables"]
    lines.append("  reg %s;" % first)
    clear = state.get("clear")
    preset = state.get("preset")
    if clear:
        lines.append("  wire clear_active = %s;" % verilog_of(clear))
    if preset:
        lines.append("  wire preset_active = %s;" % verilog_of(preset))
    both = {"L": "1'b0", "H": "1'b1", "N": first, "T": "~" + first, "X": "1'bx"}
    if kind == "ff":
        clocked = parse_function(state["clocked_on"])
        if clocked[0] == "name":
            edges = ["posedge " + clocked[1]]
        elif clocked[0] == "not" and clocked[1][0] == "name":
            edges = ["negedge " + clocked[1][1]]
        else:
            lines.append("  wire clock_active = %s;" % to_verilog(clocked))
            edges = ["posedge clock_active"]
        if clear:
            edges.append("posedge clear_active")
        if preset:
            edges.append("posedge preset_active")
        lines.append("  always @(%s)" % " or ".join(edges))
        data = verilog_of(state["next_state"])
    else:
        lines.append("  always_latch")
        data = verilog_of(state["data_in"])
    branches = []
    if clear and preset:
        branches.append(("clear_active & preset_active", both.get(state.get("clear_preset_var1", "X"), "1'bx")))
    if clear:
        branches.append(("clear_active", "1'b0"))
    if preset:
        branches.append(("preset_active", "1'b1"))
    if kind == "latch":
        branches.append((verilog_of(state["enable"]), data))
    keyword = "if"
    for condition, value in branches:
        lines.append("    %s (%s) %s <= %s;" % (keyword, condition, first, value))
        keyword = "else if"
    if kind == "ff":
        if branches:
            lines.append("    else %s <= %s;" % (first, data))
        else:
            lines.append("    %s <= %s;" % (first, data))
    if clear and preset:
        lines.append("  wire %s = (clear_active & preset_active) ? %s : ~%s;"
                     % (second, both.get(state.get("clear_preset_var2", "X"), "1'bx"), first))
    else:
        lines.append("  wire %s = ~%s;" % (second, first))
    return lines


def model(cell):
    if cell.clock_gate:
        return clock_gate_model(cell)
    if cell.statetable and not (cell.ff or cell.latch):
        raise LibertyError("%s: statetable cell has no model" % cell.name)
    lines = ["module %s (%s);" % (cell.name, ", ".join(port_list(cell)))]
    if cell.ff or cell.latch:
        lines.extend(storage_lines(cell))
    for pin in cell.outputs:
        function = cell.functions.get(pin)
        if function is None:
            raise LibertyError("%s: output %s has no function" % (cell.name, pin))
        lines.append("  assign %s = %s;" % (pin, verilog_of(function)))
    lines.append("endmodule")
    return "\n".join(lines)


# Libraries of a kit

def asap7_libraries(platform_dir, corner="SS", flavors=("R", "L", "SL")):
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    directory = os.path.join(platform_dir, "lib", "NLDM")
    paths = []
    for flavor in flavors:
        for group, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                             ("SIMPLE", "211120")):
            paths.append(os.path.join(directory, "asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz"
                                      % (group, names[flavor], corner, stamp)))
        paths.append(os.path.join(directory, "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib"
                                  % (names[flavor], corner)))
    return paths


def flavors_of(cell_names):
    flavors = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", name)
        if match:
            flavors.add(match.group(1))
    return sorted(flavors)


def load_cells(libraries, wanted):
    cells = {}
    for path in libraries:
        if not os.path.exists(path):
            raise LibertyError("missing library %s" % path)
        cells.update(read_library(path, wanted))
    return cells


def write_models(cells, names, path):
    missing = sorted(set(names) - set(cells))
    if missing:
        raise LibertyError("no Liberty cell for: %s" % ", ".join(missing[:10]))
    with open(path, "w") as handle:
        handle.write("// Generated from Liberty, zero delay\n`timescale 1ns/1ps\n\n")
        for name in sorted(names):
            handle.write(model(cells[name]) + "\n\n")
