#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py    Block abstract against the routed layout
# ==============================================================================
#
# Usage: check_abstract.py --lef ABSTRACT.lef --def ROUTED.def [--tech TECH.lef]
# The technology LEF defaults to the kit's own under $FLOW_HOME. Every finding
# is printed on a line that starts with MISS, and the exit status is 1 when
# there is one or when an input cannot be read in full.

import argparse
import os
import sys

RESERVED_LAYER = "M7"
RESERVED_EVERY = 4
BUCKET         = 2000
LISTED         = 20
ORIENTATIONS   = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class Unreadable(Exception):
    pass


def place(rect, x, y, orient="N"):
    if orient not in ORIENTATIONS:
        raise Unreadable(f"orientation {orient} is not supported")
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def show(rect):
    return " ".join(microns(value) for value in rect)


# ------------------------------------------------------------------------------
# LEF tokens
# ------------------------------------------------------------------------------

def lef_tokens(path):
    """Tokens with their line numbers, quoted strings kept whole, comments dropped."""
    tokens = []
    with open(path) as source:
        text = source.read()
    line = 1
    index = 0
    size = len(text)
    while index < size:
        char = text[index]
        if char == "\n":
            line += 1
            index += 1
        elif char.isspace():
            index += 1
        elif char == "#":
            while index < size and text[index] != "\n":
                index += 1
        elif char == '"':
            end = text.index('"', index + 1)
            tokens.append((text[index:end + 1], line))
            line += text.count("\n", index, end)
            index = end + 1
        else:
            end = index
            while end < size and not text[end].isspace() and text[end] != "#":
                end += 1
            tokens.append((text[index:end], line))
            index = end
    return tokens


class Statements:
    """Walks LEF tokens one statement (up to ';') or block keyword at a time."""

    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends early")
        return self.tokens[self.index + offset][0]

    def take(self, count=1):
        words = [self.peek(offset) for offset in range(count)]
        self.index += count
        return words

    def statement(self):
        start = self.index
        words = []
        while self.peek() != ";":
            words.append(self.take()[0])
        self.index += 1
        if not words:
            raise Unreadable(f"{self.path}:{self.tokens[start][1]}: empty statement")
        return words

    def where(self):
        return f"{self.path}:{self.tokens[min(self.index, len(self.tokens) - 1)][1]}"

    def done(self):
        return self.index >= len(self.tokens)


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not a number") from None


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def read_tech(path):
    """Routing layer widths and spacing rules, and the fixed vias."""
    lef = Statements(path)
    layers = {}
    vias = {}
    while not lef.done():
        keyword = lef.peek()
        if keyword == "LAYER":
            name = lef.take(2)[1]
            layer = {"type": None, "width": None, "spacing": None, "table": None}
            while lef.peek() != "END":
                words = lef.statement()
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = number(words[1], lef.where())
                elif words[0] == "SPACING" and len(words) == 2 and layer["spacing"] is None:
                    layer["spacing"] = number(words[1], lef.where())
                elif words[0] == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
                    split = words.index("WIDTH")
                    lengths = [number(word, lef.where()) for word in words[2:split]]
                    rows = []
                    row = None
                    for word in words[split:]:
                        if word == "WIDTH":
                            row = []
                            rows.append(row)
                        else:
                            row.append(number(word, lef.where()))
                    layer["table"] = (lengths, [(row[0], row[1:]) for row in rows])
            lef.take(2)
            layers[name] = layer
        elif keyword == "VIA":
            name = lef.take(2)[1]
            if lef.peek() in ("DEFAULT", "Default"):
                lef.take()
            shapes = []
            current = None
            while lef.peek() != "END":
                words = lef.statement()
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT":
                    shapes.append((current, tuple(number(word, lef.where()) for word in words[1:5])))
            lef.take(2)
            vias[name] = shapes
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"):
            name = lef.take(2)[1] if keyword in ("VIARULE", "SITE", "NONDEFAULTRULE") else lef.take()[0]
            while not (lef.peek() == "END" and lef.peek(1) == name):
                lef.take()
            lef.take(2)
        elif keyword == "END" and lef.peek(1) == "LIBRARY":
            break
        else:
            lef.statement()
    for name in ("M1", RESERVED_LAYER):
        if name not in layers or layers[name]["width"] is None or layers[name]["spacing"] is None:
            raise Unreadable(f"{path}: no width or spacing for {name}")
    return layers, vias


