# ==============================================================================
# pin_table.py    Pin table of the routed layout by interface
# ==============================================================================
#
# Usage: python3 pin_table.py LAYOUT.def [OUT.rst]
#
# Every pin must belong to an interface and stand on exactly one edge of the
# die, or the script reports a MISS for it, writes nothing and exits 1.

import re
import sys

# ------------------------------------------------------------------------------
# Interfaces, in the order of the table
# ------------------------------------------------------------------------------

INTERFACES = [
    (r"ing(\d+)_\w+",                "Ingress {0}"),
    (r"cmd_\w+",                     "Command"),
    (r"hrq_\w+",                     "Host request"),
    (r"eg_\w+",                      "Egress"),
    (r"map_\w+",                     "Map update"),
    (r"apb_\w+|irq|pclk|presetn",    "APB"),
    (r"clk|rst_n",                   "Clock and reset"),
    (r"scan_\w+",                    "Scan"),
]
SIDES = ["south", "north", "west", "east"]

# DEF orientations as maps of a point relative to the pin's origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for order, (pattern, title) in enumerate(INTERFACES):
        match = re.fullmatch(pattern, base)
        if match:
            return order, title.format(*match.groups())
    return None


# ------------------------------------------------------------------------------
# DEF reader: units, die area and the PINS section
# ------------------------------------------------------------------------------

def statements(lines):
    text = []
    for line in lines:
        text.append(line.split("#", 1)[0].replace("(", " ( ").replace(")", " ) "))
        if ";" in line:
            joined = " ".join(text)
            parts = joined.split(";")
            for part in parts[:-1]:
                yield part.split()
            text = [parts[-1]]


