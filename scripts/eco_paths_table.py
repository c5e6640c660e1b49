#!/usr/bin/env python3
# ==============================================================================
# eco_paths_table.py    New paths of a metal-only ECO against the cost table
# ==============================================================================
#
# Usage: eco_paths_table.py lengths --before A.def --after B.def --joins J.tsv OUT.tsv
#        eco_paths_table.py table --lengths L.tsv --report R.rpt --cost C.txt
#                           --after B.def [--setup PS] [--hold PS] OUT.txt
#
# lengths writes the wire that the ECO added to each joined net. table puts
# each new load beside the cost of its master at that length and the slack
# that the stage measured through it, and fails on a path under the goals,
# a load without a cost, or a report it cannot read.

import argparse
import re
import sys


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def net_lengths(path, names):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < start:
        fail(f"no NETS section in {path}")
    found = {}
    for statement in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in names:
            continue
        total = 0
        for segment in re.finditer(r"M\d+\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)",
                                   statement):
            x1, y1 = int(segment.group(1)), int(segment.group(2))
            x2 = x1 if segment.group(3) == "*" else int(segment.group(3))
            y2 = y1 if segment.group(4) == "*" else int(segment.group(4))
            total += abs(x2 - x1) + abs(y2 - y1)
        found[match.group(1)] = total / 1000.0
    return found


def masters(path):
    text = open(path).read()
    return dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)", text, re.M))


arguments = argparse.ArgumentParser()
arguments.add_argument("action", choices=["lengths", "table"])
arguments.add_argument("--before")
arguments.add_argument("--after", required=True)
arguments.add_argument("--joins")
arguments.add_argument("--lengths")
arguments.add_argument("--report")
arguments.add_argument("--cost")
arguments.add_argument("--setup", type=float, default=100.0)
arguments.add_argument("--hold", type=float, default=20.0)
arguments.add_argument("out")
options = arguments.parse_args()

# ------------------------------------------------------------------------------
# Added wire of each joined net
# ------------------------------------------------------------------------------

if options.action == "lengths":
    joins = [line.rstrip("\n").split("\t") for line in open(options.joins) if line.strip()]
    if not joins:
        fail(f"{options.joins} lists no join")
    names = {fields[0] for fields in joins}
    before = net_lengths(options.before, names)
    after = net_lengths(options.after, names)
    with open(options.out, "w") as out:
        for fields in joins:
            net = fields[0]
            if net not in before or net not in after:
                fail(f"net {net} is missing from a layout")
            out.write(f"{net}\t{fields[1]}\t{after[net] - before[net]:.1f}\n")
    print(" ".join(sorted({f"{after[f[0]] - before[f[0]]:.1f}" for f in joins}, key=float)))
    sys.exit(0)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

lengths = {}
for line in open(options.lengths):
    net, pins, added = line.rstrip("\n").split("\t")
    for pin in pins.split(","):
        lengths[pin] = (net, added)

slacks = {}
for line in open(options.report):
    words = line.split()
    if len(words) >= 5 and words[1] in lengths:
        try:
            slacks[words[1]] = (float(words[3]), float(words[4]))
        except ValueError:
            fail(f"unread report line: {line.strip()}")

costs = {}
columns = None
for line in open(options.cost):
    words = line.split()
    if words[:1] == ["Master"] and len(words) > 2 and words[2] == "um" and words[1] != "Input":
        columns = words[1::2]
        continue
    if columns and len(words) == len(columns) + 1 and re.match(r"\w+_ASAP7_75t_\w+$", words[0]):
        costs[words[0]] = dict(zip(columns, words[1:]))
    elif columns and not words:
        columns = None if costs else columns
if not costs:
    fail(f"no cost table in {options.cost}")

cells = masters(options.after)
rows = []
misses = []
for pin, (net, added) in lengths.items():
    instance = pin.split("/")[0]
    master = cells.get(instance)
    if master is None:
        fail(f"{instance} is not in {options.after}")
    if master not in costs or added not in costs[master]:
        fail(f"no cost of {master} at {added} um")
    if pin not in slacks:
        fail(f"no slack through {pin} in {options.report}")
    setup, hold = slacks[pin]
    if setup < options.setup or hold < options.hold:
        misses.append(pin)
    rows.append(f"{net:<22} {pin:<28} {master.split('_')[0]:<9} {added:>6} {costs[master][added]:>8} {setup:>9.1f} {hold:>8.1f}")

with open(options.out, "w") as out:
    out.write(f"{'net':<22} {'new load':<28} {'master':<9} {'um':>6} {'cost ps':>8} {'setup SS':>9} {'hold FF':>8}\n")
    out.write("\n".join(rows) + "\n")
    out.write(f"{len(rows)} new loads, {len(misses)} under +{options.setup:.0f} ps setup or +{options.hold:.0f} ps hold\n")
    out.write("PASS\n" if not misses else "FAIL\n")
print(open(options.out).read(), end="")
sys.exit(1 if misses else 0)
