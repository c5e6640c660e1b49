#!/usr/bin/env python3
# ==============================================================================
# compare_masks.py    Mask layers changed between two GDS layouts
# ==============================================================================
#
# Usage: compare_masks.py --before RELEASED.gds --after ECO.gds
#            [--platform ASAP7_PLATFORM] [--threads N]
# Prints one line per changed layer, a MISS line for every change or fault
# that a metal-only ECO may not have, and PASS or FAIL as the last line.

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

PLATFORM     = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
ECO_LAYERS   = ("M2", "M3", "M4", "V1", "V2", "V3")
TEXT_KEY     = "text"


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit layer names
# ------------------------------------------------------------------------------

def kit_layer_names(platform):
    """(layer, datatype) to name, from the layer properties, then the layer map."""
    names = {}
    properties, technology = f"{platform}/KLayout/asap7.lyp", f"{platform}/KLayout/asap7.lyt"
    try:
        for entry in tree.parse(properties).getroot().iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
            label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
            if source and label:
                names.setdefault((int(source[1]), int(source[2])), " ".join(label[1].split()))
        mapping = " ".join(text or "" for text in
                           (node.text for node in tree.parse(technology).getroot().iter("layer-map")))
    except (OSError, tree.ParseError) as error:
        raise Fault(f"kit layer names unreadable: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Fault("kit layer names: none found")
    return names


def eco_layer_numbers(names):
    """GDS layer numbers of the layers that the ECO may change, any datatype."""
    numbers = {}
    for (layer, datatype), name in names.items():
        if datatype == 0 and name.split()[0] in ECO_LAYERS:
            numbers[name.split()[0]] = layer
    missing = [name for name in ECO_LAYERS if name not in numbers]
    if missing:
        raise Fault(f"kit layer names: no drawing layer for {' '.join(missing)}")
    return set(numbers.values())


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise Fault(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault(f"{path}: unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{path}: {len(tops)} top cells, one expected")
    top = tops[0]
    if top.bbox().empty() or not layout.layer_indexes():
        raise Fault(f"{path}: empty layout")
    return layout, top


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def shapeless_placements(layout, top, shapeless):
    """Every placement of a cell with no layout, flattened, as sortable text."""
    targets = [cell.cell_index() for cell in layout.each_cell() if cell.name in shapeless]
    if not targets:
        return []
    placements = []
    iterator = top.begin_instances_rec()
    iterator.targets = targets
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() in targets:
            placement = iterator.dtrans() * iterator.inst_dtrans()
            placements.append(f"{iterator.inst_cell().name} {placement}")
        iterator.next()
    return sorted(placements)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

DRAWN = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def holds(layout, index, kinds):
    """Whether any cell has shapes of these kinds on the layer."""
    if index is None:
        return False
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(kinds):
            return True
    return False


def region(layout, top, index, store):
    if not holds(layout, index, DRAWN):
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def texts(layout, top, index, store):
    """Texts as small boxes that carry their string, so that a rename differs too."""
    if not holds(layout, index, db.Shapes.STexts):
        return db.Region()
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, TEXT_KEY)


def compare(before_path, after_path, platform, threads):
    names = kit_layer_names(platform)
    allowed = eco_layer_numbers(names)

    for path in (before_path, after_path):
        if not os.path.isfile(path):
            raise Fault(f"{path}: no such file")
    before, before_top = read_layout(before_path)
    after, after_top = read_layout(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Fault(f"database units differ: {before.dbu} and {after.dbu}")
    print(f"before  {before_path}  top {before_top.name}, {before.cells()} cells")
    print(f"after   {after_path}  top {after_top.name}, {after.cells()} cells")

    keys = {layer_key(before, index): index for index in before.layer_indexes()}
    after_keys = {layer_key(after, index): index for index in after.layer_indexes()}
    unnamed = sorted(key for key in set(keys) | set(after_keys) if key not in names)
    if unnamed:
        raise Fault("layers without a kit name: " + " ".join(f"{l}/{d}" for l, d in unnamed))

    store = db.DeepShapeStore()
    store.threads = threads
    area_unit = before.dbu * before.dbu
    rows = []
    for key in sorted(set(keys) | set(after_keys)):
        old_index, new_index = keys.get(key), after_keys.get(key)

        old = region(before, before_top, old_index, store)
        new = region(after, after_top, new_index, store)
        difference = old ^ new
        shapes = difference.count()
        area = difference.area() * area_unit

        old_texts = texts(before, before_top, old_index, store)
        new_texts = texts(after, after_top, new_index, store)
        labels = 0
        if not (old_texts.is_empty() and new_texts.is_empty()):
            same = db.Region.SamePropertiesConstraint
            labels = old_texts.not_(new_texts, same).count() + new_texts.not_(old_texts, same).count()

        if shapes or labels:
            rows.append((key, shapes, area, labels))

    # A cell without layout (an SRAM stand-in) draws nothing, so its
    # placements are compared by name and transformation instead.
    shapeless = {cell.name for cell in before.each_cell() if cell.is_empty()} | \
                {cell.name for cell in after.each_cell() if cell.is_empty()}
    old_places = shapeless_placements(before, before_top, shapeless)
    new_places = shapeless_placements(after, after_top, shapeless)
    moved = sorted(set(old_places) ^ set(new_places))
    if len(old_places) != len(new_places) and not moved:
        moved = ["placement count differs"]

    return names, allowed, len(set(keys) | set(after_keys)), rows, moved


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(names, allowed, layer_count, rows, moved):
    print()
    print(f"{'layer':<9} {'name':<18} {'XOR polygons':>14} {'XOR area (um2)':>15} {'labels':>7}  ECO")
    for (layer, datatype), shapes, area, labels in rows:
        verdict = "allowed" if layer in allowed else "not allowed"
        print(f"{layer}/{datatype:<{8 - len(str(layer))}} {names[(layer, datatype)]:<18} "
              f"{shapes:>14} {area:>15.4f} {labels:>7}  {verdict}")
    print(f"{layer_count} layers compared, {len(rows)} changed")
    print()

    misses = 0
    for (layer, datatype), shapes, area, labels in rows:
        if layer not in allowed:
            print(f"MISS  {layer}/{datatype} {names[(layer, datatype)]} changed: "
                  f"{shapes} XOR polygons, {area:.4f} um2, {labels} labels")
            misses += 1
    for placement in moved[:20]:
        print(f"MISS  placement of a cell without layout differs: {placement}")
    misses += len(moved)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    start = time.time()
    try:
        misses = report(*compare(arguments.before, arguments.after, arguments.platform, arguments.threads))
    except (Fault, RuntimeError) as fault:
        print(f"MISS  {fault}")
        misses = 1
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"run time {time.time() - start:.1f} s, peak memory {memory:.0f} MB")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
