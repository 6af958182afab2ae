# ===========================================================================
# netlist.py : readers for flat netlists, Liberty and LEF
# ===========================================================================

import re


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = []


def _braced_block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ParseError("unbalanced braces in Liberty at offset %d" % start)


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = _braced_block(text, match.end() - 1)
        body = text[match.end():end]
        cell = LibCell(match.group(1))
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        if area:
            cell.area = float(area.group(1))
        cell.sequential = bool(re.search(r"\b(ff|latch)\s*\(", body))
        cell.clock_gate = "clock_gating_integrated_cell" in body
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_end = _braced_block(body, pin.end() - 1)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    cell.clock_pins.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell.outputs[pin.group(1)] = function.group(1) if function else None
        cells[cell.name] = cell
    if not cells:
        raise ParseError("no cells in Liberty %s" % path)
    return cells


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class LefMacro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = LefMacro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError("%s:%d: SIZE not understood" % (path, number))
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1].lower()
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\[[^\]]*\]|[(){},.;:=]|\S")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    offsets = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        tokens.append(token[1:] if token.startswith("\\") else token)
        offsets.append(match.start())
    return tokens, offsets, text


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}


def _range_bits(text):
    match = re.fullmatch(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", text)
    if not match:
        raise ParseError("range %s not understood" % text)
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def _expand(name, widths):
    if name in widths and widths[name] is not None:
        return ["%s[%d]" % (name, bit) for bit in widths[name]]
    return [name]


def read_verilog(path):
    tokens, offsets, text = _tokens(open(path).read())
    modules = {}
    position = 0

    def where():
        index = min(position, len(offsets) - 1)
        return "%s:%d" % (path, text.count("\n", 0, offsets[index]) + 1)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ParseError("%s: expected %s, found %s" % (where(), value, tokens[position]))
        position += 1

    def net_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(net_expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        if re.match(r"\d+'[bB]", token):
            position += 1
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            digits = digits.rjust(width, digits[0] if digits[0] in "xz" else "0")
            return ["1'b" + digit for digit in digits]
        if not re.match(r"[A-Za-z_$]|\S", token) or token in "(){},.;:=":
            raise ParseError("%s: net expected, found %s" % (where(), token))
        position += 1
        if position < len(tokens) and tokens[position].startswith("["):
            select = tokens[position]
            position += 1
            if ":" in select:
                return ["%s[%d]" % (token, bit) for bit in _range_bits(select)]
            return ["%s%s" % (token, select.replace(" ", ""))]
        return _expand(token, module.widths)

    while position < len(tokens):
        if tokens[position] != "module":
            raise ParseError("%s: statement outside a module: %s" % (where(), tokens[position]))
        position += 1
        module = Module(tokens[position])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bits = None
                if tokens[position].startswith("["):
                    bits = _range_bits(tokens[position])
                    position += 1
                while True:
                    name = tokens[position]
                    position += 1
                    module.widths[name] = bits
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                raise ParseError("%s: assign statements are not handled" % where())
            elif re.match(r"[A-Za-z_]", keyword):
                instance = Instance(tokens[position + 1], keyword)
                position += 2
                if tokens[position] == "#":
                    raise ParseError("%s: parameters on %s are not handled" % (where(), instance.name))
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    instance.pins[pin] = net_expression()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if instance.name in module.instances:
                    raise ParseError("%s: instance %s twice" % (where(), instance.name))
                module.instances[instance.name] = instance
            else:
                raise ParseError("%s: statement not understood: %s" % (
                    where(), " ".join(tokens[position:position + 12])))
        position += 1
    if not modules:
        raise ParseError("%s: no module" % path)
    return modules