def points(tokens, start):
    """Coordinates in brackets from tokens[start], with the index after them."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        found.append([int(value) for value in tokens[index + 1:close]])
        index = close + 1
    return found, index


def read_pin(tokens):
    """Name, use and placed shapes {layer, box} of one pin statement."""
    pin = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "shapes": [], "errors": []}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] != "(":
                index += 1
            corners, index = points(tokens, index)
            if len(corners) != 2:
                pin["errors"].append(f"layer {layer} shape with {len(corners)} corners")
            else:
                pending.append((layer, corners))
        elif token == "POLYGON":
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] != "(":
                index += 1
            corners, index = points(tokens, index)
            pending.append((layer, corners))
        elif token == "VIA":
            pin["errors"].append("via shape, whose size the DEF does not give")
            index += 2
        elif token in ("PLACED", "FIXED", "COVER"):
            origin, index = points(tokens, index + 1)
            orientation = tokens[index]
            index += 1
            transform = ORIENTATIONS.get(orientation)
            if transform is None or len(origin) != 1:
                pin["errors"].append(f"placement {origin} {orientation} not understood")
                continue
            origin_x, origin_y = origin[0]
            for layer, corners in pending:
                moved = [transform(x, y) for x, y in corners]
                xs = [origin_x + x for x, y in moved]
                ys = [origin_y + y for x, y in moved]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            pending = []
        else:
            index += 1
    if pending:
        pin["errors"].append("shapes without a placement")
    return pin


def read_def(path):
    units = None
    die = None
    declared = None
    pins = []
    section = None
    with open(path) as layout:
        for tokens in statements(layout):
            # a section's END line carries no semicolon of its own
            while tokens[:1] == ["END"] and len(tokens) > 1:
                if section == "PINS" and tokens[1] == "PINS":
                    return units, die, declared, pins
                tokens = tokens[2:]
            if not tokens:
                continue
            if section == "PINS":
                if tokens[0] != "-":
                    raise ValueError(f"unexpected statement in PINS: {' '.join(tokens[:6])}")
                pins.append(read_pin(tokens))
            elif tokens[0] == "UNITS":
                units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                die, _ = points(tokens, 1)
            elif tokens[0] == "PINS":
                declared = int(tokens[1])
                section = "PINS"
    return units, die, declared, pins


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def side_of(shapes, die):
    """The one die edge that every shape of the pin touches, or None."""
    x0, y0, x1, y1 = die
    touched = set()
    for layer, left, bottom, right, top in shapes:
        edges = set()
        if bottom == y0:
            edges.add("south")
        if top == y1:
            edges.add("north")
        if left == x0:
            edges.add("west")
        if right == x1:
            edges.add("east")
        inside = left >= x0 and right <= x1 and bottom >= y0 and top <= y1
        if len(edges) != 1 or not inside:
            return None
        touched |= edges
    return touched.pop() if len(touched) == 1 else None


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: pin_table.py LAYOUT.def [OUT.rst]", file=sys.stderr)
        return 1
    def_path = sys.argv[1]
    try:
        units, die_corners, declared, pins = read_def(def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"MISS  {def_path} not read: {error}")
        return 1

    misses = []
    if units is None:
        misses.append("no UNITS statement")
    if die_corners is None or len(die_corners) not in (2, 4):
        misses.append(f"die area {die_corners} is not a rectangle")
    if declared is None:
        misses.append("no PINS section")
    elif declared != len(pins):
        misses.append(f"PINS declares {declared} pins, {len(pins)} were read")
    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        return 1

    xs = [x for x, y in die_corners]
    ys = [y for x, y in die_corners]
    die = (min(xs), min(ys), max(xs), max(ys))
    if len(die_corners) == 4 and sorted(die_corners) != sorted([[die[0], die[1]], [die[0], die[3]], [die[2], die[1]], [die[2], die[3]]]):
        print(f"MISS  die area {die_corners} is not a rectangle")
        return 1

    def um(value):
        return value / units

    # interface and side of every pin
    groups = {}
    supply = {}
    for pin in pins:
        name = pin["name"]
        for error in pin["errors"]:
            misses.append(f"pin {name}: {error}")
        if pin["errors"]:
            continue
        if not pin["shapes"]:
            misses.append(f"pin {name}: not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            outside = [shape for shape in pin["shapes"]
                       if shape[1] < die[0] or shape[2] < die[1] or shape[3] > die[2] or shape[4] > die[3]]
            if outside:
                misses.append(f"pin {name}: {len(outside)} supply shapes outside the die")
                continue
            supply.setdefault(name, []).extend(pin["shapes"])
            continue
        interface = interface_of(name)
        if interface is None:
            misses.append(f"pin {name}: matches no interface")
            continue
        side = side_of(pin["shapes"], die)
        if side is None:
            boxes = ", ".join(f"{layer} ({um(a):.3f} {um(b):.3f}) ({um(c):.3f} {um(d):.3f})" for layer, a, b, c, d in pin["shapes"])
            misses.append(f"pin {name}: on no single die edge: {boxes}")
            continue
        key = (interface[0], interface[1], SIDES.index(side))
        groups.setdefault(key, []).append(pin)
    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        print(f"PIN TABLE FAILED: {len(misses)} of {len(pins)} pins")
        return 1

    # one row per interface and side, positions from the die's lower left corner
    rows = []
    for (order, title, side_index), members in sorted(groups.items()):
        side = SIDES[side_index]
        layers = sorted({shape[0] for pin in members for shape in pin["shapes"]})
        centres = []
        for pin in members:
            left = min(shape[1] for shape in pin["shapes"])
            bottom = min(shape[2] for shape in pin["shapes"])
            right = max(shape[3] for shape in pin["shapes"])
            top = max(shape[4] for shape in pin["shapes"])
            if side in ("south", "north"):
                centres.append(((left + right) / 2 - die[0]))
            else:
                centres.append(((bottom + top) / 2 - die[1]))
        rows.append([title, side.capitalize(), ", ".join(layers), len(members),
                     f"{um(min(centres)):.2f}", f"{um(max(centres)):.2f}"])

    # supply pins are straps over the block, placed by x
    for name, shapes in sorted(supply.items()):
        layers = sorted({shape[0] for shape in shapes})
        centres = [((shape[1] + shape[3]) / 2 - die[0]) for shape in shapes]
        rows.append([f"Supply {name}", f"Area, {len(shapes)} straps", ", ".join(layers), 1,
                     f"x {um(min(centres)):.2f}", f"x {um(max(centres)):.2f}"])

    header = ["Interface", "Side", "Layers", "Pins", "From (um)", "To (um)"]
    command = " ".join(["python3", "scripts/pin_table.py"] + sys.argv[1:2])
    lines = [f".. Generated by `{command}`; do not edit.", ""]
    lines += table(rows, header)
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    print(f"PIN TABLE PASSED: {len(pins)} pins in {len(rows)} rows", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
