#!/usr/bin/env python3
# ==============================================================================
# abstract_lef.py    Reserved M7 tracks and M9 pins opened in the abstract
# ==============================================================================
#
# Usage: abstract_lef.py --def ROUTED.def --tech TECH.lef CLOSED.lef OUT.lef

import argparse
import sys

RESERVED_LAYER = "M7"
RESERVED_EVERY = 4
PIN_LAYER      = "M9"


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def layer_rules(tech_path, name):
    width = spacing = None
    inside = False
    with open(tech_path) as tech:
        for line in tech:
            words = line.split()
            if words[:2] == ["LAYER", name]:
                inside = True
            elif inside and words[:2] == ["END", name]:
                break
            elif inside and len(words) == 3 and words[2] == ";":
                if words[0] == "WIDTH":
                    width = round(float(words[1]) * 1000)
                elif words[0] == "SPACING" and spacing is None:
                    spacing = round(float(words[1]) * 1000)
    if width is None or spacing is None:
        fail(f"no WIDTH or SPACING for {name} in {tech_path}")
    return width, spacing


def die_and_tracks(def_path, name):
    die = None
    tracks = []
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif words[0] == "TRACKS" and words[1] == "X" and name in words[8:-1]:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks.extend(start + index * step for index in range(count))
            elif words[0] == "COMPONENTS":
                break
    if die is None or not tracks:
        fail(f"no DIEAREA or {name} TRACKS X in {def_path}")
    return die, sorted(set(tracks))


arguments = argparse.ArgumentParser()
arguments.add_argument("--def", dest="layout", required=True)
arguments.add_argument("--tech", required=True)
arguments.add_argument("closed")
arguments.add_argument("output")
options = arguments.parse_args()

width, spacing = layer_rules(options.tech, RESERVED_LAYER)
die, tracks = die_and_tracks(options.layout, RESERVED_LAYER)
with open(options.closed) as closed:
    lines = closed.read().splitlines()

# ------------------------------------------------------------------------------
# M7 obstruction
# ------------------------------------------------------------------------------

# A top-level wire of the default width on a reserved track needs the
# minimum spacing on both sides, so the opening is width + 2 x spacing. The
# kit's rules measure spacing to an obstruction by its own width, which
# would ask for the wide-metal spacing, so the obstruction carries the width
# of the block's own M7 wires as its design rule width.
half_gap = width // 2 + spacing
x_low, y_low, x_high, y_high = die
blocked = []
edge = x_low
for track in tracks[::RESERVED_EVERY]:
    if track - half_gap > edge:
        blocked.append((edge, track - half_gap))
    edge = max(edge, track + half_gap)
if x_high > edge:
    blocked.append((edge, x_high))

m7_group = [f"    LAYER {RESERVED_LAYER} DESIGNRULEWIDTH {microns(width)} ;"]
m7_group += [f"     RECT  {microns(left - x_low)} 0 {microns(right - x_low)} {microns(y_high - y_low)} ;"
             for left, right in blocked]

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------

size = f"SIZE {microns(x_high - x_low)} BY {microns(y_high - y_low)} ;"
if not any(line.strip() == size for line in lines):
    fail(f"the abstract's size differs from the DEF die ({size})")

output = ["# Block abstract: write_abstract_lef -bloat_occupied_layers (flow/views.tcl), "
          "then scripts/abstract_lef.py"]
in_obs = False
layer = None
seen = set()
for line in lines:
    words = line.split()
    if line.startswith("#"):
        continue
    if words == ["OBS"]:
        in_obs = True
    elif in_obs and words == ["END"]:
        in_obs = False
        layer = None
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
        seen.add(layer)
        if layer == RESERVED_LAYER:
            output.extend(m7_group)
        if layer in (RESERVED_LAYER, PIN_LAYER):
            continue
    elif in_obs and layer in (RESERVED_LAYER, PIN_LAYER):
        if words[:1] != ["RECT"]:
            fail(f"unexpected line in the {layer} obstruction: {line}")
        continue
    output.append(line)

if RESERVED_LAYER not in seen:
    fail(f"the closed abstract has no {RESERVED_LAYER} obstruction")

# The supply pins follow the signal pins, as in a database built by the
# flow. One read back from a DEF lists them first.
def pin_blocks(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("  PIN "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(("  OBS", "END ")))
    blocks = []
    for index in range(start, end):
        if lines[index].startswith("  PIN "):
            blocks.append([])
        blocks[-1].append(lines[index])
    return start, end, blocks


start, end, blocks = pin_blocks(output)
supply = [block for block in blocks if any(line.strip() in ("USE POWER ;", "USE GROUND ;") for line in block)]
signal = [block for block in blocks if block not in supply]
output[start:end] = [line for block in signal + supply for line in block]

with open(options.output, "w") as result:
    result.write("\n".join(output) + "\n")
print(f"opened {len(tracks[::RESERVED_EVERY])} of {len(tracks)} {RESERVED_LAYER} tracks, "
      f"{microns(2 * half_gap)} um each, {len(blocked)} obstructions; {PIN_LAYER} obstruction removed")
