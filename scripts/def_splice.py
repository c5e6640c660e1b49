#!/usr/bin/env python3
# ==============================================================================
# def_splice.py    Net wiring pruned and spliced in a routed DEF
# ==============================================================================
#
# Usage: def_splice.py prune  --tech TECH.lef --plan PLAN.tsv IN.def OUT.def
#        def_splice.py splice --tech TECH.lef --plan PLAN.tsv IN.def ROUTED.def OUT.def
#
# The plan is written by flow/eco_metal.tcl, one tab-separated record a line:
#   route  NET                      net routed in the scratch session
#   reroute NET                     net whose wiring is all removed and
#                                   routed again in the scratch session
#   join   NET  INST/PIN  BRANCH    net that keeps its wiring and gains the
#                                   wiring of BRANCH from the scratch session
#   cut    NET  INST/PIN            pin taken off the net
#   shape  NET  cut|keep  PIN  LAYER  X1  Y1  X2  Y2

import argparse
import re
import sys
from collections import defaultdict

# Only wiring on these layers may be removed or added.
ECO_LAYERS = {"M1", "M2", "M3", "M4", "V0", "V1", "V2", "V3"}


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Technology: layer widths and via shapes
# ------------------------------------------------------------------------------

def read_technology(path):
    widths = {}
    vias = {}
    layer = via = via_layer = None
    with open(path) as tech:
        for line in tech:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths and len(words) == 3:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = via = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                vias[via].append((via_layer, *box))
    return widths, vias


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

def read_lines(path):
    with open(path) as layout:
        return layout.readlines()


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return None, None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def statements(lines, start, end):
    """(first line, last line, text) of each '- NAME ... ;' statement."""
    found = []
    first = None
    for index in range(start + 1, end):
        if first is None and lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            found.append((first, index, "".join(lines[first:index + 1])))
            first = None
    return found


def block_vias(lines):
    """Shapes of the vias that the DEF defines, by name."""
    vias = {}
    start, end = section(lines, "VIAS")
    if start is None:
        return vias
    for _, _, text in statements(lines, start, end):
        words = text.replace(";", " ").split()
        name = words[1]
        if "VIARULE" in words:
            vias[name] = rule_via(words)
        else:
            shapes = []
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((match.group(1), *map(int, match.groups()[1:])))
            vias[name] = shapes
    return vias


