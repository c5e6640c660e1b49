#!/usr/bin/env python3
# ==============================================================================
# eco_points.py    Nets of a routed netlist found by their function
# ==============================================================================
#
# Usage: eco_points.py --netlist XRE.v --liberty 'GLOB' POINTS.tsv OUT.tsv
#
# Each line of POINTS.tsv names a point of a change and how to find it:
#   NAME  output    REGISTER            the register's QN net (its complement)
#                                       and its copies behind buffers
#   NAME  data      REGISTER            the net on the register's D pin
#   NAME  port      PORT                the net of an input port
#   NAME  function  REGISTER  EXPR      every net in the register's D cone,
#                                       and every copy of those nets behind
#                                       buffers, whose function of register
#                                       states and ports equals EXPR
# REGISTER is the RTL name. EXPR uses register and port names with ~ & | ^
# and parentheses. OUT.tsv gets one line a point: NAME and its nets, nearest
# to the register first. A point that matches no net, or a function that
# cannot be decided, stops the script.

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

MAX_INPUTS = 22
MAX_DEPTH = 10


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

def read_functions(pattern):
    functions = {}
    files = sorted(glob.glob(pattern))
    if not files:
        fail(f"no Liberty file matches {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        cells[name.lstrip("\\")] = (master, pins)
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            ports.add(name.strip())
    return cells, ports


def register_name(cell):
    return re.sub(r"\$_\w+_$", "", cell)


class Netlist:
    def __init__(self, cells, ports, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, (master, pins) in cells.items():
            outputs = [pin for pin in pins if (master, pin) in functions or pin in ("Q", "QN")]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if "CLK" in pins and ("QN" in pins or "Q" in pins):
                self.registers.setdefault(register_name(name), []).append(name)
        self.ports = ports

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            fail(f"register {name} is found {len(found)} times")
        return found[0]

    def is_flop_output(self, net):
        cell, pin = self.driver.get(net, (None, None))
        return cell is not None and pin in ("Q", "QN")

    def repeater(self, cell):
        """'buffer', 'inverter' or None."""
        master, pins = self.cells[cell]
        outputs = [pin for pin in pins if (master, pin) in self.functions]
        inputs = [pin for pin in pins if pin not in outputs]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = self.functions[(master, outputs[0])].replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function == "!" + inputs[0]:
            return "inverter"
        return None

    # Leaf variables of a net's cone: flop outputs and ports
    def leaves(self, net, limit):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver or self.is_flop_output(current):
                found.add(current)
                if len(found) > limit:
                    return None
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            stack.extend(net for other, net in pins.items() if other != pin)
        return found

    # Value of a net as a truth table over the leaves' patterns
    def evaluate(self, net, patterns, mask, memo):
        if net in memo:
            return memo[net]
        if net in patterns:
            return patterns[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        cell, pin = self.driver[net]
        master, pins = self.cells[cell]
        inputs = {other: self.evaluate(value, patterns, mask, memo) for other, value in pins.items() if other != pin}
        value = eval(python_expression(self.functions[(master, pin)]), {}, {"p": inputs}) & mask
        memo[net] = value
        return value


# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

NAME = r"[A-Za-z_][\w.]*(?:\[\d+\])?"


def target_names(expression):
    return sorted(set(re.findall(NAME, expression)))


def leaf_of(netlist, name):
    """Net and polarity that carry a register state or a port."""
    if name in netlist.ports:
        return name, False
    cell = netlist.register(name)
    master, pins = netlist.cells[cell]
    if "QN" in pins:
        return pins["QN"], True
    return pins["Q"], False


def random_patterns(variables, width):
    generator = random.Random(1)
    return {variable: generator.getrandbits(width) for variable in sorted(variables)}


def agrees(netlist, net, leaves, carriers, expression, patterns, mask):
    values = {name: (patterns[leaf] ^ mask if inverted else patterns[leaf]) for name, (leaf, inverted) in carriers.items()}
    text = re.sub(NAME, lambda found: f"v[{found.group(0)!r}]", expression)
    return netlist.evaluate(net, patterns, mask, {}) == eval(text, {}, {"v": values}) & mask


def matches(netlist, net, expression, names):
    leaves = netlist.leaves(net, MAX_INPUTS)
    if leaves is None:
        return False
    carriers = {}
    for name in names:
        leaf, inverted = leaf_of(netlist, name)
        carriers[name] = (leaf, inverted)
    # 256 random patterns first, the whole truth table only for a net that
    # passes them
    if not agrees(netlist, net, leaves, carriers, expression, random_patterns(leaves | {leaf for leaf, _ in carriers.values()}, 256), (1 << 256) - 1):
        return False
    variables = sorted(leaves | {leaf for leaf, _ in carriers.values()})
    if len(variables) > MAX_INPUTS:
        return False
    size = 1 << len(variables)
    mask = (1 << size) - 1
    patterns = {}
    for index, variable in enumerate(variables):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= unit << start
        patterns[variable] = pattern & mask
    values = {name: (patterns[leaf] ^ mask if inverted else patterns[leaf]) for name, (leaf, inverted) in carriers.items()}
    text = re.sub(NAME, lambda found: f"v[{found.group(0)!r}]", expression)
    wanted = eval(text, {}, {"v": values}) & mask
    return netlist.evaluate(net, patterns, mask, {}) == wanted


def cone(netlist, net, depth):
    """Nets of a D cone, nearest first, to a depth of cells."""
    order = []
    seen = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            order.append(current)
            if current not in netlist.driver or netlist.is_flop_output(current):
                continue
            cell, pin = netlist.driver[current]
            for other, value in netlist.cells[cell][1].items():
                if other != pin and value not in seen:
                    seen.add(value)
                    following.append(value)
        frontier = following
    return order


def buffered_copies(netlist, net):
    """The net and its copies behind buffers and pairs of inverters."""
    copies = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if not inverted:
            copies.append(current)
        for cell, pin in netlist.loads[current]:
            kind = netlist.repeater(cell)
            if kind:
                master, pins = netlist.cells[cell]
                flips = kind == "inverter"
                stack.extend((value, inverted ^ flips) for other, value in pins.items() if other != pin)
    return copies


# ------------------------------------------------------------------------------
# Points
# ------------------------------------------------------------------------------

arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--liberty", required=True)
arguments.add_argument("points")
arguments.add_argument("out")
options = arguments.parse_args()

cells, ports = read_netlist(options.netlist)
netlist = Netlist(cells, ports, read_functions(options.liberty))
results = []
with open(options.points) as points:
    for line in points:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            fail(f"point line unread: {line.strip()}")
        name, kind, register = fields[:3]
        if kind == "port":
            if register.split("[")[0] not in netlist.ports or register not in netlist.loads:
                fail(f"{register} is no input port with loads")
            print(f"{name}: port {register}")
            results.append(f"{name}\t{register}")
            continue
        pins = netlist.cells[netlist.register(register)][1]
        if kind == "output":
            if "QN" not in pins:
                fail(f"{register} has no QN pin")
            found = buffered_copies(netlist, pins["QN"])
        elif kind == "data":
            found = [pins["D"]]
        elif kind == "function" and len(fields) == 4:
            expression = fields[3]
            names = target_names(expression)
            found = []
            for net in cone(netlist, pins["D"], MAX_DEPTH):
                if net in netlist.driver and matches(netlist, net, expression, names):
                    found.extend(copy for copy in buffered_copies(netlist, net) if copy not in found)
        else:
            fail(f"point line unread: {line.strip()}")
        if not found:
            fail(f"no net is point {name} ({kind} of {register})")
        print(f"{name}: {len(found)} nets, first {found[0]}")
        results.append("\t".join([name] + found))

with open(options.out, "w") as out:
    out.write("\n".join(results) + "\n")
print(f"wrote {options.out}")