def required_spacing(rule, width, length):
    """Spacing that the layer's rules ask between shapes of this width and run length."""
    spacing = rule["spacing"]
    if rule["table"]:
        lengths, rows = rule["table"]
        column = max(index for index, value in enumerate(lengths) if value < length or index == 0)
        for row_width, values in rows:
            if width >= row_width:
                spacing = max(spacing, values[column])
    return spacing


# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

def read_abstract(path):
    lef = Statements(path)
    abstract = {"units": None, "macro": None, "size": None, "origin": (0.0, 0.0),
                "pins": {}, "obstructions": []}
    while not lef.done():
        keyword = lef.peek()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            lef.statement()
        elif keyword == "UNITS":
            lef.take()
            while lef.peek() != "END":
                words = lef.statement()
                if words[:2] != ["DATABASE", "MICRONS"]:
                    raise Unreadable(f"{lef.where()}: unparsed UNITS statement {' '.join(words)}")
                abstract["units"] = int(words[2])
            lef.take(2)
        elif keyword == "MACRO":
            if abstract["macro"]:
                raise Unreadable(f"{lef.where()}: a second MACRO")
            abstract["macro"] = lef.take(2)[1]
            read_macro(lef, abstract)
        elif keyword == "END" and lef.peek(1) == "LIBRARY":
            lef.take(2)
            if not lef.done():
                raise Unreadable(f"{lef.where()}: text after END LIBRARY")
        else:
            raise Unreadable(f"{lef.where()}: unparsed statement starting '{keyword}'")
    if abstract["macro"] is None or abstract["size"] is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return abstract


def read_macro(lef, abstract):
    name = abstract["macro"]
    while True:
        keyword = lef.peek()
        if keyword == "END":
            if lef.take(2)[1] != name:
                raise Unreadable(f"{lef.where()}: END of another name inside MACRO {name}")
            return
        if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            lef.statement()
        elif keyword == "ORIGIN":
            words = lef.statement()
            abstract["origin"] = (number(words[1], lef.where()), number(words[2], lef.where()))
        elif keyword == "SIZE":
            words = lef.statement()
            abstract["size"] = (number(words[1], lef.where()), number(words[3], lef.where()))
        elif keyword == "PIN":
            pin_name = lef.take(2)[1]
            if pin_name in abstract["pins"]:
                raise Unreadable(f"{lef.where()}: pin {pin_name} given twice")
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while lef.peek() != "END":
                if lef.peek() == "PORT":
                    lef.take()
                    pin["shapes"] += read_geometry(lef, with_rules=False)[0]
                    continue
                words = lef.statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] != "SHAPE":
                    raise Unreadable(f"{lef.where()}: unparsed PIN statement {' '.join(words)}")
            if lef.take(2)[1] != pin_name:
                raise Unreadable(f"{lef.where()}: PIN {pin_name} ends under another name")
            abstract["pins"][pin_name] = pin
        elif keyword == "OBS":
            lef.take()
            shapes, rules = read_geometry(lef, with_rules=True)
            abstract["obstructions"] += [(layer, rect, rules[index]) for index, (layer, rect) in enumerate(shapes)]
        else:
            raise Unreadable(f"{lef.where()}: unparsed MACRO statement starting '{keyword}'")