def rule_via(words):
    """Shapes of a generated via: a cut array and its two enclosures."""
    def values(key, count):
        index = words.index(key)
        return [words[index + 1 + offset] for offset in range(count)]
    cut_width, cut_height = map(int, values("CUTSIZE", 2))
    bottom, cut, top = values("LAYERS", 3)
    space_x, space_y = map(int, values("CUTSPACING", 2))
    bottom_x, bottom_y, top_x, top_y = map(int, values("ENCLOSURE", 4))
    rows, columns = map(int, values("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
    offset_x = offset_y = 0
    if "ORIGIN" in words:
        offset_x, offset_y = map(int, values("ORIGIN", 2))
    half_x = (columns * cut_width + (columns - 1) * space_x) // 2
    half_y = (rows * cut_height + (rows - 1) * space_y) // 2
    shapes = [(cut, offset_x - half_x, offset_y - half_y, offset_x + half_x, offset_y + half_y),
              (bottom, offset_x - half_x - bottom_x, offset_y - half_y - bottom_y,
               offset_x + half_x + bottom_x, offset_y + half_y + bottom_y),
              (top, offset_x - half_x - top_x, offset_y - half_y - top_y,
               offset_x + half_x + top_x, offset_y + half_y + top_y)]
    return shapes


def rule_widths(lines):
    """Wire width of each non-default rule, by rule and layer."""
    widths = defaultdict(dict)
    start, end = section(lines, "NONDEFAULTRULES")
    if start is None:
        return widths
    for _, _, text in statements(lines, start, end):
        name = text.split()[1]
        for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", text):
            widths[name][match.group(1)] = int(match.group(2))
    return widths


# ------------------------------------------------------------------------------
# Net wiring as elements: one wire segment, via or patch each
# ------------------------------------------------------------------------------

class Wiring:
    def __init__(self, widths, tech_vias, vias, rules):
        self.widths = widths
        self.vias = dict(tech_vias)
        self.vias.update(vias)
        self.rules = rules

    def split(self, text):
        """Header, routing status and paths of a net statement."""
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
        if not match:
            return text.rstrip().rstrip(";").rstrip(), None, []
        header = text[:match.start()].rstrip()
        body = text[match.start():].rstrip().rstrip(";")
        status = match.group(1)
        body = body[match.end() - match.start():]
        paths = [path.strip() for path in re.split(r"\bNEW\b", body)]
        return header, status, paths

    def elements(self, paths, rule):
        """Each path broken into (text, kind, shapes) elements."""
        found = []
        for path in paths:
            words = path.replace("(", " ( ").replace(")", " ) ").split()
            layer = words.pop(0)
            taper = False
            if words and words[0] == "TAPER":
                taper = True
                words.pop(0)
            width = self.widths[layer] if taper or layer not in self.rules.get(rule, {}) \
                else self.rules[rule][layer]
            prefix = f"{layer} TAPER" if taper else layer
            point = None
            position = 0
            pieces = []
            while position < len(words):
                word = words[position]
                if word == "(":
                    end = words.index(")", position)
                    values = words[position + 1:end]
                    position = end + 1
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    new = (x, y, extension)
                    if point is not None:
                        pieces.append(self.segment(prefix, layer, width, point, new))
                    point = new
                elif word == "RECT":
                    end = words.index(")", position)
                    dx1, dy1, dx2, dy2 = map(int, words[position + 2:end])
                    position = end + 1
                    x, y = point[0], point[1]
                    text = f"{prefix} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"
                    pieces.append((text, "patch", [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]))
                elif word in ("MASK", "VIRTUAL", "STYLE"):
                    fail(f"{word} in wiring is not handled: {path}")
                else:
                    if word not in self.vias:
                        fail(f"via {word} is not defined")
                    position += 1
                    x, y = point[0], point[1]
                    shapes = [(name, x + x1, y + y1, x + x2, y + y2) for name, x1, y1, x2, y2 in self.vias[word]]
                    pieces.append((f"{prefix} ( {x} {y} ) {word}", "via", shapes))
                    names = [shape[0] for shape in self.vias[word]]
                    metals = sorted({name for name in names if name.startswith("M")}, key=layer_level)
                    layer = metals[-1] if layer == metals[0] else metals[0]
                    width = self.widths[layer]
            if len(pieces) == 1:
                pieces = [(path, pieces[0][1], pieces[0][2])]
            found.extend(pieces)
        return found

    def segment(self, prefix, layer, width, start, end):
        half = width // 2
        (x1, y1, extension1), (x2, y2, extension2) = sorted([start, end])
        begin = half if extension1 is None else extension1
        finish = half if extension2 is None else extension2
        if y1 == y2:
            box = (x1 - begin, y1 - half, x2 + finish, y1 + half)
        elif x1 == x2:
            box = (x1 - half, y1 - begin, x1 + half, y2 + finish)
        else:
            fail(f"diagonal wire on {layer}")
        ends = [" ".join(str(value) for value in point if value is not None) for point in (start, end)]
        text = f"{prefix} ( {ends[0]} ) ( {ends[1]} )"
        return text, "wire", [(layer, *box)]


def layer_level(name):
    return int(name[1:]) if name[1:].isdigit() else 0


def overlap(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


def inside(inner, outer):
    return inner[0] == outer[0] and outer[1] <= inner[1] and inner[3] <= outer[3] \
        and outer[2] <= inner[2] and inner[4] <= outer[4]


def metal(shapes):
    return [shape for shape in shapes if shape[0].startswith("M")]


def touches(element, shapes):
    return any(overlap(mine, other) for mine in metal(element[2]) for other in shapes)


def editable(element):
    return all(shape[0] in ECO_LAYERS for shape in element[2])


# ------------------------------------------------------------------------------
# Pruning of the wiring that served a cut pin
# ------------------------------------------------------------------------------

def neighbours(elements):
    links = defaultdict(set)
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(overlap(a, b) for a in metal(elements[first][2]) for b in metal(elements[second][2])):
                links[first].add(second)
                links[second].add(first)
    return links


def connected(elements, links, kept, pins):
    """Whether the kept elements join every kept pin into one piece."""
    nodes = [("pin", name) for name in pins] + [("element", index) for index in kept]
    if len(pins) < 2:
        return True
    touching = {index: {name for name, shapes in pins.items() if touches(elements[index], shapes)}
                for index in kept}
    seen = {nodes[0]}
    queue = [nodes[0]]
    while queue:
        kind, key = queue.pop()
        if kind == "pin":
            following = [("element", index) for index in kept if key in touching[index]]
        else:
            following = [("element", index) for index in links[key] if index in kept]
            following += [("pin", name) for name in touching[key]]
        for node in following:
            if node not in seen:
                seen.add(node)
                queue.append(node)
    return all(("pin", name) in seen for name in pins)


def prune(net, elements, cut_shapes, keep_pins):
    links = neighbours(elements)
    everything = set(range(len(elements)))
    if not connected(elements, links, everything, keep_pins):
        fail(f"{net}: the wiring read does not join the kept pins")
    kept_touch = {index for index in everything
                  if any(touches(elements[index], shapes) for shapes in keep_pins.values())}
    removed = {index for index in everything if touches(elements[index], cut_shapes)}
    if not removed:
        fail(f"{net}: no wiring reaches the cut pin")
    for index in removed:
        if index in kept_touch or not editable(elements[index]):
            fail(f"{net}: the cut pin's access is shared or above M4: {elements[index][0]}")

    # Wiring left with one pin serves nothing.
    if len(keep_pins) < 2:
        removed |= {index for index in everything if editable(elements[index])}

    # A dead end is removed while its live neighbours stay joined without it.
    changed = True
    while changed:
        changed = False
        for index in sorted(everything - removed):
            element = elements[index]
            if index in kept_touch or not editable(element) or not links[index] & removed:
                continue
            live = [other for other in links[index] if other not in removed and elements[other][1] != "patch"]
            if element[1] == "patch":
                dead = not live
            else:
                dead = all(b in links[a] for a in live for b in live if a != b)
            if dead:
                removed.add(index)
                changed = True

    kept = everything - removed
    if not connected(elements, links, kept, keep_pins):
        fail(f"{net}: pruning would open the net")
    return kept, removed


def pin_centres(lines, names):
    """Box and centre of each named pin of a DEF."""
    found = {}
    start, end = section(lines, "PINS")
    for _, _, text in statements(lines, start, end):
        name = text.split()[1]
        if name not in names:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        box = (layer.group(1), x + x1, y + y1, x + x2, y + y2)
        found[name] = (box, ((box[1] + box[3]) // 2, (box[2] + box[4]) // 2))
    return found


def snapped(element, box, centre):
    """A wire with its ends inside the box moved to the box's centre line."""
    text, kind, shapes = element
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text)
    if kind != "wire" or not match or match.group(1) != box[0]:
        return element
    layer = match.group(1)
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        if box[1] <= x <= box[3] and box[2] <= y <= box[4]:
            if y1 == y2 == centre[1]:
                x = centre[0]
            elif x1 == x2 == centre[0]:
                y = centre[1]
        points.append((x, y))
    if points == [(x1, y1), (x2, y2)]:
        return element
    (x1, y1), (x2, y2) = points
    half = (shapes[0][4] - shapes[0][2]) // 2 if y1 == y2 else (shapes[0][3] - shapes[0][1]) // 2
    low, high = sorted(points)
    if y1 == y2:
        shape = (layer, low[0] - half, y1 - half, high[0] + half, y1 + half)
    else:
        shape = (layer, x1 - half, low[1] - half, x1 + half, high[1] + half)
    return f"{layer} ( {x1} {y1} ) ( {x2} {y2} )", kind, [shape]


def layer_counts(elements, indices):
    counts = defaultdict(int)
    for index in indices:
        text, kind, shapes = elements[index]
        name = text.split()[0] if kind != "via" else text.split()[-1]
        counts[name] += 1
    return " ".join(f"{name} {counts[name]}" for name in sorted(counts))


def write_net(header, status, texts):
    if not texts:
        return header + " ;\n"
    lines = [header + "\n", f"      + {status or 'ROUTED'} {texts[0]}\n"]
    lines += [f"      NEW {text}\n" for text in texts[1:]]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines)


# ------------------------------------------------------------------------------
# Plan and inputs
# ------------------------------------------------------------------------------

arguments = argparse.ArgumentParser()
arguments.add_argument("action", choices=["prune", "splice"])
arguments.add_argument("--tech", required=True)
arguments.add_argument("--plan", required=True)
arguments.add_argument("layouts", nargs="+")
options = arguments.parse_args()

route_nets = []
reroute_nets = []
join_nets = {}
cut_pins = defaultdict(list)
pin_shapes = defaultdict(lambda: defaultdict(list))
with open(options.plan) as plan:
    for line in plan:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "route":
            route_nets.append(fields[1])
        elif fields[0] == "reroute":
            route_nets.append(fields[1])
            reroute_nets.append(fields[1])
        elif fields[0] == "join":
            join_nets[fields[1]] = fields[3]
        elif fields[0] == "cut":
            cut_pins[fields[1]].append(fields[2])
        elif fields[0] == "shape":
            net, kind, pin, layer = fields[1:5]
            pin_shapes[net][(kind, pin)].append((layer, *map(int, fields[5:9])))

widths, tech_vias = read_technology(options.tech)
if options.action == "prune" and len(options.layouts) != 2:
    fail("prune takes IN.def OUT.def")
if options.action == "splice" and len(options.layouts) != 3:
    fail("splice takes IN.def ROUTED.def OUT.def")
lines = read_lines(options.layouts[0])
wiring = Wiring(widths, tech_vias, block_vias(lines), rule_widths(lines))
start, end = section(lines, "NETS")
nets = {text.split()[1]: (first, last, text) for first, last, text in statements(lines, start, end)}
replaced = {}


def rule_of(header):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    return match.group(1) if match else None


# ------------------------------------------------------------------------------
# prune: cut pins lose the wiring that served only them
# ------------------------------------------------------------------------------

if options.action == "prune":
    for net in reroute_nets:
        if net not in nets:
            fail(f"net {net} not in {options.layouts[0]}")
        header, status, paths = wiring.split(nets[net][2])
        if status is None:
            fail(f"{net} has no wiring")
        elements = wiring.elements(paths, rule_of(header))
        if not all(editable(element) for element in elements):
            fail(f"{net}: wiring above M4 cannot be routed anew")
        print(f"removed {net}: {layer_counts(elements, range(len(elements)))}")
        replaced[net] = write_net(header, None, [])
    for net, pins in cut_pins.items():
        if net not in nets:
            fail(f"net {net} not in {options.layouts[0]}")
        header, status, paths = wiring.split(nets[net][2])
        if status is None:
            fail(f"{net} has no wiring")
        elements = wiring.elements(paths, rule_of(header))
        cut_shapes = [shape for (kind, _), shapes in pin_shapes[net].items() if kind == "cut" for shape in shapes]
        keep_pins = {pin: shapes for (kind, pin), shapes in pin_shapes[net].items() if kind == "keep"}
        kept, removed = prune(net, elements, cut_shapes, keep_pins)
        print(f"pruned {net} at {' '.join(pins)}: {layer_counts(elements, removed)}")
        replaced[net] = write_net(header, status, [elements[index][0] for index in sorted(kept)])

# ------------------------------------------------------------------------------
# splice: new wiring of the routed nets from the scratch session
# ------------------------------------------------------------------------------

if options.action == "splice":
    routed = read_lines(options.layouts[1])
    routed_vias = block_vias(routed)
    scratch = Wiring(widths, tech_vias, routed_vias, rule_widths(routed))
    routed_start, routed_end = section(routed, "NETS")
    routed_nets = {text.split()[1]: text for _, _, text in statements(routed, routed_start, routed_end)}
    scratch_pins = pin_centres(routed, set(join_nets.values()))
    used_vias = set()
    # A joined net that lost all its old wiring was routed under its own name,
    # as was one that the route step chose to route anew.
    for net in reroute_nets:
        join_nets.pop(net, None)
    sources = {net: net for net in route_nets}
    sources.update({net: branch for net, branch in join_nets.items() if branch in routed_nets})
    sources.update({net: net for net, branch in join_nets.items() if branch not in routed_nets})
    for net, source in sources.items():
        if net not in nets or source not in routed_nets:
            fail(f"net {net} or {source} missing from a layout")
        _, _, new_paths = scratch.split(routed_nets[source])
        new = scratch.elements(new_paths, None)
        if not new:
            fail(f"{net} was not routed")
        for text, kind, shapes in new:
            if not all(shape[0] in ECO_LAYERS for shape in shapes):
                fail(f"{net}: new wiring above M4: {text}")
            if kind == "via":
                used_vias.add(text.split()[-1])
        header, status, paths = wiring.split(nets[net][2])
        old = [] if status is None else wiring.elements(paths, rule_of(header))
        if net in reroute_nets:
            if not all(editable(element) for element in old):
                fail(f"{net}: wiring above M4 cannot be routed anew")
            old = []
        if old and net not in join_nets:
            fail(f"{net} is routed but is not a join")

        # Branch wire that runs on the old wire, from the scratch pin to a
        # via, adds nothing.
        old_shapes = [shape for _, _, shapes in old for shape in metal(shapes)]
        new = [element for element in new if element[1] == "via" or not all(
            any(inside(shape, other) for other in old_shapes) for shape in element[2])]
        old = [text for text, _, _ in old]

        # A branch wire that ends inside the scratch pin ends at its centre,
        # where the old via or wire runs, so that it does not end in metal
        # alone.
        if source in scratch_pins:
            new = [snapped(element, *scratch_pins[source]) for element in new]
        print(f"spliced {net}: {layer_counts(new, range(len(new)))}")
        replaced[net] = write_net(header, status, old + [text for text, _, _ in new])

    # Vias that the router generated in the scratch session
    missing = sorted(name for name in used_vias if name not in tech_vias and name not in wiring.vias)
    if missing:
        via_start, via_end = section(routed, "VIAS")
        definitions = {text.split()[1]: text for _, _, text in statements(routed, via_start, via_end)}
        start, end = section(lines, "VIAS")
        count = int(lines[start].split()[1])
        lines[start] = f"VIAS {count + len(missing)} ;\n"
        lines[end:end] = [definitions[name] for name in missing]

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

start, end = section(lines, "NETS")
nets = {text.split()[1]: (first, last) for first, last, text in statements(lines, start, end)}
edits = sorted(((nets[net][0], nets[net][1], text) for net, text in replaced.items()), reverse=True)
for first, last, text in edits:
    lines[first:last + 1] = [text]
with open(options.layouts[-1], "w") as out:
    out.writelines(lines)
print(f"wrote {options.layouts[-1]}")
