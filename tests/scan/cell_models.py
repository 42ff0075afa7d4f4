#!/usr/bin/env python3
# ============================================================================
# cell_models.py: behavioural models of a netlist's cells from Liberty
# ============================================================================

import argparse
import glob
import gzip
import re
import sys


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(")
COMMA      = re.compile(r"\s*,")
STATEMENT  = re.compile(r"((?:\\\S+\s|[^;\\])*);")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_connections(text):
    """Returns (pin, expression) pairs of a named port list."""
    pairs = []
    position = 0
    while True:
        match = CONNECTION.match(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pairs.append((match.group(1), text[match.end():index - 1].strip()))
        position = index
        comma = COMMA.match(text, position)
        if comma:
            position = comma.end()
    return pairs


def read_netlist(path):
    """Returns the instances (cell, name, connections) and the assignments
    of a netlist that holds one flat module."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)

    instances = []
    assignments = []
    body = text[text.index(";", text.index("module")) + 1:]
    for match in STATEMENT.finditer(body):
        statement = match.group(1).strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if re.match(r"(endmodule|module)\b", statement):
            raise SystemExit(f"cell_models: {path} holds more than one module")
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            assignments.append((assign.group(1), assign.group(2)))
            continue
        instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"cell_models: cannot read statement: {statement[:120]}")
        connections = split_connections(instance.group(3))
        instances.append((instance.group(1), plain(instance.group(2)), connections))
    return instances, assignments


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

SPACE     = re.compile(r"\s*")
KEYWORD   = re.compile(r"([A-Za-z0-9_.]+)\s*")
VALUE     = re.compile(r':\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?')
GROUP_END = re.compile(r"\s*([{;]?)")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_arguments(text):
    return [item.strip().strip('"').strip() for item in text.split(",")] if text.strip() else []


def parse_group(text, position, group):
    """Fills group from text, starting after its opening brace, and returns
    the position after its closing brace."""
    while True:
        match = SPACE.match(text, position)
        position = match.end()
        if position >= len(text):
            return position
        if text[position] == "}":
            return position + 1
        name = KEYWORD.match(text, position)
        if not name:
            raise SystemExit(f"cell_models: cannot read Liberty near: {text[position:position + 80]}")
        position = name.end()
        keyword = name.group(1)
        if text[position] == ":":
            value = VALUE.match(text, position)
            group.attributes[keyword] = value.group(1).strip().strip('"')
            position = value.end()
        elif text[position] == "(":
            depth = 0
            index = position
            in_string = False
            while True:
                character = text[index]
                if character == '"':
                    in_string = not in_string
                elif not in_string and character == "(":
                    depth += 1
                elif not in_string and character == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            arguments = text[position + 1:index]
            position = index + 1
            after = GROUP_END.match(text, position)
            position = after.end()
            if after.group(1) == "{":
                child = Group(keyword, parse_arguments(arguments))
                position = parse_group(text, position, child)
                group.children.append(child)
            else:
                group.attributes.setdefault(keyword, arguments)
        else:
            raise SystemExit(f"cell_models: cannot read Liberty near: {text[position:position + 80]}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def find_cells(paths, wanted):
    """Returns the Liberty groups of the wanted cells and the bus types of
    their libraries."""
    cells = {}
    bus_widths = {}
    for path in paths:
        if not wanted - set(cells):
            break
        text = read_text(path)
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            start = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
            end = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
            if start and end:
                bus_widths[match.group(1)] = (int(start.group(1)), int(end.group(1)))
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cell = Group("cell", [name])
                parse_group(text, match.end(), cell)
                cells[name] = cell
    return cells, bus_widths


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

# Liberty binds inversion tightest, then XOR, then AND, then OR.
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.parse_unary()
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing ')'")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog_expression(text, cell):
    try:
        return Expression(text).parse()
    except ValueError as error:
        raise SystemExit(f"cell_models: {cell}: function \"{text}\": {error}")


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def edge_of(text, cell):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", text)
    if not match:
        raise SystemExit(f"cell_models: {cell}: clock \"{text}\" is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def statetable_latch(group, cell):
    """Turns a statetable that either loads a value or holds into a latch
    enable and data term."""
    inputs = group.arguments[0].split()
    table = group.attributes["table"].replace("\\", " ")
    rows = [row.strip() for row in table.split(",") if row.strip()]
    loads = []
    highs = []
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise SystemExit(f"cell_models: {cell}: cannot read statetable row \"{row}\"")
        terms = []
        for pin, level in zip(inputs, fields[0]):
            if level == "H":
                terms.append(pin)
            elif level == "L":
                terms.append("~" + pin)
            elif level != "-":
                raise SystemExit(f"cell_models: {cell}: statetable level \"{level}\" is not modelled")
        term = "(" + " & ".join(terms) + ")" if terms else "1'b1"
        following = fields[2][0]
        if following in ("L", "H"):
            loads.append(term)
            if following == "H":
                highs.append(term)
        elif following != "N":
            raise SystemExit(f"cell_models: {cell}: statetable state \"{following}\" is not modelled")
    enable = " | ".join(loads) if loads else "1'b0"
    data = " | ".join(highs) if highs else "1'b0"
    return enable, data


def pin_width(pin, bus_widths, cell):
    if pin.kind == "pin":
        return ""
    bus_type = pin.attributes.get("bus_type")
    if bus_type not in bus_widths:
        raise SystemExit(f"cell_models: {cell}: bus type {bus_type} not found")
    start, end = bus_widths[bus_type]
    return f"[{start}:{end}] "


def write_model(cell, group, bus_widths, stream):
    pins = [pin for pin in group.children if pin.kind in ("pin", "bus")]
    ports = [pin for pin in pins if pin.attributes.get("direction") in ("input", "output", "inout")]
    internal = [pin.arguments[0] for pin in pins if pin.attributes.get("direction") == "internal"]
    states = group.groups("ff") + group.groups("latch") + group.groups("statetable")
    is_memory = bool(group.groups("memory"))

    lines = [f"module {cell} ("]
    declarations = []
    for pin in ports:
        direction = pin.attributes["direction"]
        declarations.append(f"  {direction + ' ':7}logic {pin_width(pin, bus_widths, cell)}{pin.arguments[0]}")
    lines.append(",\n".join(declarations))
    lines.append(");")

    body = []
    for state in group.groups("ff"):
        for name in state.arguments:
            body.append(f"  logic {name};")
        if "clear" in state.attributes or "preset" in state.attributes:
            raise SystemExit(f"cell_models: {cell}: asynchronous clear and preset are not modelled")
        edge = edge_of(state.attributes["clocked_on"], cell)
        next_state = verilog_expression(state.attributes["next_state"], cell)
        body.append(f"  always_ff @({edge}) {state.arguments[0]} <= {next_state};")
        if len(state.arguments) > 1:
            body.append(f"  assign {state.arguments[1]} = ~{state.arguments[0]};")
    for state in group.groups("latch"):
        for name in state.arguments:
            body.append(f"  logic {name};")
        if "clear" in state.attributes or "preset" in state.attributes:
            raise SystemExit(f"cell_models: {cell}: asynchronous clear and preset are not modelled")
        enable = verilog_expression(state.attributes["enable"], cell)
        data = verilog_expression(state.attributes["data_in"], cell)
        body.append(f"  always_latch if ({enable}) {state.arguments[0]} = {data};")
        if len(state.arguments) > 1:
            body.append(f"  assign {state.arguments[1]} = ~{state.arguments[0]};")
    for state in group.groups("statetable"):
        enable, data = statetable_latch(state, cell)
        for name in state.arguments[1].split():
            body.append(f"  logic {name};")
            body.append(f"  always_latch if ({enable}) {name} = {data};")

    for pin in ports:
        if pin.attributes["direction"] != "output":
            continue
        name = pin.arguments[0]
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if function:
            body.append(f"  assign {name} = {verilog_expression(function, cell)};")
        elif is_memory:
            # Memories are left empty, since no scan path passes through them.
            body.append(f"  assign {name} = '0;")
        else:
            raise SystemExit(f"cell_models: {cell}: output {name} has no function")

    if internal and not states:
        raise SystemExit(f"cell_models: {cell}: internal pins without a state group")
    stream.write("\n".join(lines + body + ["endmodule", "", ""]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append",
                        help="Liberty file or pattern, searched in the order given")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    instances, _ = read_netlist(arguments.netlist)
    connected = {}
    for cell, _, connections in instances:
        connected[cell] = connected.get(cell, False) or bool(connections)

    paths = []
    for pattern in arguments.liberty:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise SystemExit(f"cell_models: no Liberty file matches {pattern}")
        paths.extend(matches)

    cells, bus_widths = find_cells(paths, set(connected))
    with open(arguments.output, "w") as stream:
        for cell in sorted(connected):
            if cell in cells:
                write_model(cell, cells[cell], bus_widths, stream)
            elif not connected[cell]:
                # Physical cells such as taps have no Liberty view and no pins.
                stream.write(f"module {cell};\nendmodule\n\n")
            else:
                raise SystemExit(f"cell_models: no Liberty view of {cell}")
    print(f"cell_models: {len(connected)} cell types, {len(instances)} instances")


if __name__ == "__main__":
    sys.exit(main())
