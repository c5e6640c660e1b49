#!/usr/bin/env python3
# ==============================================================================
# compare_abstract.py    Abstract against the abstract of a released build
# ==============================================================================
#
# Usage: compare_abstract.py --reference RELEASED.lef --lef NEW.lef
# A drop-in replacement keeps the outline, every pin with its direction, use
# and shapes, and the openings of the M7 obstruction. Every difference is
# printed on a line that starts with MISS, and the exit status is 1 when
# there is one or when either abstract cannot be read in full.

import argparse
import sys

from check_abstract import RESERVED_LAYER, Unreadable, read_abstract

LISTED       = 20
SUPPLY_USES  = ("POWER", "GROUND")


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rule_text(rules):
    """DESIGNRULEWIDTH or SPACING of each obstruction group, as the LEF gives them."""
    texts = set()
    for width, spacing in rules:
        words = ([f"DESIGNRULEWIDTH {width:g}"] if width is not None else []) + \
                ([f"SPACING {spacing:g}"] if spacing is not None else [])
        texts.add(" ".join(words) or "none")
    return ", ".join(sorted(texts))


class Abstract:
    """One abstract on its own database grid."""

    def __init__(self, path):
        self.path = path
        lef = read_abstract(path)
        if lef["units"] is None:
            raise Unreadable(f"{path}: no DATABASE MICRONS")
        self.units = lef["units"]
        self.macro = lef["macro"]
        self.size = tuple(self.grid(value) for value in lef["size"])
        self.origin = tuple(self.grid(value) for value in lef["origin"])
        self.pins = {}
        for name, pin in lef["pins"].items():
            shapes = sorted((layer, tuple(self.grid(value) for value in rect)) for layer, rect in pin["shapes"])
            self.pins[name] = {"direction": (pin["direction"] or "").upper(),
                               "use": (pin["use"] or "").upper(), "shapes": shapes}
        self.rules = set()
        self.blocked = []
        for layer, rect, rule in lef["obstructions"]:
            if layer != RESERVED_LAYER:
                continue
            self.rules.add(rule)
            self.blocked.append(tuple(self.grid(value) for value in rect))
        if not self.blocked:
            raise Unreadable(f"{path}: no {RESERVED_LAYER} obstruction, so it has no openings to compare")
        self.openings = self.free_columns()

    def grid(self, value):
        scaled = value * self.units
        if abs(scaled - round(scaled)) > 1e-6:
            raise Unreadable(f"{self.path}: {value} is off the {self.units} grid")
        return round(scaled)

    def free_columns(self):
        """Spans of x across the outline that no obstruction touches at any height."""
        left, bottom = -self.origin[0], -self.origin[1]
        right, top = left + self.size[0], bottom + self.size[1]
        inside = [rect for rect in self.blocked if rect[1] < top and rect[3] > bottom]
        edges = sorted({left, right} | {x for rect in inside for x in (rect[0], rect[2]) if left < x < right})
        openings = []
        for low, high in zip(edges, edges[1:]):
            if any(rect[0] < high and rect[2] > low for rect in inside):
                continue
            if openings and openings[-1][1] == low:
                openings[-1] = (openings[-1][0], high)
            else:
                openings.append((low, high))
        return openings


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--reference", required=True)
    arguments.add_argument("--lef", required=True)
    options = arguments.parse_args()

    reference = Abstract(options.reference)
    candidate = Abstract(options.lef)
    units = reference.units
    if candidate.units != units:
        raise Unreadable(f"{options.lef} has {candidate.units} units a micron, the reference {units}")

    def show(values):
        return " ".join(microns(value, units) for value in values)

    misses = {}

    def miss(kind, text):
        misses.setdefault(kind, []).append(f"MISS {kind}: {text}")

    # Outline
    if candidate.macro != reference.macro:
        miss("outline", f"macro {candidate.macro}, reference {reference.macro}")
    if candidate.size != reference.size:
        miss("outline", f"size {show(candidate.size)}, reference {show(reference.size)}")
    if candidate.origin != reference.origin:
        miss("outline", f"origin {show(candidate.origin)}, reference {show(reference.origin)}")

    # Pins
    matched = {"signal": 0, "supply": 0}
    totals = {"signal": 0, "supply": 0}
    for name in sorted(set(reference.pins) | set(candidate.pins)):
        old = reference.pins.get(name)
        new = candidate.pins.get(name)
        kind = "supply pin" if (old or new)["use"] in SUPPLY_USES else "pin"
        group = "supply" if kind == "supply pin" else "signal"
        if old is None:
            miss(kind, f"{name} is not in the reference")
            continue
        totals[group] += 1
        if new is None:
            miss(kind, f"{name} is missing")
            continue
        faults = [f"{key} {new[key]}, reference {old[key]}" for key in ("direction", "use") if new[key] != old[key]]
        if new["shapes"] != old["shapes"]:
            only_new = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            only_old = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            listed = lambda shapes: "; ".join(f"{layer} {show(rect)}" for layer, rect in shapes[:2]) or "none"
            faults.append(f"{len(new['shapes'])} shapes, reference {len(old['shapes'])}, "
                          f"new [{listed(only_new)}], gone [{listed(only_old)}]")
        if faults:
            miss(kind, f"{name}: " + ", ".join(faults))
        else:
            matched[group] += 1

    # M7 openings
    if candidate.rules != reference.rules:
        miss("opening", f"{RESERVED_LAYER} obstruction rules [{rule_text(candidate.rules)}], "
                        f"reference [{rule_text(reference.rules)}]")
    same_openings = set(candidate.openings) & set(reference.openings)
    for low, high in reference.openings:
        if (low, high) in same_openings:
            continue
        overlapping = [span for span in candidate.openings if span[0] < high and span[1] > low]
        now = "; ".join(show(span) for span in overlapping) or "closed"
        miss("opening", f"x {show((low, high))} is {now} in the new abstract")
    for low, high in candidate.openings:
        if (low, high) not in same_openings and not any(span[0] < high and span[1] > low for span in reference.openings):
            miss("opening", f"x {show((low, high))} is open only in the new abstract")

    # Summary
    total = 0
    for kind in sorted(misses):
        for text in misses[kind][:LISTED]:
            print(text)
        if len(misses[kind]) > LISTED:
            print(f"MISS {kind}: {len(misses[kind]) - LISTED} more not listed")
        total += len(misses[kind])
    print(f"reference           {options.reference}")
    print(f"abstract            {options.lef}")
    print(f"outline             {show(candidate.size)} um")
    print(f"signal pins         {matched['signal']} of {totals['signal']} as in the reference")
    print(f"supply pins         {matched['supply']} of {totals['supply']} as in the reference")
    print(f"{RESERVED_LAYER} openings         {len(same_openings)} of {len(reference.openings)} as in the reference")
    if total:
        print(f"ABSTRACT COMPARISON FAILED: misses {total}")
        return 1
    print("ABSTRACT COMPARISON PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR: abstract comparison cannot run: {error}")
        sys.exit(1)
