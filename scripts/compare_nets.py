#!/usr/bin/env python3
# ==============================================================================
# compare_nets.py    Nets that a metal-only ECO changed, against its plan
# ==============================================================================
#
# Usage: compare_nets.py --plan PLAN.tsv BEFORE.def AFTER.def
#
# Lists every net whose pins or wiring differ between the two DEFs, and
# fails on one that the plan of the ECO stage does not name (join, route,
# reroute or cut), on a net removed, or on a layout it cannot read. Wiring
# is compared as the set of its wire and via elements, so the order in
# which a tool writes them does not count.

import argparse
import re
import sys


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    print("FAIL")
    sys.exit(1)


def nets_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";")[:-1]:
        match = re.match(r"\s*(?:NETS\s+\d+\s*)?-\s+(\S+)(.*)", statement, re.S)
        if not match:
            if statement.strip() and not re.fullmatch(r"\s*NETS\s+\d+\s*", statement):
                fail(f"unread statement in {path}: {statement.strip()[:80]}")
            continue
        name, body = match.groups()
        body = " ".join(body.split())
        wiring_at = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
        head = body[:wiring_at.start()] if wiring_at else body
        wiring = body[wiring_at.end():] if wiring_at else ""
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        elements = frozenset(element.strip() for element in re.split(r"\bNEW\b", wiring) if element.strip())
        nets[name] = (pins, elements)
    if not nets:
        fail(f"no net in {path}")
    return nets


arguments = argparse.ArgumentParser()
arguments.add_argument("--plan", required=True)
arguments.add_argument("before")
arguments.add_argument("after")
options = arguments.parse_args()

planned = set()
try:
    for line in open(options.plan):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("join", "route", "reroute", "cut"):
            planned.add(fields[1])
        elif fields[0] != "shape":
            fail(f"unread plan line: {line.strip()}")
except OSError as error:
    fail(f"cannot read {options.plan}: {error}")
if not planned:
    fail(f"{options.plan} names no net")

before = nets_of(options.before)
after = nets_of(options.after)
changed = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
added = sorted(after.keys() - before.keys())
removed = sorted(before.keys() - after.keys())

misses = 0
for name in changed + added:
    kind = "added" if name in added else "changed"
    pins_text = ""
    if kind == "changed":
        gained = len(after[name][0] - before[name][0])
        lost = len(before[name][0] - after[name][0])
        pins_text = f", pins +{gained} -{lost}, wiring elements +{len(after[name][1] - before[name][1])}" \
                    f" -{len(before[name][1] - after[name][1])}"
    if name in planned:
        print(f"ok    {name} {kind}{pins_text}")
    else:
        print(f"MISS  {name} {kind} outside the plan{pins_text}")
        misses += 1
for name in removed:
    print(f"MISS  {name} removed")
    misses += 1

print(f"{len(before)} nets before, {len(after)} after: {len(changed)} changed, {len(added)} added, "
      f"{len(removed)} removed, {misses} outside the plan")
print("PASS" if not misses else "FAIL")
sys.exit(1 if misses else 0)
