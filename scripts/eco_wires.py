#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, defaultdict, deque

WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HELD_SUFFIX = "__held"
GRID = 10800


class EcoError(Exception):
    pass


# geometry
# Coordinates are kept at twice the DEF database unit, so half widths and
# the centres of odd-sized cuts stay integer.

def rotate(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return -y, -x
    if orient == "FE":
        return y, x
    raise EcoError(f"orientation {orient} not understood")


def rotate_rect(orient, rect):
    x1, y1 = rotate(orient, rect[0], rect[1])
    x2, y2 = rotate(orient, rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def touches(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width >= 0 and height >= 0 and (width > 0 or height > 0)


def layer_key(name, order):
    if name in order:
        return (0, order[name], name)
    match = re.match(r"^([A-Za-z]+?)(\d+)$", name)
    if match:
        return (1, int(match.group(2)) * 2 + (match.group(1).upper() != "M"), name)
    return (2, 0, name)


# LEF

def lef_tokens(path):
    with open(path, encoding="latin-1") as source:
        text = source.read()
    return [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]


class Technology:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layer_order = {}
        self.layer_type = {}
        self.width = {}
        self.extension = {}
        self.vias = {}
        self.macros = {}
        self.ndr = {}

    def scaled(self, value):
        return int(round(float(value) * self.dbu * 2))

    def read_lef(self, path):
        tokens = lef_tokens(path)
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "LAYER":
                index = self._layer(tokens, index + 1)
            elif token == "VIA":
                index = self._lef_via(tokens, index + 1)
            elif token == "MACRO":
                index = self._macro(tokens, index + 1)
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
                index = skip_block(tokens, index + 1, token)
            elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif token == "END":
                index += 2
            else:
                index = skip_statement(tokens, index)

    def _layer(self, tokens, index):
        name = tokens[index]
        index += 1
        start = True
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            token = tokens[index]
            if start and token == "TYPE":
                self.layer_type[name] = tokens[index + 1]
            elif start and token == "WIDTH":
                self.width[name] = self.scaled(tokens[index + 1])
            elif start and token == "WIREEXTENSION":
                self.extension[name] = self.scaled(tokens[index + 1])
            start = token == ";"
            index += 1
        self.layer_order.setdefault(name, len(self.layer_order))
        return index + 2

    def _lef_via(self, tokens, index):
        name = tokens[index]
        index += 1
        shapes = []
        layer = None
        generated = {}
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            token = tokens[index]
            if token == "LAYER":
                layer = tokens[index + 1]
                index += 2
            elif token == "RECT":
                index += 1
                if tokens[index] == "MASK":
                    index += 2
                values = [self.scaled(value) for value in tokens[index:index + 4]]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
                index += 4
            elif token == "POLYGON":
                index += 1
                if tokens[index] == "MASK":
                    index += 2
                values = []
                while tokens[index] != ";":
                    values.append(self.scaled(tokens[index]))
                    index += 1
                shapes.append((layer, bounding(values)))
            elif token in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                values = []
                index += 1
                while tokens[index] != ";":
                    values.append(tokens[index])
                    index += 1
                generated[token] = values
            else:
                index += 1
        if generated:
            if "CUTSIZE" not in generated:
                raise EcoError(f"LEF via {name} not understood")
            shapes = generated_via({key: [self.scaled(v) if key not in ("VIARULE", "LAYERS", "ROWCOL") else v
                                          for v in values] for key, values in generated.items()})
        self.vias[name] = shapes
        return index + 2

    def _macro(self, tokens, index):
        name = tokens[index]
        index += 1
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}, "signal": set()}
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            token = tokens[index]
            if token == "SIZE":
                macro["size"] = (self.scaled(tokens[index + 1]), self.scaled(tokens[index + 3]))
                index = skip_statement(tokens, index)
            elif token == "ORIGIN":
                macro["origin"] = (self.scaled(tokens[index + 1]), self.scaled(tokens[index + 2]))
                index = skip_statement(tokens, index)
            elif token == "PIN":
                index = self._pin(tokens, index + 1, macro)
            elif token == "OBS":
                index = skip_to_end(tokens, index + 1)
            else:
                index = skip_statement(tokens, index)
        self.macros[name] = macro
        return index + 2

    def _pin(self, tokens, index, macro):
        name = tokens[index]
        index += 1
        shapes = []
        use = "SIGNAL"
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            token = tokens[index]
            if token == "USE":
                use = tokens[index + 1]
                index = skip_statement(tokens, index)
            elif token == "PORT":
                index += 1
                layer = None
                while tokens[index] != "END":
                    token = tokens[index]
                    if token == "LAYER":
                        layer = tokens[index + 1]
                        index = skip_statement(tokens, index)
                    elif token == "RECT":
                        index += 1
                        if tokens[index] == "MASK":
                            index += 2
                        if tokens[index] == "ITERATE":
                            raise EcoError(f"pin {name}: RECT ITERATE not supported")
                        values = [self.scaled(value) for value in tokens[index:index + 4]]
                        shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
                        index = skip_statement(tokens, index)
                    elif token == "POLYGON":
                        index += 1
                        if tokens[index] == "MASK":
                            index += 2
                        values = []
                        while tokens[index] != ";":
                            values.append(self.scaled(tokens[index]))
                            index += 1
                        shapes.append((layer, bounding(values)))
                        index += 1
                    else:
                        index = skip_statement(tokens, index)
                index += 1
            else:
                index = skip_statement(tokens, index)
        macro["pins"][name] = shapes
        if use not in ("POWER", "GROUND"):
            macro["signal"].add(name)
        return index + 2

    def routing(self, layer):
        return self.layer_type.get(layer) == "ROUTING"

    def via_metals(self, name):
        shapes = self.via(name)
        metals = sorted({layer for layer, _ in shapes if self.routing(layer)},
                        key=lambda layer: layer_key(layer, self.layer_order))
        if len(metals) != 2:
            raise EcoError(f"via {name} does not join two routing layers")
        return metals

    def via(self, name):
        if name not in self.vias:
            raise EcoError(f"via {name} is neither in the LEF nor in the DEF VIAS")
        return self.vias[name]

    def wire_width(self, layer, rule):
        if rule is not None:
            if rule not in self.ndr:
                raise EcoError(f"non-default rule {rule} is not in the DEF")
            if layer in self.ndr[rule]["width"]:
                return self.ndr[rule]["width"][layer]
        if layer not in self.width:
            raise EcoError(f"layer {layer} has no width in the LEF")
        return self.width[layer]

    def wire_extension(self, layer, rule):
        if rule is not None and layer in self.ndr[rule]["width"]:
            if layer in self.ndr[rule]["extension"]:
                return self.ndr[rule]["extension"][layer]
            return self.ndr[rule]["width"][layer] // 2
        if layer in self.extension:
            return self.extension[layer]
        return self.wire_width(layer, None) // 2


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def skip_to_end(tokens, index):
    while tokens[index] != "END":
        index += 1
    return index + 1


def bounding(values):
    xs = values[0::2]
    ys = values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def generated_via(fields):
    cut_width, cut_height = fields["CUTSIZE"]
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = fields.get("CUTSPACING", [0, 0])
    enclosure = fields.get("ENCLOSURE", [0, 0, 0, 0])
    rows, columns = [int(value) for value in fields.get("ROWCOL", [1, 1])]
    origin_x, origin_y = fields.get("ORIGIN", [0, 0])
    offset = fields.get("OFFSET", [0, 0, 0, 0])
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    left = -width // 2
    low = -height // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_width + space_x)
            y = low + row * (cut_height + space_y)
            shapes.append((cut, shift((x, y, x + cut_width, y + cut_height), origin_x, origin_y)))
    array = (left, low, left + width, low + height)
    for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        box = (array[0] - ex, array[1] - ey, array[2] + ex, array[3] + ey)
        shapes.append((layer, shift(box, origin_x + ox, origin_y + oy)))
    return shapes


# DEF file

class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as source:
            self.lines = source.read().splitlines(keepends=True)
        self.sections = {}
        self.dbu = None
        opened = {}
        for number, line in enumerate(self.lines):
            if not line or line[0] in " \t-#":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.dbu = int(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                opened[words[0]] = number
            elif words[0] == "END" and len(words) > 1 and words[1] in opened:
                self.sections[words[1]] = (opened.pop(words[1]), number)
        if self.dbu is None:
            raise EcoError(f"{path}: no UNITS line")
        if "NETS" not in self.sections:
            raise EcoError(f"{path}: no NETS section")

    def blocks(self, section):
        if section not in self.sections:
            return
        first, last = self.sections[section]
        start = None
        for number in range(first + 1, last):
            line = self.lines[number]
            stripped = line.strip()
            if start is None:
                if not stripped:
                    continue
                if not stripped.startswith("-"):
                    raise EcoError(f"{self.path}:{number + 1}: expected a '-' statement in {section}")
                start = number
            if stripped.endswith(";"):
                yield start, number + 1
                start = None
        if start is not None:
            raise EcoError(f"{self.path}: unterminated statement in {section}")

    def statement_tokens(self, start, end):
        return "".join(self.lines[start:end]).split()

    def net_blocks(self):
        for start, end in self.blocks("NETS"):
            first = self.lines[start].split()
            yield first[1], start, end

    def read_vias(self, tech):
        for start, end in self.blocks("VIAS"):
            tokens = self.statement_tokens(start, end)
            name = tokens[1]
            tech.vias[name] = def_via(tokens, name)

    def read_ndrs(self, tech):
        for start, end in self.blocks("NONDEFAULTRULES"):
            tokens = self.statement_tokens(start, end)
            rule = {"width": {}, "extension": {}}
            index = 2
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                    layer = tokens[index + 2]
                    index += 3
                    while index < len(tokens) and tokens[index] not in ("+", ";"):
                        if tokens[index] == "WIDTH":
                            rule["width"][layer] = 2 * int(tokens[index + 1])
                        elif tokens[index] == "WIREEXT":
                            rule["extension"][layer] = 2 * int(tokens[index + 1])
                        index += 1
                else:
                    index += 1
            tech.ndr[tokens[1]] = rule

    def via_statements(self):
        result = {}
        for start, end in self.blocks("VIAS"):
            result[self.lines[start].split()[1]] = "".join(self.lines[start:end])
        return result


def def_via(tokens, name):
    shapes = []
    fields = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        index += 2
        if key == "RECT":
            layer = tokens[index]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            values = [2 * int(value) for value in (tokens[index + 1], tokens[index + 2], tokens[index + 5], tokens[index + 6])]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
            index += 8
        elif key == "POLYGON":
            layer = tokens[index]
            index += 1
            values = []
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                if tokens[index] not in ("(", ")"):
                    values.append(2 * int(tokens[index]))
                index += 1
            shapes.append((layer, bounding(values)))
        else:
            values = []
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            fields[key] = values
    if "CUTSIZE" in fields:
        numeric = {}
        for key, values in fields.items():
            if key in ("VIARULE", "LAYERS", "ROWCOL", "PATTERN"):
                numeric[key] = values
            else:
                numeric[key] = [2 * int(value) for value in values]
        if "PATTERN" in numeric:
            raise EcoError(f"DEF via {name}: PATTERN not supported")
        shapes.extend(generated_via(numeric))
    if not shapes:
        raise EcoError(f"DEF via {name} not understood")
    return shapes


def load_technology(lefs, deffile):
    tech = Technology(deffile.dbu)
    for path in lefs or []:
        tech.read_lef(path)
    deffile.read_vias(tech)
    deffile.read_ndrs(tech)
    return tech


# net statements

class Net:
    def __init__(self, name, pins, properties, head_lines, wiring):
        self.name = name
        self.pins = pins
        self.properties = properties
        self.head_lines = head_lines
        self.wiring = wiring

    def rule(self):
        for key, value in self.properties:
            if key == "NONDEFAULTRULE":
                return value[0]
        return None

    def use(self):
        for key, value in self.properties:
            if key == "USE":
                return value[0]
        return None


def parse_head(tokens, where):
    if tokens[0] != "-":
        raise EcoError(f"{where}: net statement not understood")
    name = tokens[1]
    pins = []
    properties = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            group = tokens[index + 1:close]
            if len(group) != 2:
                raise EcoError(f"{where}: pin {' '.join(group)} not understood")
            pins.append((group[0], group[1]))
            index = close + 1
        elif token == "+":
            key = tokens[index + 1]
            if key in WIRE_STATUS:
                raise EcoError(f"{where}: wiring on the line of the net name not supported")
            index += 2
            values = []
            while index < len(tokens) and tokens[index] not in ("+", "(", ";"):
                values.append(tokens[index])
                index += 1
            properties.append((key, values))
        elif token == ";":
            index += 1
        else:
            raise EcoError(f"{where}: token {token} in the net head not understood")
    return name, pins, properties


def wiring_start(words):
    return words and (words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and words[1] in WIRE_STATUS))


def read_net(deffile, start, end):
    lines = deffile.lines[start:end]
    head = []
    wiring = []
    for offset, line in enumerate(lines):
        words = line.split()
        if offset == len(lines) - 1:
            if not words or words[-1] != ";":
                raise EcoError(f"{deffile.path}:{start + offset + 1}: net does not end with ' ;'")
            words = words[:-1]
        if wiring_start(words):
            wiring.append(words)
        elif wiring:
            if words and words[0] == "+":
                raise EcoError(f"{deffile.path}:{start + offset + 1}: net properties after the wiring not supported")
            if words:
                raise EcoError(f"{deffile.path}:{start + offset + 1}: a wiring statement spans lines")
        else:
            head.append(offset)
    head_tokens = []
    for offset in head:
        head_tokens.extend(lines[offset].split())
    if head_tokens and head_tokens[-1] == ";":
        head_tokens.pop()
    where = f"{deffile.path}:{start + 1}"
    name, pins, properties = parse_head(head_tokens, where)
    statements = []
    status = None
    for words in wiring:
        if words[0] == "+":
            status = words[1]
            words = words[2:]
        else:
            words = words[1:]
        if not words:
            raise EcoError(f"{where}: empty wiring statement in {name}")
        statements.append((status, words))
    return Net(name, pins, properties, head, statements)


def parse_statement(words, where):
    layer = words[0]
    index = 1
    rule_change = None
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if words[index] == "TAPER":
            rule_change = ("TAPER", None)
            index += 1
        elif words[index] == "TAPERRULE":
            rule_change = ("TAPERRULE", words[index + 1])
            index += 2
        else:
            raise EcoError(f"{where}: STYLE in regular wiring not supported")
    items = []
    x = y = None
    mask = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            group = words[index + 1:close]
            if len(group) not in (2, 3):
                raise EcoError(f"{where}: point {' '.join(group)} not understood")
            x = x if group[0] == "*" else int(group[0])
            y = y if group[1] == "*" else int(group[1])
            if x is None or y is None:
                raise EcoError(f"{where}: '*' with no earlier point")
            extension = int(group[2]) if len(group) == 3 else None
            items.append(("point", x, y, extension, mask))
            mask = None
            index = close + 1
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise EcoError(f"{where}: RECT not understood")
            values = [int(value) for value in words[index + 2:index + 6]]
            items.append(("rect", x, y, tuple(values), mask))
            mask = None
            index += 7
        elif word == "VIRTUAL":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise EcoError(f"{where}: VIRTUAL not understood")
            x = x if words[index + 2] == "*" else int(words[index + 2])
            y = y if words[index + 3] == "*" else int(words[index + 3])
            items.append(("virtual", x, y))
            index += 5
        else:
            orient = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            if x is None:
                raise EcoError(f"{where}: via {word} before any point")
            items.append(("via", x, y, word, orient, mask))
            mask = None
            index += 1
    return layer, rule_change, items


class Piece:
    __slots__ = ("kind", "statement", "shapes", "metals", "caps")

    def __init__(self, kind, statement, shapes):
        self.kind = kind
        self.statement = statement
        self.shapes = shapes
        self.metals = ()
        self.caps = ()


def statement_pieces(words, net_rule, tech, number, where):
    layer, rule_change, items = parse_statement(words, where)
    rule = net_rule
    if rule_change is not None:
        rule = rule_change[1]
    pieces = []
    previous = None
    for item in items:
        kind = item[0]
        if kind == "point":
            _, x, y, extension, _ = item
            if previous is not None:
                pieces.append(segment_piece(layer, rule, previous, (x, y, extension), tech, number, where))
            previous = (x, y, extension)
        elif kind == "virtual":
            previous = (item[1], item[2], None)
        elif kind == "rect":
            _, x, y, values, _ = item
            rect = (2 * (x + min(values[0], values[2])), 2 * (y + min(values[1], values[3])),
                    2 * (x + max(values[0], values[2])), 2 * (y + max(values[1], values[3])))
            pieces.append(Piece("patch", number, [(layer, rect)]))
        else:
            _, x, y, name, orient, _ = item
            shapes = [(via_layer, shift(rotate_rect(orient, rect), 2 * x, 2 * y)) for via_layer, rect in tech.via(name)]
            piece = Piece("via", number, shapes)
            piece.metals = tuple(tech.via_metals(name))
            pieces.append(piece)
            if layer == piece.metals[0]:
                layer = piece.metals[1]
            elif layer == piece.metals[1]:
                layer = piece.metals[0]
            else:
                raise EcoError(f"{where}: via {name} does not land on {layer}")
            previous = (x, y, None)
    return pieces


def segment_piece(layer, rule, start, end, tech, number, where):
    half = tech.wire_width(layer, rule) // 2
    default = tech.wire_extension(layer, rule)
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = default if e1 is None else 2 * e1
    e2 = default if e2 is None else 2 * e2
    x1, y1, x2, y2 = 2 * x1, 2 * y1, 2 * x2, 2 * y2
    if y1 == y2:
        if x1 > x2:
            x1, x2, e1, e2 = x2, x1, e2, e1
        rect = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        caps = ((x1 - e1, y1 - half, x1 + e1, y1 + half), (x2 - e2, y2 - half, x2 + e2, y2 + half))
    elif x1 == x2:
        if y1 > y2:
            y1, y2, e1, e2 = y2, y1, e2, e1
        rect = (x1 - half, y1 - e1, x1 + half, y2 + e2)
        caps = ((x1 - half, y1 - e1, x1 + half, y1 + e1), (x2 - half, y2 - e2, x2 + half, y2 + e2))
    else:
        raise EcoError(f"{where}: diagonal wire not supported")
    piece = Piece("segment", number, [(layer, rect)])
    piece.caps = tuple((layer, cap) for cap in caps)
    return piece


def statement_layers(words, tech, resolve):
    layer, _, items = parse_statement(words, "")
    found = set()
    points = 0
    for item in items:
        if item[0] == "point":
            points += 1
            if points > 1:
                found.add(layer)
        elif item[0] == "virtual":
            points = 1
        elif item[0] == "rect":
            found.add(layer)
        else:
            name = item[3]
            if resolve and name in tech.vias:
                found.update(via_layer for via_layer, _ in tech.vias[name])
                metals = tech.via_metals(name)
                layer = metals[1] if layer == metals[0] else metals[0]
            else:
                found.add(name)
            points = 1
    return found


# placement and pins

class Placement:
    def __init__(self, deffile, tech):
        self.tech = tech
        self.components = {}
        if "COMPONENTS" in deffile.sections:
            first, last = deffile.sections["COMPONENTS"]
            pending = ""
            for number in range(first + 1, last):
                pending += deffile.lines[number]
                if not pending.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                place = PLACEMENT.search(pending)
                if match and place:
                    self.components[match.group(1)] = (match.group(2), 2 * int(place.group(1)),
                                                       2 * int(place.group(2)), place.group(3))
                pending = ""
        self.ports = {}
        self.supply_ports = set()
        for start, end in deffile.blocks("PINS"):
            tokens = deffile.statement_tokens(start, end)
            self.ports[tokens[1]] = io_pin_shapes(tokens)
            for index in range(len(tokens) - 2):
                if tokens[index:index + 2] == ["+", "USE"] and tokens[index + 2] in ("POWER", "GROUND"):
                    self.supply_ports.add(tokens[1])
        self.grid = None

    def macro(self, component):
        if component not in self.components:
            raise EcoError(f"component {component} is not placed in the DEF")
        master = self.components[component][0]
        if master not in self.tech.macros:
            raise EcoError(f"cell {master} of {component} is not in the LEF")
        return self.tech.macros[master]

    def pin_shapes(self, component, pin):
        if component == "PIN":
            if pin not in self.ports:
                raise EcoError(f"I/O pin {pin} is not in the DEF")
            return self.ports[pin]
        macro = self.macro(component)
        if pin not in macro["pins"]:
            raise EcoError(f"pin {pin} is not on {component}")
        _, x, y, orient = self.components[component]
        return [(layer, self.place(macro, orient, x, y, rect)) for layer, rect in macro["pins"][pin]]

    def place(self, macro, orient, x, y, rect):
        width, height = macro["size"]
        outline = rotate_rect(orient, (0, 0, width, height))
        local = shift(rect, macro["origin"][0], macro["origin"][1])
        return shift(rotate_rect(orient, local), x - outline[0], y - outline[1])

    def outline(self, component):
        # the cell box grown to cover any signal pin that sticks out of it
        macro = self.macro(component)
        if "extent" not in macro:
            origin_x, origin_y = macro["origin"]
            corners = [-origin_x, -origin_y, macro["size"][0] - origin_x, macro["size"][1] - origin_y]
            for pin in macro["signal"]:
                for _, rect in macro["pins"][pin]:
                    corners.extend(rect)
            macro["extent"] = bounding(corners)
        _, x, y, orient = self.components[component]
        return self.place(macro, orient, x, y, macro["extent"])

    def build_grid(self):
        self.grid = defaultdict(list)
        self.outlines = {}
        self.shape_cache = {}
        self.pin_layers = {layer for port, shapes in self.ports.items() if port not in self.supply_ports
                           for layer, _ in shapes}
        for macro in self.tech.macros.values():
            for pin in macro["signal"]:
                self.pin_layers.update(layer for layer, _ in macro["pins"][pin])
        self.port_grid = defaultdict(list)
        for port, shapes in self.ports.items():
            if port in self.supply_ports:
                continue
            for layer, rect in shapes:
                for column in range(rect[0] // GRID, rect[2] // GRID + 1):
                    for row in range(rect[1] // GRID, rect[3] // GRID + 1):
                        self.port_grid[(column, row)].append((port, layer, rect))
        for component, (master, _, _, _) in self.components.items():
            macro = self.tech.macros.get(master)
            if macro is None or not macro["signal"]:
                continue
            box = self.outline(component)
            self.outlines[component] = box
            for column in range(box[0] // GRID, box[2] // GRID + 1):
                for row in range(box[1] // GRID, box[3] // GRID + 1):
                    self.grid[(column, row)].append(component)

    def pins_under(self, shapes):
        # signal pins of any net that the given metal shapes touch
        if self.grid is None:
            self.build_grid()
        found = set()
        for layer, rect in shapes:
            if layer not in self.pin_layers:
                continue
            candidates = set()
            for column in range(rect[0] // GRID, rect[2] // GRID + 1):
                for row in range(rect[1] // GRID, rect[3] // GRID + 1):
                    candidates.update(self.grid.get((column, row), ()))
            for component in candidates:
                if not touches(rect, self.outlines[component]):
                    continue
                for pin, pin_layer, pin_rect in self.signal_shapes(component):
                    if pin_layer == layer and touches(rect, pin_rect):
                        found.add((component, pin))
            for column in range(rect[0] // GRID, rect[2] // GRID + 1):
                for row in range(rect[1] // GRID, rect[3] // GRID + 1):
                    for port, port_layer, port_rect in self.port_grid.get((column, row), ()):
                        if port_layer == layer and touches(rect, port_rect):
                            found.add(("PIN", port))
        return found

    def signal_shapes(self, component):
        if component not in self.shape_cache:
            macro = self.macro(component)
            self.shape_cache[component] = [(pin, layer, rect) for pin in sorted(macro["signal"])
                                           for layer, rect in self.pin_shapes(component, pin)]
        return self.shape_cache[component]


def io_pin_shapes(tokens):
    shapes = []
    port = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "PORT":
            port = []
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] != "(":
                index += 1
            values = [2 * int(tokens[index + 1]), 2 * int(tokens[index + 2]),
                      2 * int(tokens[index + 5]), 2 * int(tokens[index + 6])]
            port.append((layer, (values[0], values[1], values[2], values[3])))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y = 2 * int(tokens[index + 3]), 2 * int(tokens[index + 4])
            orient = tokens[index + 6]
            shapes.extend((layer, shift(rotate_rect(orient, rect), x, y)) for layer, rect in port)
            index += 7
        else:
            index += 2
    return shapes


# connectivity

class NetGraph:
    def __init__(self, pieces, pins, tech):
        self.pieces = pieces
        self.pins = pins
        self.node_count = len(pieces) + len(pins)
        self.edges = [set() for _ in range(self.node_count)]
        self.contacts = [defaultdict(list) for _ in range(self.node_count)]
        by_layer = defaultdict(list)
        for node, piece in enumerate(pieces):
            for layer, rect in piece.shapes:
                if tech.routing(layer):
                    by_layer[layer].append((rect, node))
        for offset, shapes in enumerate(pins):
            for layer, rect in shapes:
                if tech.routing(layer):
                    by_layer[layer].append((rect, len(pieces) + offset))
        for layer, entries in by_layer.items():
            entries.sort()
            active = []
            for rect, node in entries:
                active = [entry for entry in active if entry[0][2] >= rect[0]]
                for other_rect, other in active:
                    if other != node and touches(rect, other_rect):
                        self.edges[node].add(other)
                        self.edges[other].add(node)
                        self.contacts[node][layer].append((other, other_rect))
                        self.contacts[other][layer].append((node, rect))
                active.append((rect, node))

    def is_pin(self, node):
        return node >= len(self.pieces)

    def free(self, node, alive):
        piece = self.pieces[node]
        if piece.kind == "patch":
            return True
        if piece.kind == "via":
            for metal in piece.metals:
                if not any(other in alive for other, _ in self.contacts[node][metal]):
                    return True
            return False
        for layer, cap in piece.caps:
            if not any(other in alive and touches(cap, rect) for other, rect in self.contacts[node][layer]):
                return True
        return False

    def bridging(self, node, alive):
        neighbours = [other for other in self.edges[node] if other in alive]
        if len(neighbours) <= 1:
            return False
        wanted = set(neighbours[1:])
        seen = {neighbours[0], node}
        queue = deque([neighbours[0]])
        while queue and wanted:
            current = queue.popleft()
            for other in self.edges[current]:
                if other in alive and other not in seen:
                    seen.add(other)
                    wanted.discard(other)
                    queue.append(other)
        return bool(wanted)

    def peel(self, terminals):
        # Pieces with a free end that touch no terminal and join nothing
        # else are taken off one at a time until none is left.
        pin_nodes = {len(self.pieces) + offset for offset in terminals}
        alive = set(range(len(self.pieces))) | pin_nodes
        queue = deque(range(len(self.pieces)))
        queued = set(queue)
        while queue:
            node = queue.popleft()
            queued.discard(node)
            if node not in alive or self.edges[node] & pin_nodes:
                continue
            if not self.free(node, alive) or self.bridging(node, alive):
                continue
            alive.discard(node)
            for other in self.edges[node]:
                if other in alive and not self.is_pin(other) and other not in queued:
                    queue.append(other)
                    queued.add(other)
        return {node for node in alive if not self.is_pin(node)}

    def components(self, kept, terminals):
        pin_nodes = [len(self.pieces) + offset for offset in terminals]
        allowed = set(kept) | set(pin_nodes)
        label = {}
        for start in pin_nodes:
            if start in label:
                continue
            label[start] = start
            queue = deque([start])
            while queue:
                current = queue.popleft()
                for other in self.edges[current]:
                    if other in allowed and other not in label:
                        label[other] = start
                        queue.append(other)
        return label


# prune

def read_list(path):
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            entries.append((number, words))
    return entries


def layer_text(layers, tech):
    if not layers:
        return "none"
    return " ".join(sorted(layers, key=lambda layer: layer_key(layer, tech.layer_order)))


def net_layers(net, tech, resolve=True):
    found = set()
    for _, words in net.wiring:
        found |= statement_layers(words, tech, resolve)
    return found


def command_prune(arguments):
    began = time.time()
    deffile = DefFile(arguments.defin)
    tech = load_technology(arguments.lef, deffile)
    placement = Placement(deffile, tech)
    wanted = {}
    for number, words in read_list(arguments.nets):
        if len(words) > 2 or (len(words) == 2 and words[1] != "open"):
            raise EcoError(f"{arguments.nets}:{number}: expected 'NET' or 'NET open'")
        wanted[words[0]] = len(words) == 2
    print(f"read {arguments.defin}: {len(deffile.lines)} lines, {len(placement.components)} components, "
          f"{len(tech.macros)} cells in {time.time() - began:.1f} s")

    replaced = {}
    failures = 0
    removed_total = 0
    found = set()
    for name, start, end in deffile.net_blocks():
        if name not in wanted:
            continue
        found.add(name)
        net = read_net(deffile, start, end)
        where = f"{arguments.defin}:{start + 1}"
        pieces = []
        for number, (_, words) in enumerate(net.wiring):
            pieces.extend(statement_pieces(words, net.rule(), tech, number, where))
        current = list(dict.fromkeys(net.pins))
        metal = [(layer, rect) for piece in pieces for layer, rect in piece.shapes if tech.routing(layer)]
        reached = placement.pins_under(metal) if pieces else set()
        lost = sorted(reached - set(current))
        terminals = current + lost
        pin_shapes = [placement.pin_shapes(component, pin) for component, pin in terminals]
        graph = NetGraph(pieces, pin_shapes, tech)
        current_index = list(range(len(current)))
        if len(current) < 2:
            kept = set()
        else:
            before = graph.peel(range(len(terminals)))
            after = graph.peel(current_index)
            kept = set(after)
            # Pieces that 2.1 already left as free ends (minimum-area stubs,
            # patches) stay with whatever live piece they touch.
            extras = set(range(len(pieces))) - before
            seen = set()
            for start_node in sorted(extras):
                if start_node in seen:
                    continue
                group = {start_node}
                queue = deque([start_node])
                while queue:
                    current_node = queue.popleft()
                    for other in graph.edges[current_node]:
                        if other in extras and other not in group:
                            group.add(other)
                            queue.append(other)
                seen |= group
                live = len(pieces) + len(current)
                if any(other in kept or (graph.is_pin(other) and other < live)
                       for node in group for other in graph.edges[node]):
                    kept |= group

        # Wiring that reaches a single pin of the net serves nothing once the
        # other pins have gone; a branch will start at that pin itself.
        touched = [offset for offset in range(len(current))
                   if any(other in kept for other in graph.edges[len(pieces) + offset])]
        if len(touched) < 2:
            kept = set()

        kept_statements = sorted({pieces[node].statement for node in kept})
        cut = {piece.statement for node, piece in enumerate(pieces) if node not in kept}
        partial = sorted(cut.intersection(kept_statements))
        if partial:
            raise EcoError(f"net {name}: statements {partial} would be cut in part; split them first")
        layers_before = net_layers(net, tech)
        kept_net = Net(net.name, net.pins, net.properties, net.head_lines,
                       [net.wiring[number] for number in kept_statements])
        layers_after = net_layers(kept_net, tech)
        removed = len(pieces) - len(kept)
        removed_total += removed
        lost_text = " ".join(f"{component}/{pin}" for component, pin in lost) or "none"
        print(f"net {name}: pins {len(current)}, lost {lost_text}; pieces {len(pieces)} -> {len(kept)}; "
              f"layers {layer_text(layers_before, tech)} -> {layer_text(layers_after, tech)}")

        # a kept wire that still lands on a pin the net lost shorts that pin
        for offset, (component, pin) in enumerate(lost, len(current)):
            touching = sorted({pieces[node].statement for node in graph.edges[len(pieces) + offset] if node in kept})
            if touching:
                shown = "; ".join(" ".join(net.wiring[number][1]) for number in touching[:3])
                print(f"FAIL net {name}: kept wiring still touches {component}/{pin}: {shown}")
                failures += 1

        labels = graph.components(kept, current_index)
        groups = defaultdict(list)
        for offset, (component, pin) in enumerate(current):
            groups[labels[len(pieces) + offset]].append(f"{component}/{pin}")
        if len(groups) > 1:
            apart = sorted(groups.values(), key=len, reverse=True)
            detail = " | ".join(" ".join(group) for group in apart)
            if wanted[name]:
                print(f"open {name}: {len(apart)} groups (listed open): {detail}")
            else:
                print(f"FAIL net {name}: wiring leaves {len(apart)} groups of pins: {detail}")
                failures += 1
        if removed:
            replaced[start] = (end, rewrite_net(deffile, start, end, net, kept_statements))

    for name in sorted(set(wanted) - found):
        print(f"FAIL net {name} is not in {arguments.defin}")
        failures += 1

    with open(arguments.out, "w", encoding="latin-1", newline="") as out:
        number = 0
        while number < len(deffile.lines):
            if number in replaced:
                end, text = replaced[number]
                out.write(text)
                number = end
            else:
                out.write(deffile.lines[number])
                number += 1
    print(f"prune: {len(found)} nets, {len(replaced)} rewritten, {removed_total} pieces removed, "
          f"{failures} failures, {time.time() - began:.1f} s")
    return 1 if failures else 0


def line_ending(line):
    return line[len(line.rstrip("\r\n")):] or "\n"


def rewrite_net(deffile, start, end, net, kept_statements):
    lines = deffile.lines[start:end]
    newline = line_ending(lines[-1])
    head = [lines[offset] for offset in net.head_lines]
    wiring_lines = [line for offset, line in enumerate(lines) if offset not in net.head_lines]
    if not kept_statements:
        head[-1] = head[-1].rstrip("\r\n").rstrip() + " ;" + newline
        return "".join(head)
    kept = []
    first_status = None
    for position, number in enumerate(kept_statements):
        line = wiring_lines[number]
        body = line.rstrip("\r\n")
        if position == len(kept_statements) - 1:
            body = strip_semicolon(body)
        indent = body[:len(body) - len(body.lstrip())]
        words = body.split()
        status = net.wiring[number][0]
        if position == 0:
            first_status = status
            if words[0] == "NEW":
                body = indent + f"+ {status} " + body.lstrip()[4:]
        elif words[0] == "+":
            if status != first_status:
                raise EcoError(f"net {net.name}: mixed wiring status not supported")
            body = indent + "NEW " + body.lstrip()[len(f"+ {status} "):]
        if position == len(kept_statements) - 1:
            body = body.rstrip() + " ;"
        kept.append(body + line_ending(line))
    return "".join(head + kept)


def strip_semicolon(body):
    stripped = body.rstrip()
    if stripped.endswith(";"):
        return stripped[:-1].rstrip()
    return body


# scratch

def read_route(path):
    routes = {}
    for number, words in read_list(path):
        if len(words) < 2:
            raise EcoError(f"{path}:{number}: expected 'NET PIN ...'")
        pins = []
        for word in words[1:]:
            slash = word.rfind("/")
            if slash <= 0:
                raise EcoError(f"{path}:{number}: pin {word} is not COMPONENT/PIN")
            pins.append((word[:slash], word[slash + 1:]))
        if words[0] in routes:
            raise EcoError(f"{path}:{number}: net {words[0]} listed twice")
        routes[words[0]] = pins
    return routes


def plain(name):
    return name.replace("\\", "")


def special_statements(net, tech, where):
    # one line per segment, via and patch, each with its width and end
    # extensions written out, so the shapes match the regular wiring exactly
    wires = []
    rects = []
    for status, words in net.wiring:
        if status == "NOSHIELD":
            raise EcoError(f"{where}: NOSHIELD wiring not supported")
        layer, rule_change, items = parse_statement(words, where)
        rule = net.rule()
        if rule_change is not None:
            rule = rule_change[1]
        previous = None
        for item in items:
            kind = item[0]
            if kind in ("point", "rect", "via") and item[-1] is not None:
                raise EcoError(f"{where}: MASK in wiring not supported")
            if kind == "point":
                _, x, y, extension, _ = item
                if previous is not None:
                    width = tech.wire_width(layer, rule)
                    default = tech.wire_extension(layer, rule)
                    ends = []
                    for given in (previous[2], extension):
                        value = default if given is None else 2 * given
                        if value % 2 or width % 2:
                            raise EcoError(f"{where}: odd width or extension on {layer}")
                        ends.append(value // 2)
                    wires.append((status, f"{layer} {width // 2} ( {previous[0]} {previous[1]} {ends[0]} ) "
                                          f"( {x} {y} {ends[1]} )"))
                previous = (x, y, extension)
            elif kind == "virtual":
                previous = (item[1], item[2], None)
            elif kind == "rect":
                _, x, y, values, _ = item
                rects.append(f"+ RECT {layer} ( {x + min(values[0], values[2])} {y + min(values[1], values[3])} ) "
                             f"( {x + max(values[0], values[2])} {y + max(values[1], values[3])} )")
            else:
                _, x, y, name, orient, _ = item
                if orient != "N":
                    raise EcoError(f"{where}: rotated via {name} not supported")
                wires.append((status, f"{layer} 0 ( {x} {y} ) {name}"))
                metals = tech.via_metals(name)
                layer = metals[1] if layer == metals[0] else metals[0]
                previous = (x, y, None)
    lines = []
    status = None
    for wire_status, text in wires:
        if wire_status != status:
            lines.append(f"      + {wire_status} {text}\n")
            status = wire_status
        else:
            lines.append(f"      NEW {text}\n")
    lines.extend(f"      {rect}\n" for rect in rects)
    return lines


def special_head(name, pins, net, where):
    text = f"    - {name}"
    text += "".join(f" ( {component} {pin} )" for component, pin in pins)
    for key, values in net.properties:
        if key in ("USE", "SOURCE", "WEIGHT"):
            text += f" + {key} {' '.join(values)}"
        elif key != "NONDEFAULTRULE":
            raise EcoError(f"{where}: net property {key} has no special-net form here")
    return text + "\n"


def command_scratch(arguments):
    began = time.time()
    deffile = DefFile(arguments.defin)
    tech = load_technology(arguments.lef, deffile)
    routes = read_route(arguments.route)
    if "SPECIALNETS" not in deffile.sections:
        raise EcoError(f"{arguments.defin}: no SPECIALNETS section")

    owner = {}
    nets = {}
    order = []
    for name, start, end in deffile.net_blocks():
        net = read_net(deffile, start, end)
        nets[name] = net
        order.append(name)
        for pin in net.pins:
            owner[(plain(pin[0]), pin[1])] = name
    components = {}
    if "COMPONENTS" in deffile.sections:
        first, last = deffile.sections["COMPONENTS"]
        for number in range(first + 1, last):
            match = COMPONENT.match(deffile.lines[number])
            if match:
                components[plain(match.group(1))] = match.group(1)
    special_names = set()
    for start, end in deffile.blocks("SPECIALNETS"):
        special_names.add(deffile.lines[start].split()[1])

    resolved = {}
    for name, pins in routes.items():
        held = name + HELD_SUFFIX
        if held in nets or held in special_names:
            raise EcoError(f"net {held} already exists")
        listed = []
        for component, pin in pins:
            if component != "PIN":
                if plain(component) not in components:
                    raise EcoError(f"{arguments.route}: component {component} is not in the DEF")
                component = components[plain(component)]
            holder = owner.get((plain(component), pin))
            if holder != name:
                raise EcoError(f"{arguments.route}: {component}/{pin} is on net {holder}, not on {name}")
            listed.append((component, pin))
        if name not in nets:
            raise EcoError(f"{arguments.route}: net {name} is not in the DEF")
        resolved[name] = listed

    moved = []
    held = []
    kept = []
    for name in order:
        net = nets[name]
        where = f"{arguments.defin}: net {name}"
        if name in resolved:
            text = f"    - {name}" + "".join(f" ( {c} {p} )" for c, p in resolved[name])
            for key, values in net.properties:
                text += f" + {key} {' '.join(values)}"
            kept.append(text + " ;\n")
            if net.wiring:
                lines = special_statements(net, tech, where)
                held_pins = [pin for pin in net.pins if pin not in resolved[name]] if arguments.held_pins else []
                held.append(special_head(name + HELD_SUFFIX, held_pins, net, where) + "".join(lines) + "      ;\n")
            continue
        if net.use() in ("POWER", "GROUND"):
            raise EcoError(f"{where}: power net in NETS not supported")
        lines = special_statements(net, tech, where)
        moved.append(special_head(name, net.pins, net, where) + "".join(lines) + "      ;\n")

    special_first, special_last = deffile.sections["SPECIALNETS"]
    nets_first, nets_last = deffile.sections["NETS"]
    special_count = len(special_names) + len(moved) + len(held)
    with open(arguments.out, "w", encoding="latin-1", newline="") as out:
        out.writelines(deffile.lines[:special_first])
        out.write(f"SPECIALNETS {special_count} ;\n")
        out.writelines(deffile.lines[special_first + 1:special_last])
        out.writelines(moved)
        out.writelines(held)
        out.writelines(deffile.lines[special_last:nets_first])
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(deffile.lines[nets_last:])
    for name, pins in resolved.items():
        print(f"route {name}: {' '.join(c + '/' + p for c, p in pins)}; held wiring "
              f"{len(nets[name].wiring)} statements")
    print(f"scratch: {len(kept)} route nets, {len(moved)} nets moved to special wiring, {len(held)} held, "
          f"{special_count} special nets, {time.time() - began:.1f} s")
    return 0


# splice

def net_texts(deffile, names=None):
    result = {}
    for name, start, end in deffile.net_blocks():
        if names is None or name in names:
            result[name] = read_net(deffile, start, end)
    return result


def statement_key(words):
    return " ".join(words)


def command_splice(arguments):
    began = time.time()
    held = DefFile(arguments.defin)
    routed = DefFile(arguments.routed)
    tech = load_technology(arguments.lef, held)
    resolve = bool(arguments.lef)
    routes = read_route(arguments.route)
    failures = 0

    routed_nets = net_texts(routed, set(routes))
    held_vias = held.via_statements()
    routed_vias = routed.via_statements()
    added_vias = {}
    replaced = {}
    after_nets = {}
    in_held = set()
    for name, start, end in held.net_blocks():
        if name not in routes:
            continue
        in_held.add(name)
        net = read_net(held, start, end)
        if name not in routed_nets:
            continue
        new = routed_nets[name]
        if new.rule() != net.rule():
            print(f"FAIL net {name}: rule {new.rule()} after routing, {net.rule()} before")
            failures += 1
        listed = {(plain(c), p) for c, p in routes[name]}
        got = {(plain(c), p) for c, p in new.pins}
        if listed != got:
            print(f"FAIL net {name}: routed pins differ from the route list")
            failures += 1
        existing = {statement_key(words) for _, words in net.wiring}
        statements = [(status, words) for status, words in new.wiring if statement_key(words) not in existing]
        duplicates = len(new.wiring) - len(statements)
        if not statements:
            print(f"FAIL net {name}: no new wiring in {arguments.routed}")
            failures += 1
        for _, words in statements:
            for item in parse_statement(words, name)[2]:
                if item[0] == "via" and item[3] not in held_vias and item[3] in routed_vias:
                    added_vias[item[3]] = routed_vias[item[3]]
        replaced[start] = (end, append_wiring(held, start, end, net, statements))
        after = Net(name, net.pins, net.properties, net.head_lines, net.wiring + statements)
        after_nets[name] = after
        branch = net_layers(Net(name, [], [], [], statements), tech, resolve)
        print(f"route {name}: {len(statements)} statements added, {duplicates} already held; "
              f"{len(net.pins)} pins; layers of the branch {layer_text(branch, tech)}")
    for name in sorted(set(routes) - in_held):
        print(f"FAIL route net {name} is not in {arguments.defin}")
        failures += 1
    for name in sorted(set(routes) - set(routed_nets)):
        print(f"FAIL route net {name} is not in {arguments.routed}")
        failures += 1

    via_lines = []
    for name, text in added_vias.items():
        tech.vias[name] = def_via(text.split(), name)
        via_lines.append(text)
    with open(arguments.out, "w", encoding="latin-1", newline="") as out:
        number = 0
        while number < len(held.lines):
            if via_lines and "VIAS" in held.sections and number == held.sections["VIAS"][0]:
                count = int(held.lines[number].split()[1]) + len(via_lines)
                out.write(f"VIAS {count} ;\n")
                number += 1
                continue
            if via_lines and "VIAS" in held.sections and number == held.sections["VIAS"][1]:
                out.writelines(via_lines)
            if via_lines and "VIAS" not in held.sections and number == held.sections.get("COMPONENTS", (None,))[0]:
                out.write(f"VIAS {len(via_lines)} ;\n")
                out.writelines(via_lines)
                out.write("END VIAS\n")
            if number in replaced:
                end, text = replaced[number]
                out.write(text)
                number = end
            else:
                out.write(held.lines[number])
                number += 1
    if added_vias:
        print(f"vias added from the routed DEF: {' '.join(sorted(added_vias))}")

    touched = set(routes)
    if arguments.nets:
        touched |= {words[0] for _, words in read_list(arguments.nets)}
    output = DefFile(arguments.out)
    after_all = net_texts(output)
    if arguments.before:
        original = DefFile(arguments.before)
        before_all = net_texts(original)
        changed = {name for name in set(before_all) | set(after_all)
                   if name not in before_all or name not in after_all
                   or [w for _, w in before_all[name].wiring] != [w for _, w in after_all[name].wiring]}
        unexpected = sorted(changed - touched)
        if arguments.nets:
            for name in unexpected:
                print(f"FAIL net {name}: wiring changed but the net is neither routed nor pruned")
                failures += 1
        else:
            touched |= changed
    else:
        before_all = {}

    gained = Counter()
    lost = Counter()
    for name in sorted(touched):
        before = before_all.get(name)
        after = after_all.get(name)
        before_text = layer_text(net_layers(before, tech, resolve), tech) if before else "-"
        after_text = layer_text(net_layers(after, tech, resolve), tech) if after else "-"
        pins_before = len(before.pins) if before else 0
        pins_after = len(after.pins) if after else 0
        print(f"net {name}: pins {pins_before} -> {pins_after}; layers {before_text} -> {after_text}")
        old = Counter(statement_key(w) for _, w in before.wiring) if before else Counter()
        new = Counter(statement_key(w) for _, w in after.wiring) if after else Counter()
        for key, count in (old - new).items():
            for layer in statement_layers(key.split(), tech, resolve):
                lost[layer] += count
        for key, count in (new - old).items():
            for layer in statement_layers(key.split(), tech, resolve):
                gained[layer] += count
    if arguments.before:
        layers = sorted(set(gained) | set(lost), key=lambda layer: layer_key(layer, tech.layer_order))
        summary = ", ".join(f"{layer} +{gained[layer]} -{lost[layer]}" for layer in layers) or "none"
        print(f"layers changed (statements gained and lost per layer): {summary}")
    print(f"splice: {len(after_nets)} route nets, {len(touched)} touched nets, {failures} failures, "
          f"{time.time() - began:.1f} s")
    return 1 if failures else 0


def append_wiring(deffile, start, end, net, statements):
    lines = deffile.lines[start:end]
    if not statements:
        return "".join(lines)
    newline = line_ending(lines[-1])
    body = strip_semicolon(lines[-1].rstrip("\r\n")).rstrip()
    added = []
    for position, (_, words) in enumerate(statements):
        lead = "NEW" if net.wiring or position else "+ ROUTED"
        added.append(f"      {lead} {' '.join(words)}")
    return "".join(lines[:-1]) + body + newline + newline.join(added) + " ;" + newline


# layers

def command_layers(arguments):
    deffile = DefFile(arguments.defin)
    tech = load_technology(arguments.lef, deffile)
    names = None
    if arguments.nets:
        names = {words[0] for _, words in read_list(arguments.nets)}
    nets = net_texts(deffile, names)
    for name in sorted(set(names or ()) - set(nets)):
        print(f"net {name}: not in the DEF")
    for name, net in nets.items():
        print(f"net {name}: {layer_text(net_layers(net, tech, bool(arguments.lef)), tech)}")
    return 1 if names and set(names) - set(nets) else 0


def main():
    parser = argparse.ArgumentParser(description="DEF wiring edits of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)

    prune = commands.add_parser("prune", help="remove the wiring that serves no pin of the listed nets")
    prune.add_argument("--def", dest="defin", required=True)
    prune.add_argument("--lef", nargs="+", required=True)
    prune.add_argument("--nets", required=True, help="NET or 'NET open' per line")
    prune.add_argument("--out", required=True)

    scratch = commands.add_parser("scratch", help="DEF for routing new branches around held wiring")
    scratch.add_argument("--def", dest="defin", required=True)
    scratch.add_argument("--lef", nargs="+", required=True, help="the technology LEF gives widths and extensions")
    scratch.add_argument("--route", required=True, help="'NET COMPONENT/PIN ...' per line")
    scratch.add_argument("--held-pins", action="store_true",
                         help="put the pins that a route net does not list on its held net")
    scratch.add_argument("--out", required=True)

    splice = commands.add_parser("splice", help="add the routed branches to the held wiring")
    splice.add_argument("--def", dest="defin", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--route", required=True)
    splice.add_argument("--before", help="the DEF before the ECO, for the layer report")
    splice.add_argument("--nets", help="pruned nets; other nets whose wiring changed are failures")
    splice.add_argument("--lef", nargs="+", help="resolve vias to their cut and metal layers")
    splice.add_argument("--out", required=True)

    layers = commands.add_parser("layers", help="layers of each net's wiring")
    layers.add_argument("--def", dest="defin", required=True)
    layers.add_argument("--nets")
    layers.add_argument("--lef", nargs="+", help="resolve vias to their cut and metal layers")

    arguments = parser.parse_args()
    handlers = {"prune": command_prune, "scratch": command_scratch, "splice": command_splice, "layers": command_layers}
    try:
        return handlers[arguments.command](arguments)
    except (EcoError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