def read_geometry(lef, with_rules):
    """LAYER and RECT statements up to a bare END; rules are (design rule width, spacing)."""
    shapes = []
    rules = []
    layer = None
    rule = (None, None)
    while lef.peek() != "END":
        words = lef.statement()
        if words[0] == "LAYER":
            layer = words[1]
            rule = (None, None)
            options = words[2:]
            if options[:1] == ["DESIGNRULEWIDTH"] and len(options) == 2 and with_rules:
                rule = (number(options[1], lef.where()), None)
            elif options[:1] == ["SPACING"] and len(options) == 2 and with_rules:
                rule = (None, number(options[1], lef.where()))
            elif options:
                raise Unreadable(f"{lef.where()}: unparsed LAYER options {' '.join(options)}")
        elif words[0] == "RECT" and layer is not None:
            values = words[3:] if words[1] == "MASK" else words[1:]
            if len(values) != 4:
                raise Unreadable(f"{lef.where()}: unparsed RECT {' '.join(words)}")
            x1, y1, x2, y2 = (number(value, lef.where()) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            rules.append(rule)
        else:
            raise Unreadable(f"{lef.where()}: unparsed geometry {' '.join(words)}")
    lef.take()
    return shapes, rules


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

class Layout:
    """The routed DEF, read section by section; metal goes to a callback."""

    def __init__(self, path, tech_layers, tech_vias, on_metal):
        self.path = path
        self.layers = tech_layers
        self.tech_vias = tech_vias
        self.on_metal = on_metal
        self.dbu = None
        self.die = None
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.pins = {}
        self.sections = set()
        self.line = 0

    def where(self):
        return f"{self.path}:{self.line}"

    def read(self):
        with open(self.path) as source:
            self.source = source
            for text in source:
                self.line += 1
                words = text.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "UNITS":
                    self.dbu = int(words[3])
                elif keyword == "DIEAREA":
                    if len(words) != 10:
                        raise Unreadable(f"{self.where()}: only a rectangular DIEAREA is read")
                    self.die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif keyword == "TRACKS":
                    if words[7] != "LAYER" or words[-1] != ";":
                        raise Unreadable(f"{self.where()}: unparsed TRACKS line")
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[8:-1]:
                        self.tracks.setdefault((layer, words[1]), set()).update(
                            start + index * step for index in range(count))
                elif keyword in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS"):
                    self.sections.add(keyword)
                    read = 0
                    for statement in self.statements(keyword):
                        getattr(self, "read_" + keyword.lower())(statement)
                        read += 1
                    if read != int(words[1]):
                        raise Unreadable(f"{self.where()}: {keyword} declares {words[1]} entries, {read} read")
                elif keyword == "END" and words[1:] == ["DESIGN"]:
                    self.sections.add("END DESIGN")
                elif keyword in ("COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS",
                                 "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES"):
                    self.skip(keyword)
                elif keyword not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW",
                                     "GCELLGRID", "HISTORY", "TECHNOLOGY"):
                    raise Unreadable(f"{self.where()}: unparsed line starting '{keyword}'")
        for needed in ("PINS", "SPECIALNETS", "NETS", "END DESIGN"):
            if needed not in self.sections:
                raise Unreadable(f"{self.path}: no {needed} section")
        if self.dbu is None or self.die is None:
            raise Unreadable(f"{self.path}: no UNITS or DIEAREA")

    def skip(self, section):
        for text in self.source:
            self.line += 1
            if text.split()[:2] == ["END", section]:
                return
        raise Unreadable(f"{self.path}: section {section} has no END")

    def statements(self, section):
        words = []
        for text in self.source:
            self.line += 1
            tokens = text.split()
            if tokens[:2] == ["END", section]:
                if words:
                    raise Unreadable(f"{self.where()}: statement without ';' before END {section}")
                return
            for token in tokens:
                if token == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(token)
        raise Unreadable(f"{self.path}: section {section} has no END")

    def point(self, words, index, last):
        """A point '( x y [ext] )' with '*' for a repeated coordinate."""
        if words[index] != "(":
            raise Unreadable(f"{self.where()}: point expected, found '{words[index]}'")
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise Unreadable(f"{self.where()}: unparsed point {' '.join(words[index:end + 1])}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension), end + 1

    # VIAS
    def read_vias(self, words):
        if words[0] != "-":
            raise Unreadable(f"{self.where()}: unparsed statement starting '{words[0]}'")
        name = words[1]
        options = {}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{self.where()}: unparsed via {name} at '{words[index]}'")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                (x1, y1, _), after = self.point(words, index + 3, (0, 0))
                (x2, y2, _), after = self.point(words, after, (0, 0))
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index = after
                continue
            counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                      "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
            if key not in counts:
                raise Unreadable(f"{self.where()}: unparsed via {name} option {key}")
            options[key] = words[index + 2:index + 2 + counts[key]]
            index += 2 + counts[key]
        if "VIARULE" in options:
            width, height = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            bottom, _, top = options["LAYERS"]
            enclosure = [int(value) for value in options["ENCLOSURE"]]
            origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            array_x = columns * width + (columns - 1) * space_x
            array_y = rows * height + (rows - 1) * space_y
            for layer, (enc_x, enc_y), (off_x, off_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = origin[0] + off_x
                y = origin[1] + off_y
                shapes.append((layer, (x - array_x // 2 - enc_x, y - array_y // 2 - enc_y,
                                       x + (array_x + 1) // 2 + enc_x, y + (array_y + 1) // 2 + enc_y)))
        self.vias[name] = [(layer, rect) for layer, rect in shapes if self.is_metal(layer)]

    def is_metal(self, layer):
        return self.layers.get(layer, {}).get("type") == "ROUTING"

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech_vias:
            shapes = [(layer, tuple(round(value * self.dbu) for value in rect))
                      for layer, rect in self.tech_vias[name] if self.is_metal(layer)]
            self.vias[name] = shapes
            return shapes
        raise Unreadable(f"{self.where()}: via {name} is in neither the DEF nor the technology LEF")

    # NONDEFAULTRULES
    def read_nondefaultrules(self, words):
        name = words[1]
        widths = {}
        index = 2
        while index < len(words):
            if words[index:index + 2] == ["+", "LAYER"]:
                layer = words[index + 2]
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                        if words[index] == "WIDTH":
                            widths[layer] = int(words[index + 1])
                        elif words[index] == "WIREEXT":
                            raise Unreadable(f"{self.where()}: rule {name} has a WIREEXT, which is not read")
                        index += 2
                    else:
                        raise Unreadable(f"{self.where()}: unparsed rule {name} at '{words[index]}'")
            elif words[index] == "+" and words[index + 1] in ("HARDSPACING",):
                index += 2
            else:
                raise Unreadable(f"{self.where()}: unparsed rule {name} at '{words[index]}'")
        self.rules[name] = widths

    # PINS
    def read_pins(self, words):
        if words[0] != "-":
            raise Unreadable(f"{self.where()}: unparsed statement starting '{words[0]}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{self.where()}: unparsed pin {name} at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = words[index]
                index += 1
            elif key in ("SPECIAL", "PORT"):
                if key == "PORT" and port:
                    raise Unreadable(f"{self.where()}: pin {name} has a port without placement")
            elif key == "LAYER":
                layer = words[index]
                index += 1
                if words[index] == "MASK":
                    index += 2
                (x1, y1, _), index = self.point(words, index, (0, 0))
                (x2, y2, _), index = self.point(words, index, (0, 0))
                port.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key in ("PLACED", "FIXED", "COVER"):
                (x, y, _), index = self.point(words, index, (0, 0))
                orient = words[index]
                index += 1
                pin["shapes"] += [(layer, place(rect, x, y, orient)) for layer, rect in port]
                port = []
            else:
                raise Unreadable(f"{self.where()}: unparsed pin {name} option {key}")
        if port:
            raise Unreadable(f"{self.where()}: pin {name} has shapes but no placement")
        self.pins[name] = pin
        for layer, rect in pin["shapes"]:
            self.on_metal(layer, rect, f"pin {name}")

    # SPECIALNETS and NETS
    def read_specialnets(self, words):
        self.read_net(words, special=True)

    def read_nets(self, words):
        self.read_net(words, special=False)

    def read_net(self, words, special):
        if words[0] != "-":
            raise Unreadable(f"{self.where()}: net statement without '-'")
        name = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        rule = None
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{self.where()}: unparsed net {name} at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE"):
                index += 1
            elif key == "NONDEFAULTRULE":
                if words[index] not in self.rules:
                    raise Unreadable(f"{self.where()}: net {name} names an unknown rule {words[index]}")
                rule = self.rules[words[index]]
                index += 1
            elif key in ("ROUTED", "FIXED", "COVER"):
                index = self.read_wiring(words, index, name, rule, special)
            elif key == "RECT" and special:
                layer = words[index]
                (x1, y1, _), index = self.point(words, index + 1, (0, 0))
                (x2, y2, _), index = self.point(words, index, (0, 0))
                self.on_metal(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), f"net {name}")
            else:
                raise Unreadable(f"{self.where()}: unparsed net {name} option {key}")

    def read_wiring(self, words, index, name, rule, special):
        """One ROUTED group with its NEW parts; returns the index after it."""
        label = f"net {name}"
        while True:
            layer = words[index]
            index += 1
            if not self.is_metal(layer):
                raise Unreadable(f"{self.where()}: net {name} is routed on {layer}, not a routing layer")
            if special:
                width = int(words[index])
                index += 1
                while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] != "SHAPE":
                        raise Unreadable(f"{self.where()}: net {name} uses {words[index + 1]}, which is not read")
                    index += 3
            else:
                taper = words[index] == "TAPER"
                if taper:
                    index += 1
                if words[index] in ("TAPERRULE", "STYLE"):
                    raise Unreadable(f"{self.where()}: net {name} uses {words[index]}, which is not read")
                width = round(self.layers[layer]["width"] * self.dbu)
                if rule and not taper and layer in rule:
                    width = rule[layer]
            last = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    point, index = self.point(words, index, last or (0, 0))
                    if last is not None:
                        self.on_metal(layer, self.segment(last, point, width, special), label)
                    last = point
                elif word == "RECT":
                    if last is None:
                        raise Unreadable(f"{self.where()}: net {name} has a RECT without a point")
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise Unreadable(f"{self.where()}: unparsed RECT in net {name}")
                    values = [int(value) for value in words[index + 2:index + 6]]
                    self.on_metal(layer, (last[0] + min(values[0], values[2]), last[1] + min(values[1], values[3]),
                                          last[0] + max(values[0], values[2]), last[1] + max(values[1], values[3])),
                                  label)
                    index += 7
                elif word in ("MASK", "VIRTUAL", "DO"):
                    raise Unreadable(f"{self.where()}: net {name} uses {word}, which is not read")
                else:
                    if last is None:
                        raise Unreadable(f"{self.where()}: net {name} has via {word} without a point")
                    orient = "N"
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orient = words[index + 1]
                        index += 1
                    metal = self.via_shapes(word)
                    for via_layer, rect in metal:
                        self.on_metal(via_layer, place(rect, last[0], last[1], orient), label)
                    others = [via_layer for via_layer, _ in metal if via_layer != layer]
                    if len(others) == 1:
                        layer = others[0]
                        if not special:
                            width = round(self.layers[layer]["width"] * self.dbu)
                            if rule and layer in rule:
                                width = rule[layer]
                    index += 1
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def segment(self, start, end, width, special):
        half_low = width // 2
        half_high = width - half_low
        default = 0 if special else half_low
        start_ext = default if start[2] is None else start[2]
        end_ext = default if end[2] is None else end[2]
        (x1, y1, _), (x2, y2, _) = start, end
        if y1 == y2:
            if x1 > x2:
                x1, x2, start_ext, end_ext = x2, x1, end_ext, start_ext
            return (x1 - start_ext, y1 - half_low, x2 + end_ext, y1 + half_high)
        if x1 == x2:
            if y1 > y2:
                y1, y2, start_ext, end_ext = y2, y1, end_ext, start_ext
            return (x1 - half_low, y1 - start_ext, x1 + half_high, y2 + end_ext)
        raise Unreadable(f"{self.where()}: diagonal wire from {start[:2]} to {end[:2]}")


# ------------------------------------------------------------------------------
# Cover of the abstract, per layer
# ------------------------------------------------------------------------------

class Cover:
    def __init__(self):
        self.rects = []
        self.buckets = {}

    def add(self, rect):
        number = len(self.rects)
        self.rects.append(rect)
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.buckets.setdefault((bx, by), []).append(number)

    def candidates(self, rect):
        found = set()
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                found.update(self.buckets.get((bx, by), ()))
        return [self.rects[number] for number in sorted(found)]

    def uncovered(self, rect):
        """Parts of rect that no cover rectangle reaches."""
        candidates = self.candidates(rect)
        for cover in candidates:
            if cover[0] <= rect[0] and cover[1] <= rect[1] and cover[2] >= rect[2] and cover[3] >= rect[3]:
                return []
        pieces = [rect]
        for cover in candidates:
            remaining = []
            for piece in pieces:
                remaining += subtract(piece, cover)
            pieces = remaining
            if not pieces:
                break
        return pieces


def subtract(rect, cover):
    x1, y1, x2, y2 = rect
    if cover[0] >= x2 or cover[2] <= x1 or cover[1] >= y2 or cover[3] <= y1:
        return [rect]
    pieces = []
    if cover[0] > x1:
        pieces.append((x1, y1, cover[0], y2))
        x1 = cover[0]
    if cover[2] < x2:
        pieces.append((cover[2], y1, x2, y2))
        x2 = cover[2]
    if cover[1] > y1:
        pieces.append((x1, y1, x2, cover[1]))
    if cover[3] < y2:
        pieces.append((x1, cover[3], x2, y2))
    return pieces


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--lef", required=True)
    arguments.add_argument("--def", dest="layout", required=True)
    flow_home = os.environ.get("FLOW_HOME", "")
    arguments.add_argument("--tech", default=flow_home and
                           os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    options = arguments.parse_args()
    if not options.tech:
        raise Unreadable("no technology LEF: give --tech or set FLOW_HOME")

    misses = {}

    def miss(kind, text):
        misses.setdefault(kind, []).append(text)

    tech_layers, tech_vias = read_tech(options.tech)
    abstract = read_abstract(options.lef)

    # The DEF's header comes first, so the abstract is scaled and placed
    # before any metal is read.
    covers = {}
    rule_widths = {}
    metal_counts = {}
    state = {"ready": False}

    def prepare(layout):
        dbu = layout.dbu
        if dbu is None or layout.die is None:
            raise Unreadable(f"{layout.path}: metal before UNITS and DIEAREA")
        if abstract["units"] is not None and abstract["units"] != dbu:
            raise Unreadable(f"the abstract has {abstract['units']} units a micron, the DEF {dbu}")
        x0, y0 = layout.die[0], layout.die[1]

        def scale(value):
            scaled = value * dbu
            if abs(scaled - round(scaled)) > 1e-6:
                raise Unreadable(f"{options.lef}: {value} is off the {dbu} grid")
            return round(scaled)

        def located(rect):
            origin_x, origin_y = abstract["origin"]
            return (scale(rect[0] - origin_x) + x0, scale(rect[1] - origin_y) + y0,
                    scale(rect[2] - origin_x) + x0, scale(rect[3] - origin_y) + y0)

        size = tuple(scale(value) for value in abstract["size"])
        if size != (layout.die[2] - x0, layout.die[3] - y0):
            miss("size", f"MISS size: abstract {show(size)}, DEF die {show((layout.die[2] - x0, layout.die[3] - y0))}")
        abstract["obstructions"] = [(layer, located(rect), rule) for layer, rect, rule in abstract["obstructions"]]
        for pin in abstract["pins"].values():
            pin["shapes"] = [(layer, located(rect)) for layer, rect in pin["shapes"]]
        for layer, rect, (rule_width, _) in abstract["obstructions"]:
            covers.setdefault(layer, Cover()).add(rect)
            if rule_width is not None:
                rule_widths[layer] = min(rule_widths.get(layer, scale(rule_width)), scale(rule_width))
        for pin in abstract["pins"].values():
            for layer, rect in pin["shapes"]:
                covers.setdefault(layer, Cover()).add(rect)
        state["ready"] = True

    def on_metal(layer, rect, label):
        if not state["ready"]:
            prepare(layout)
        if tech_layers.get(layer, {}).get("type") != "ROUTING":
            return
        metal_counts[layer] = metal_counts.get(layer, 0) + 1
        cover = covers.get(layer)
        pieces = cover.uncovered(rect) if cover else [rect]
        if pieces:
            miss("metal " + layer, f"MISS metal {layer}: {label} at {show(rect)} lies outside the abstract's "
                                   f"obstruction and pins ({show(pieces[0])} uncovered)")
        elif layer in rule_widths and min(rect[2] - rect[0], rect[3] - rect[1]) > rule_widths[layer]:
            miss("width " + layer, f"MISS width {layer}: {label} at {show(rect)} is wider than the "
                                   f"obstruction's design rule width {microns(rule_widths[layer])}")

    layout = Layout(options.layout, tech_layers, tech_vias, on_metal)
    layout.read()
    if not state["ready"]:
        prepare(layout)
    dbu = layout.dbu

    # Reserved M7 tracks
    tracks = sorted(layout.tracks.get((RESERVED_LAYER, "X"), ()))
    if not tracks:
        raise Unreadable(f"{options.layout}: no {RESERVED_LAYER} TRACKS X")
    rule = tech_layers[RESERVED_LAYER]
    wire = round(rule["width"] * dbu)
    die = layout.die
    height = die[3] - die[1]
    blocking = []
    for layer, rect, (rule_width, spacing) in abstract["obstructions"]:
        if layer != RESERVED_LAYER or rect[1] >= die[3] or rect[3] <= die[1]:
            continue
        if spacing is not None:
            needed = round(spacing * dbu)
        else:
            width = round(rule_width * dbu) if rule_width is not None else min(rect[2] - rect[0], rect[3] - rect[1])
            run = min(rect[3], die[3]) - max(rect[1], die[1])
            needed = round(required_spacing(rule, max(width, wire) / dbu, run / dbu) * dbu)
        blocking.append((rect, needed))
    reserved = tracks[::RESERVED_EVERY]
    open_tracks = 0
    narrowest = None
    for number, track in zip(range(0, len(tracks), RESERVED_EVERY), reserved):
        low, high = track - wire // 2, track + wire - wire // 2
        worst = None
        left = right = None
        for rect, needed in blocking:
            distance = max(rect[0] - high, low - rect[2])
            if distance < needed and (worst is None or distance - needed < worst[0] - worst[1]):
                worst = (distance, needed, rect)
            if rect[2] <= track:
                left = rect[2] if left is None else max(left, rect[2])
            elif rect[0] >= track:
                right = rect[0] if right is None else min(right, rect[0])
            else:
                left = right = track
        if left is not None and right is not None:
            narrowest = right - left if narrowest is None else min(narrowest, right - left)
        if worst:
            distance, needed, rect = worst
            where = "over the track" if distance < 0 else f"{microns(distance)} from the wire, {microns(needed)} needed"
            miss(f"reserved {RESERVED_LAYER} track", f"MISS reserved {RESERVED_LAYER} track {number} at x {microns(track)}: "
                          f"obstruction {show(rect)} {where}")
        else:
            open_tracks += 1

    # Pins
    matched = 0
    for name, pin in sorted(layout.pins.items()):
        lef_pin = abstract["pins"].get(name)
        if lef_pin is None:
            miss("pin", f"MISS pin {name}: in the DEF, not in the abstract")
            continue
        faults = []
        for key in ("direction", "use"):
            if (lef_pin[key] or "").upper() != (pin[key] or "").upper():
                faults.append(f"{key} {lef_pin[key]} against {pin[key]}")
        if sorted(lef_pin["shapes"]) != sorted(pin["shapes"]):
            shown = lambda shapes: "; ".join(f"{layer} {show(rect)}" for layer, rect in sorted(shapes)[:2])
            faults.append(f"shapes [{shown(lef_pin['shapes'])}] against [{shown(pin['shapes'])}]")
        if faults:
            miss("pin", f"MISS pin {name}: " + ", ".join(faults))
        else:
            matched += 1
    for name in sorted(set(abstract["pins"]) - set(layout.pins)):
        miss("pin", f"MISS pin {name}: in the abstract, not in the DEF")

    # Summary
    total = 0
    for kind in sorted(misses):
        for text in misses[kind][:LISTED]:
            print(text)
        if len(misses[kind]) > LISTED:
            print(f"MISS {kind}: {len(misses[kind]) - LISTED} more not listed")
        total += len(misses[kind])
    print(f"abstract            {options.lef}")
    print(f"layout              {options.layout}")
    print(f"reserved {RESERVED_LAYER} tracks  {open_tracks} of {len(reserved)} open "
          f"(wire {microns(wire)} um, narrowest opening {microns(narrowest or 0)} um)")
    print("metal shapes        " + ", ".join(f"{layer} {count}" for layer, count in sorted(metal_counts.items())))
    print(f"pins                {matched} of {len(layout.pins)} as in the layout")
    if total:
        print(f"ABSTRACT CHECK FAILED: misses {total}")
        return 1
    print("ABSTRACT CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR: abstract check cannot run: {error}")
        sys.exit(1)
