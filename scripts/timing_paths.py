# ==============================================================================
# timing_paths.py    Worst paths, hold buffers and margins as tables
# ==============================================================================
#
# Usage: python3 timing_paths.py SIGNOFF OUT
#
# OUT holds the tables of timing_paths.tcl for func_SS, func_FF and shift_FF.
# Exits 1 on a missing or unreadable table, or when a worst slack differs
# from sign-off's by more than 1 ps.

import glob
import gzip
import math
import os
import re
import sys
from collections import defaultdict

CLASSES = ["SRAM read", "SRAM write", "crossbar", "gather", "CRC", "ports", "crossings", "scan", "other"]
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "FF")]
TOLERANCE = 1.0
NEAR = 20.0
GENERATOR = "scripts/timing_paths.py from scripts/timing_paths.tcl (make paths)"


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Tables of the timer sessions
# ------------------------------------------------------------------------------

class Point:
    def __init__(self, text):
        fields = text.split(";")
        if len(fields) != 4:
            raise Unreadable(f"point {text!r}")
        self.pin, arrival, self.master, self.direction = fields
        self.arrival = float(arrival)


class Path:
    def __init__(self, fields):
        if len(fields) < 16:
            raise Unreadable(f"path row with {len(fields)} fields")
        (self.side, self.role, slack, arrival, required, margin, launch, capture, self.start_clock,
         self.end_clock, path_delay, self.start_kind, self.end_kind, self.end_label, budget) = fields[:15]
        self.slack = float(slack)
        self.arrival = float(arrival)
        self.required = float(required)
        self.margin = float(margin)
        self.launch = float(launch)
        self.capture = float(capture)
        self.path_delay = path_delay == "1"
        self.start_budget = float(budget)
        self.points = [Point(text) for text in fields[15:]]
        self.start = self.points[0].pin
        self.end = self.points[-1].pin
        self.nominal = None
        self.plain = None
        self.split_delays()

    def split_delays(self):
        first = self.points[0]
        self.sram = self.clock_to_output = self.drive = 0.0
        if self.start_kind == "port":
            self.drive = first.arrival - self.launch - self.start_budget
        elif self.start_kind == "macro":
            self.sram = first.arrival - self.launch
        else:
            self.clock_to_output = first.arrival - self.launch
        self.wire = self.cells = 0.0
        self.depth = 0
        self.flavours = defaultdict(int)
        for before, point in zip(self.points, self.points[1:]):
            step = point.arrival - before.arrival
            if point.direction == "input" or point.master == "port":
                self.wire += step
            else:
                self.cells += step
                self.depth += 1
                flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", point.master)
                self.flavours[flavour.group(1) if flavour else "other"] += 1

    def instance(self, pin):
        return pin.rsplit("/", 1)[0] if "/" in pin else pin

    @property
    def start_instance(self):
        return self.instance(self.start)

    @property
    def end_instance(self):
        return self.instance(self.end)


def read_rows(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            yield number, line.split("\t")


def read_paths(folder):
    paths = {"max": [], "min": []}
    for number, fields in read_rows(os.path.join(folder, "paths.tsv")):
        try:
            path = Path(fields)
        except (Unreadable, ValueError) as error:
            raise Unreadable(f"{folder}/paths.tsv line {number}: {error}")
        paths[path.side].append(path)
    nominal = {}
    for number, fields in read_rows(os.path.join(folder, "nominal.tsv")):
        try:
            path = Path(fields)
        except (Unreadable, ValueError) as error:
            raise Unreadable(f"{folder}/nominal.tsv line {number}: {error}")
        key = (path.side, path.start, path.end)
        if key not in nominal or path.slack < nominal[key].slack:
            nominal[key] = path
    for side, found in paths.items():
        if not found:
            raise Unreadable(f"{folder}/paths.tsv holds no {side} path")
        for path in found:
            plain = nominal.get((side, path.start, path.end))
            path.nominal = plain.slack if plain else None
            path.plain = plain
    return paths


def read_worst(folder):
    worst = {}
    for number, fields in read_rows(os.path.join(folder, "worst.tsv")):
        if len(fields) != 2:
            raise Unreadable(f"{folder}/worst.tsv line {number}")
        worst[fields[0]] = float(fields[1])
    if set(worst) != {"max", "min"}:
        raise Unreadable(f"{folder}/worst.tsv lacks a side")
    return worst


def read_buffers(folder):
    buffers = {}
    for number, fields in read_rows(os.path.join(folder, "buffers.tsv")):
        if len(fields) < 6:
            raise Unreadable(f"{folder}/buffers.tsv line {number}")
        name, master, area, late, early, source = fields[:6]
        ends = [tuple(text.rsplit(";", 1)) for text in fields[6:]]
        buffers[name] = {"master": master, "area": float(area), "late": float(late), "early": float(early),
                         "source": source, "ends": ends}
    if not buffers:
        raise Unreadable(f"{folder}/buffers.tsv holds no buffer")
    return buffers


def read_scan(folder):
    rows = []
    for number, fields in read_rows(os.path.join(folder, "scan.tsv")):
        if len(fields) != 8 or fields[0] == "-":
            raise Unreadable(f"{folder}/scan.tsv line {number}")
        driver, load, driver_leaf, load_leaf, driver_domain, load_domain, buffers, held = fields
        rows.append({"driver": driver, "load": load, "driver_leaf": driver_leaf, "load_leaf": load_leaf,
                     "driver_domain": driver_domain, "load_domain": load_domain, "buffers": int(buffers),
                     "held": int(held)})
    if not rows:
        raise Unreadable(f"{folder}/scan.tsv holds no scan connection")
    return rows


def read_trials(folder):
    trials = {}
    for number, fields in read_rows(os.path.join(folder, "trials.tsv")):
        if len(fields) < 3:
            raise Unreadable(f"{folder}/trials.tsv line {number}")
        end, start, kind = fields[:3]
        entry = trials.setdefault(end, {"start": start})
        if end.startswith("within"):
            entry["paths"] = int(start.split()[0])
        if kind == "neighbours" and len(fields) == 5:
            entry["upstream"], entry["downstream"] = float(fields[3]), float(fields[4])
        elif kind in ("vt", "size") and len(fields) == 9:
            entry[kind] = {"cells": int(fields[3]), "before": float(fields[4]), "after": float(fields[5]),
                           "worst": float(fields[6]), "area": float(fields[7]),
                           "changes": [tuple(text.split(">")) for text in fields[8].split(",") if text]}
        else:
            raise Unreadable(f"{folder}/trials.tsv line {number}")
    return trials


def read_cells(folder):
    counts = {}
    for number, fields in read_rows(os.path.join(folder, "cells.tsv")):
        if len(fields) != 2:
            raise Unreadable(f"{folder}/cells.tsv line {number}")
        counts[fields[0]] = int(fields[1])
    return counts


# ------------------------------------------------------------------------------
# Sign-off reports and constraints
# ------------------------------------------------------------------------------

def signoff_worst(signoff, mode, corner):
    worst = {}
    for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
        path = os.path.join(signoff, "timing", mode, corner, name)
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")
        slacks = [float(value) * 1000.0 for value in
                  re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", open(path).read(), re.M)]
        if not slacks:
            raise Unreadable(f"{path} holds no slack line")
        worst[side] = min(slacks)
    return worst


def read_clocks(signoff, mode, corner):
    path = os.path.join(signoff, "timing", mode, corner, "effective.sdc")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    text = open(path).read()
    periods = {name: float(value) * 1000.0
               for name, value in re.findall(r"create_clock -name (\S+) -period ([0-9.]+)", text)}
    uncertainty = {(side, name): float(value) * 1000.0
                   for side, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)", text)}
    if not periods or not uncertainty:
        raise Unreadable(f"{path}: no clock or uncertainty found")
    return periods, uncertainty


def leakage_of(masters, corner):
    """Unconditional leakage of each master, in nW, from the kit's libraries."""
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    wanted = set(masters)
    found = {}
    for path in sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_*VT_{corner}_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        unit = 1.0
        cell = None
        group = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*leakage_power_unit\s*:\s*"?1(pW|nW|uW)', line)
                if match:
                    unit = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}[match.group(1)]
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted and match.group(1) not in found else None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)", line):
                    group = {}
                elif group is not None:
                    match = re.match(r"\s*(value|when|related_pg_pin)\s*:\s*\"?([^\";]+)", line)
                    if match:
                        group[match.group(1)] = match.group(2)
                    elif "}" in line:
                        if "when" not in group and group.get("related_pg_pin") == "VDD" and "value" in group:
                            found[cell] = float(group["value"]) * unit
                            cell = None
                        group = None
        if wanted <= set(found):
            break
    return found


# ------------------------------------------------------------------------------
# Classes and what dominates a path
# ------------------------------------------------------------------------------

def path_class(path):
    if path.start_clock != path.end_clock and "-" not in (path.start_clock, path.end_clock):
        return "crossings"
    if path.end_label == "SI" or path.start.startswith("scan_in") or path.end.startswith("scan_out"):
        return "scan"
    if path.start_kind == "port" or path.end_kind == "port":
        return "ports"
    if path.start_kind == "macro":
        return "SRAM read"
    if path.end_kind == "macro":
        return "SRAM write"
    names = (path.start_instance, path.end_instance)
    if any(name.startswith("u_egress.crc_q") for name in names):
        return "CRC"
    if any(name.startswith("u_gather.") for name in names):
        return "gather"
    if any(name.startswith("u_xbar.") for name in names):
        return "crossbar"
    return "other"


def setup_terms(path, periods, uncertainty):
    terms = {"uncertainty": 0.0, "crpr": 0.0, "skew": 0.0, "port": 0.0}
    if path.path_delay:
        return terms
    terms["uncertainty"] = uncertainty.get(("setup", path.end_clock), 0.0)
    edge = periods.get(path.end_clock, 0.0)
    terms["crpr"] = path.required - (edge + path.capture - terms["uncertainty"] - path.margin)
    terms["skew"] = path.launch - path.capture
    terms["port"] = path.start_budget + (path.margin if path.end_kind == "port" else 0.0)
    return terms


def hold_terms(path, uncertainty):
    terms = {"uncertainty": uncertainty.get(("hold", path.end_clock), 0.0)}
    terms["crpr"] = path.capture + terms["uncertainty"] + path.margin - path.required
    terms["skew"] = path.capture - path.launch
    return terms


def setup_dominant(path, terms):
    candidates = {"wire": path.wire, "cell delay": path.cells + path.clock_to_output + path.drive}
    if path.start_kind == "macro":
        candidates["SRAM clock-to-output"] = path.sram
    if terms["port"] > 0:
        candidates["port budget"] = terms["port"]
    if terms["skew"] > 0:
        candidates["clock skew"] = terms["skew"]
    return max(candidates, key=candidates.get)


def hold_dominant(path, terms):
    hold_name = "SRAM hold time" if path.end_kind == "macro" else "hold time"
    candidates = {hold_name: path.margin, "uncertainty": terms["uncertainty"]}
    skew_name = "port budget" if "port" in (path.start_kind, path.end_kind) else "clock skew"
    candidates[skew_name] = terms["skew"]
    return max(candidates, key=candidates.get)


# ------------------------------------------------------------------------------
# Text tables
# ------------------------------------------------------------------------------

def table(header, rows, aligns=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = ["  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(header, aligns, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
    return "\n".join(lines)


def number(value, digits=1, sign=False):
    if value is None or value != value:
        return "n/a"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def clock_figure(path, value):
    return "-" if path.path_delay else number(value)


def write_report(out, name, title, sections):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(f"{title}\nGenerated by {GENERATOR}.\n")
        for text in sections:
            handle.write("\n" + text.rstrip() + "\n")


def path_table(paths, side, periods, uncertainty):
    names = []
    figures = []
    for rank, path in enumerate(paths, 1):
        if side == "max":
            terms = setup_terms(path, periods, uncertainty)
            dominant = setup_dominant(path, terms)
            check = path.margin if path.end_kind != "port" else 0.0
        else:
            terms = hold_terms(path, uncertainty)
            dominant = hold_dominant(path, terms)
            check = path.margin
        start_delay = path.sram or path.clock_to_output
        port = terms["port"] if side == "max" else path.start_budget
        derate = None if path.nominal is None else path.nominal - path.slack
        names.append([rank, number(path.slack, sign=True), path_class(path), dominant, path.start, path.end])
        figures.append([rank, clock_figure(path, path.launch), clock_figure(path, path.capture),
                        number(terms["skew"], sign=True),
                        number(start_delay), number(port), number(path.wire), f"{number(path.cells)} ({path.depth})",
                        number(check), number(terms["uncertainty"]), number(terms["crpr"]),
                        number(derate, sign=True)])
    skew_label = "Launch - capture" if side == "max" else "Capture - launch"
    check_label = "Setup" if side == "max" else "Hold"
    first = table(["#", "Slack ps", "Class", "Dominated by", "Startpoint", "Endpoint"], names,
                  ["<", ">", "<", "<", "<", "<"])
    second = table(["#", "Launch clk", "Capture clk", skew_label, "Clk-Q/SRAM", "Port", "Wire", "Cells (levels)",
                    check_label, "Uncertainty", "CRPR", "Derate cost"], figures)
    return first, second


def class_table(paths, side, periods, uncertainty):
    by_class = defaultdict(list)
    for path in paths:
        by_class[path_class(path)].append(path)
    rows = []
    for name in CLASSES:
        found = by_class.get(name, [])
        if not found:
            rows.append([name, 0, "n/a", 0, "none", "", ""])
            continue
        worst = min(found, key=lambda path: path.slack)
        terms = setup_terms(worst, periods, uncertainty) if side == "max" else hold_terms(worst, uncertainty)
        dominant = setup_dominant(worst, terms) if side == "max" else hold_dominant(worst, terms)
        near = sum(1 for path in found if path.slack <= worst.slack + NEAR)
        rows.append([name, len(found), number(worst.slack, sign=True), near, dominant, worst.start, worst.end])
    return table(["Class", "Paths", "Worst ps", f"Within {NEAR:.0f} ps", "Dominated by", "Startpoint",
                  "Endpoint"], rows, ["<", ">", ">", ">", "<", "<", "<"]), by_class


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def report_signoff(out, signoff, sessions):
    rows = []
    failed = False
    for (mode, corner), data in sessions.items():
        theirs = signoff_worst(signoff, mode, corner)
        for side, check in (("max", "setup"), ("min", "hold")):
            ours = data["worst"][side]
            difference = ours - theirs[side]
            agree = abs(difference) <= TOLERANCE
            failed |= not agree
            rows.append([mode, corner, check, number(ours, 2, True), number(theirs[side], 1, True),
                         number(difference, 2, True), "agree" if agree else "DIFFER"])
    text = ("The worst slack of each session against the worst slack line of sign-off's own setup.rpt and\n"
            "hold.rpt (four decimals in ns) for the same mode and corner.\n\n")
    text += table(["Mode", "Corner", "Check", "This analysis ps", "Sign-off ps", "Difference ps", "Verdict"], rows,
                  ["<", "<", "<", ">", ">", ">", "<"])
    write_report(out, "signoff_match.txt", "Worst slack against sign-off", [text])
    return failed


def report_paths(out, sessions, clocks):
    summaries = {}
    for (mode, corner), side, check in ((("func", "SS"), "max", "setup"), (("func", "FF"), "min", "hold"),
                                        (("shift", "FF"), "min", "hold")):
        periods, uncertainty = clocks[(mode, corner)]
        paths = sorted(sessions[(mode, corner)]["paths"][side], key=lambda path: path.slack)
        names, figures = path_table(paths[:10], side, periods, uncertainty)
        classes, by_class = class_table(paths, side, periods, uncertainty)
        summaries[(mode, corner, side)] = by_class
        intro = (f"The ten worst {check} paths in {mode} at {corner}, of {len(paths)} (the worst path of each "
                 f"endpoint in each path group). Figures in ps.")
        breakdown = ("Their make-up. Launch and capture are clock arrivals with the derates (none for a path delay,\n"
                     "which ignores clock latency), port is the port budget, and the derate cost is the slack\n"
                     "without derates less the slack with them, between the same start and end.")
        per_class = (f"The worst {check} path of every class, with the number of paths of the class and of those "
                     f"within {NEAR:.0f} ps of it.")
        write_report(out, f"{check}_{mode}_{corner}.txt", f"Worst {check} paths, {mode} at {corner}",
                     [intro + "\n\n" + names, breakdown + "\n\n" + figures, per_class + "\n\n" + classes])
    return summaries


def buffer_class(entry):
    kinds = {kind for _, kind in entry["ends"]}
    classes = set()
    for pin, kind in entry["ends"]:
        if kind == "macro":
            classes.add("SRAM input pins")
        elif kind == "SI":
            classes.add("scan paths (SI)")
        elif kind == "port":
            classes.add("port outputs")
    if entry["source"].endswith(";port") and not classes & {"SRAM input pins", "scan paths (SI)"}:
        classes = {"port inputs"}
    if not classes:
        classes.add("other")
    for name in ("SRAM input pins", "scan paths (SI)", "port inputs", "port outputs", "other"):
        if name in classes:
            return name, len(classes) > 1 or len(kinds) > 1


def report_buffers(out, sessions):
    fast = sessions[("func", "FF")]["buffers"]
    slow = sessions[("func", "SS")]["buffers"]
    order = ["SRAM input pins", "scan paths (SI)", "port inputs", "port outputs", "other"]
    counts = defaultdict(lambda: {"count": 0, "area": 0.0, "masters": defaultdict(int), "ends": set(),
                                  "mixed": 0, "fast": [], "slow": []})
    pins = defaultdict(int)
    for name, entry in fast.items():
        group, mixed = buffer_class(entry)
        row = counts[group]
        row["count"] += 1
        row["area"] += entry["area"]
        row["masters"][entry["master"]] += 1
        row["ends"].update(pin for pin, _ in entry["ends"])
        row["mixed"] += mixed
        if entry["early"] == entry["early"]:
            row["fast"].append(entry["early"])
        if name in slow and slow[name]["late"] == slow[name]["late"]:
            row["slow"].append(slow[name]["late"])
        if group == "SRAM input pins":
            for pin, kind in entry["ends"]:
                if kind == "macro":
                    pins[re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])] += 1
    masters = sorted({master for row in counts.values() for master in row["masters"]})
    total_area = sum(row["area"] for row in counts.values())
    rows = []
    for group in order:
        row = counts.get(group)
        if not row:
            rows.append([group, 0] + [0] * len(masters) + ["0.0", "0%", 0, 0, "n/a", "n/a"])
            continue
        mean_fast = sum(row["fast"]) / len(row["fast"]) if row["fast"] else float("nan")
        mean_slow = sum(row["slow"]) / len(row["slow"]) if row["slow"] else float("nan")
        rows.append([group, row["count"]] + [row["masters"].get(master, 0) for master in masters] +
                    [number(row["area"]), f"{100 * row['area'] / total_area:.0f}%", len(row["ends"]), row["mixed"],
                     number(mean_fast), number(mean_slow)])
    total = sum(row["count"] for row in counts.values())
    rows.append(["total", total] + [sum(row["masters"].get(master, 0) for row in counts.values())
                                    for master in masters] +
                [number(total_area), "100%", len(set().union(*(row["ends"] for row in counts.values()))),
                 sum(row["mixed"] for row in counts.values()), "", ""])
    unnamed = sum(1 for name in fast if not name.startswith("hold"))
    intro = ("Buffers named hold<n> by the hold repair in the netlist, and any other buffer off the clock\n"
             f"network under no other step's name ({unnamed} here), by the class of what they delay. Each\n"
             "buffer is followed forward through further hold buffers and logic to the register pins, SRAM\n"
             "pins and output ports that it reaches, and back through buffers and inverters to its source.\n"
             "A buffer that reaches an SRAM pin counts there, then one that reaches an SI pin; one fed from an\n"
             "input port counts as a port input. Mixed buffers reach endpoints of more than one kind. Area is\n"
             "the LEF area; delay is the buffer's own delay with the derates, early at FF and late at SS.")
    text = table(["Class", "Buffers"] + masters + ["Area um2", "Area share", "Endpoints", "Mixed",
                                                     "Delay FF ps", "Delay SS ps"], rows)
    sram_rows = [[name, count] for name, count in sorted(pins.items(), key=lambda item: -item[1])]
    sram_text = ("The SRAM input pins reached by the buffers of the first row, by pin bus (one count per buffer\n"
                 "and pin reached).\n\n" + table(["SRAM pin", "Buffer-pin pairs"], sram_rows))
    ports = defaultdict(int)
    for entry in fast.values():
        if buffer_class(entry)[0] == "port inputs":
            ports[re.sub(r"\[\d+\]$", "", entry["source"].rsplit(";", 1)[0])] += 1
    port_text = ("The port input buffers by the port that feeds them.\n\n" +
                 table(["Port", "Buffers"], [[name, count] for name, count in
                                             sorted(ports.items(), key=lambda item: -item[1])]))
    chains = defaultdict(int)
    for entry in fast.values():
        chains[len(entry["ends"])] += 1
    fanout_text = ("Endpoints reached per buffer.\n\n" +
                   table(["Endpoints reached", "Buffers"], [[key, value] for key, value in sorted(chains.items())]))
    write_report(out, "hold_buffers.txt", "Hold buffers of the routed netlist",
                 [intro + "\n\n" + text, sram_text, port_text, fanout_text])
    ratio = None
    pairs = [(fast[name]["early"], slow[name]["late"]) for name in fast
             if name in slow and fast[name]["early"] == fast[name]["early"] and slow[name]["late"] == slow[name]["late"]]
    if pairs:
        ratio = sum(late for _, late in pairs) / sum(early for early, _ in pairs)
    small = [entry for entry in fast.values() if entry["master"].startswith("BUFx2_") and entry["early"] == entry["early"]]
    smallest = None
    if small:
        smallest = (small[0]["master"], sum(entry["early"] for entry in small) / len(small), small[0]["area"])
    return ratio, smallest


def report_hold_margin(out, sessions, clocks, ratio, smallest):
    setup_by_pin = {}
    for path in sessions[("func", "SS")]["paths"]["max"]:
        if path.end not in setup_by_pin or path.slack < setup_by_pin[path.end].slack:
            setup_by_pin[path.end] = path
    sections = []
    for mode in ("func", "shift"):
        periods, uncertainty = clocks[(mode, "FF")]
        paths = sorted(sessions[(mode, "FF")]["paths"]["min"], key=lambda path: path.slack)
        worst = paths[0]
        near = [path for path in paths if path.slack <= worst.slack + NEAR]
        rows = []
        for path in paths[:10]:
            terms = hold_terms(path, uncertainty)
            derate = None if path.nominal is None else path.nominal - path.slack
            data = path.arrival - path.launch
            plain_skew = None if path.plain is None else path.plain.capture - path.plain.launch
            rows.append([number(path.slack, sign=True), path.end, number(path.launch), number(path.capture),
                         number(terms["skew"], sign=True), number(plain_skew, sign=True), number(terms["crpr"]),
                         f"{number(data)} = {number(path.sram or path.clock_to_output)} + {number(path.wire)} + "
                         f"{number(path.cells)} ({path.depth})",
                         number(path.margin), number(terms["uncertainty"]), number(derate, sign=True)])
        text = (f"{mode} at FF: worst hold slack {number(worst.slack, 1, True)} ps, from {worst.start} to "
                f"{worst.end}. The ten worst endpoints, with the data path as clock-to-output + wire + cells "
                f"(levels), in ps.\n\n")
        text += table(["Slack", "Endpoint", "Launch clk", "Capture clk", "Capture - launch", "Same, nominal", "CRPR",
                       "Data path", "Hold", "Uncertainty", "Derate cost"], rows,
                      [">", "<", ">", ">", ">", ">", ">", "<", ">", ">", ">"])
        sections.append(text)

        groups = defaultdict(list)
        for path in near:
            kind = "port" if path.end_kind == "port" else ("SRAM" if path.end_kind == "macro" else path.end_label)
            start_bank = path.start_instance.startswith("g_bank")
            end_bank = path.end_instance.startswith("g_bank")
            clocking = {(False, True): "ungated to bank", (True, False): "bank to ungated",
                        (True, True): "bank to bank", (False, False): "ungated to ungated"}[(start_bank, end_bank)]
            groups[(path_class(path), kind, clocking)].append(path)
        target = worst.slack + NEAR
        rows = []
        for (name, kind, clocking), found in sorted(groups.items(), key=lambda item: -len(item[1])):
            skews = [hold_terms(path, uncertainty)["skew"] for path in found]
            data = [path.arrival - path.launch for path in found]
            derates = [path.nominal - path.slack for path in found if path.nominal is not None]
            setups = [setup_by_pin[path.end].slack for path in found if path.end in setup_by_pin]
            after = [setup_by_pin[path.end].slack - ratio * (target - path.slack)
                     for path in found if path.end in setup_by_pin and ratio is not None]
            rows.append([name, kind, clocking, len(found),
                         f"{min(skews):.1f} to {max(skews):.1f}", f"{min(data):.1f} to {max(data):.1f}",
                         number(sum(derates) / len(derates)) if derates else "n/a",
                         number(min(setups), sign=True) if setups else "n/a",
                         number(min(after), sign=True) if after else "n/a"])
        text = (f"{mode} at FF: {len(near)} endpoints lie within {NEAR:.0f} ps of the worst hold slack "
                f"(at most {number(target, 1, True)} ps), grouped by class, endpoint pin and clocking.\n"
                "Bank registers and SRAMs are clocked through their bank's clock gate (by instance name,\n"
                "g_bank[*]); the rest of the clk domain is not. Worst SS setup is the func setup slack at SS\n"
                "of the same endpoint pins, which a hold fix on them would spend. The last column is that\n"
                f"slack after delaying each endpoint's data until its hold slack at FF reaches "
                f"{number(target, 1, True)} ps, at the\nSS-to-FF delay ratio of the hold buffers given below "
                "(an estimate, not a timed repair).\n\n")
        text += table(["Class", "Pin", "Clocking", "Endpoints", "Capture - launch ps", "Data path ps",
                       "Mean derate cost ps", "Worst SS setup ps", "SS setup after ps"], rows,
                      ["<", "<", "<", ">", ">", ">", ">", ">", ">"])
        sections.append(text)

        if smallest is None or ratio is None:
            continue
        master, delay, area = smallest
        block_worst = min(path.slack for path in sessions[("func", "SS")]["paths"]["max"])
        rows = []
        for goal in sorted({15.0, 20.0, 25.0, target}):
            short = [path for path in paths if path.slack <= goal]
            needed = sum(goal - path.slack for path in short)
            count = 0
            after = []
            for path in short:
                whole = max(1, math.ceil((goal - path.slack) / delay))
                count += whole
                if path.end in setup_by_pin:
                    after.append((setup_by_pin[path.end].slack - ratio * whole * delay, path.end))
            least, where = min(after) if after else (None, "")
            rows.append([number(goal, 1, True), len(short), f"{needed:.0f}", count, f"{count * area:.0f}",
                         number(least, sign=True), "no" if least is None or least >= block_worst else "yes", where])
        text = (f"{mode} at FF: the cost of a hold fix that delays every endpoint up to a goal, with whole\n"
                f"{master} at their mean early FF delay of {delay:.1f} ps and LEF area of {area:.4f} um2 before\n"
                f"each endpoint. The setup that they take at SS is {ratio:.2f} times their FF delay. This is an\n"
                f"estimate from the tables, not a timed repair. The block's worst func setup slack at SS is "
                f"{number(block_worst, 1, True)} ps.\n\n")
        text += table(["Hold goal ps", "Endpoints up to it", "FF delay ps", "Buffers", "Area um2",
                       "Least SS setup after ps", "Lowers the worst setup", "At endpoint"], rows,
                      [">", ">", ">", ">", ">", ">", "<", "<"])
        sections.append(text)

    if ratio is not None:
        sections.append(
            f"The hold buffers' own delay is {ratio:.2f} times longer late at SS than early at FF (all buffers\n"
            f"with an arrival in both sessions). A delay that adds 1 ps of hold at FF therefore takes about\n"
            f"{ratio:.2f} ps of setup at SS on the same path.")
    write_report(out, "hold_margin.txt", "Where the hold margin sits at FF", sections)


def scan_class(row):
    if row["driver_leaf"] == row["load_leaf"]:
        return "same leaf"
    if row["driver_domain"] == row["load_domain"]:
        return "other leaf, same gate domain"
    return "other gate domain"


def report_scan(out, sessions):
    rows = sessions[("shift", "FF")]["scan"]
    hold = {}
    for path in sessions[("shift", "FF")]["paths"]["min"]:
        hold[path.end] = min(path.slack, hold.get(path.end, path.slack))

    # Chains run from a scan input through SI pins to a scan output.
    def flop(pin):
        return pin.rsplit("/", 1)[0]
    following = {}
    starts = {}
    for row in rows:
        if "/" not in row["driver"]:
            starts[row["driver"]] = row
        elif flop(row["driver"]) in following:
            raise Unreadable(f"{row['driver']} drives two scan connections")
        else:
            following[flop(row["driver"])] = row
    chains = []
    reached = 0
    for port in sorted(starts, key=lambda name: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", name)]):
        row = starts[port]
        steps = [row]
        while "/" in row["load"]:
            current = flop(row["load"])
            if current not in following or len(steps) > len(rows):
                raise Unreadable(f"scan chain from {port} ends at {current}")
            row = following[current]
            steps.append(row)
        chains.append((port, steps))
        reached += len(steps)
    if reached != len(rows):
        raise Unreadable(f"{len(rows) - reached} scan connections lie on no chain from a scan input")

    order = ["same leaf", "other leaf, same gate domain", "other gate domain"]
    groups = defaultdict(list)
    for row in rows:
        if "/" in row["driver"] and "/" in row["load"]:
            groups[scan_class(row)].append(row)
    table_rows = []
    for name in order + ["all"]:
        found = [row for group in order for row in groups[group]] if name == "all" else groups[name]
        slacks = sorted(hold[row["load"]] for row in found if row["load"] in hold)
        if len(slacks) != len(found):
            raise Unreadable(f"{len(found) - len(slacks)} SI pins without a hold path in shift at FF")
        if not found:
            table_rows.append([name, 0, 0, 0, "n/a", "n/a", "n/a"])
            continue
        table_rows.append([name, len(found), sum(row["held"] for row in found),
                           sum(1 for row in found if row["held"]), number(slacks[0], sign=True),
                           number(slacks[max(0, math.ceil(0.01 * len(slacks)) - 1)], sign=True),
                           number(slacks[(len(slacks) - 1) // 2], sign=True)])
    ports = [row for row in rows if "/" not in row["driver"] or "/" not in row["load"]]
    intro = ("Every scan connection from a flop's QN pin to the next flop's SI pin, traced back through\n"
             "buffers and inverters, by where the two flops are clocked. A flop's leaf is the driver of its\n"
             "clock pin, and its gate domain is the first clock gate above the leaf (or ungated). Hold slack is\n"
             f"that of the SI pin in shift at FF, in ps. The {len(ports)} connections from a scan input or to a\n"
             "scan output are left out.\n\n")
    text = intro + table(["Class", "Connections", "Hold buffers", "With hold buffers", "Worst", "1st percentile",
                          "Median"], table_rows)

    chain_rows = []
    for port, steps in chains:
        flops = [row for row in steps if "/" in row["load"]]
        inner = [row for row in steps if "/" in row["driver"] and "/" in row["load"]]
        slacks = [hold[row["load"]] for row in steps if row["load"] in hold]
        chain_rows.append([port, steps[-1]["load"], len(flops),
                           sum(1 for row in inner if row["driver_leaf"] != row["load_leaf"]),
                           sum(1 for row in inner if row["driver_domain"] != row["load_domain"]),
                           sum(row["held"] for row in steps), number(min(slacks), sign=True) if slacks else "n/a"])
    chain_text = ("Each chain, with its changes of leaf and of gate domain between consecutive flops, the hold\n"
                  "buffers on it, and its worst hold slack in shift at FF in ps.\n\n")
    chain_text += table(["Scan input", "Scan output", "Flops", "Leaf changes", "Gate domain changes",
                         "Hold buffers", "Worst hold"], chain_rows)
    write_report(out, "scan_hold.txt", "Scan connections by clocking, shift at FF", [text, chain_text])


def report_setup_margin(out, sessions, clocks, summaries):
    periods, uncertainty = clocks[("func", "SS")]
    data = sessions[("func", "SS")]
    trials = data["trials"]
    hold_by_instance = {}
    for path in sessions[("func", "FF")]["paths"]["min"]:
        name = path.end_instance
        hold_by_instance[name] = min(path.slack, hold_by_instance.get(name, path.slack))
    by_class = summaries[("func", "SS", "max")]
    ranked = sorted(((min(found, key=lambda path: path.slack), name) for name, found in by_class.items()),
                    key=lambda item: item[0].slack)

    rows = []
    for path, name in ranked:
        terms = setup_terms(path, periods, uncertainty)
        start_delay = path.sram or path.clock_to_output
        rows.append([name, number(path.slack, sign=True), clock_figure(path, path.launch),
                     clock_figure(path, path.capture), number(terms["skew"], sign=True), number(start_delay),
                     number(terms["port"]),
                     number(path.wire), f"{number(path.cells)} ({path.depth})",
                     "/".join(str(path.flavours.get(flavour, 0)) for flavour in ("R", "L", "SL")),
                     number(path.margin if path.end_kind != "port" else 0.0), number(terms["uncertainty"]),
                     number(terms["crpr"]),
                     number(None if path.nominal is None else path.nominal - path.slack, sign=True)])
    breakdown = ("The worst func setup path of each class at SS, by worst slack, in ps. Clk-Q/SRAM is the\n"
                 "launching register's or SRAM's clock-to-output, port is the port budget, and Vt R/L/SL counts\n"
                 "the cells of the data path by threshold voltage.\n\n")
    breakdown += table(["Class", "Slack", "Launch clk", "Capture clk", "Launch - capture", "Clk-Q/SRAM", "Port",
                        "Wire", "Cells (levels)", "Vt R/L/SL", "Setup", "Uncertainty", "CRPR", "Derate cost"], rows)

    masters = set()
    for entry in trials.values():
        for old, new in entry.get("vt", {}).get("changes", []):
            masters.update((old, new))
    leakage = leakage_of(masters, "SS") if masters else {}
    missing = masters - set(leakage)
    if missing:
        raise Unreadable(f"no leakage found for {sorted(missing)[:3]}")

    cells = data["cells"]
    placed = sum(cells.values())
    rows = []
    for path, name in ranked:
        entry = trials.get(path.end)
        if not entry or entry.get("start") != path.start:
            rows.append([name, number(path.slack, sign=True), "no trial", "", "", "", "", "", "", "", "", ""])
            continue
        vt = entry["vt"]
        size = entry["size"]
        leak = sum(leakage[new] - leakage[old] for old, new in vt["changes"])
        hold = hold_by_instance.get(path.end_instance) if path.end_kind == "cell" else None
        rows.append([name, number(path.slack, sign=True),
                     vt["cells"], number(vt["after"] - vt["before"], sign=True), number(vt["worst"], sign=True),
                     number(leak, 2, True),
                     size["cells"], number(size["after"] - size["before"], sign=True), number(size["area"], 3, True),
                     number(entry.get("upstream"), sign=True), number(entry.get("downstream"), sign=True),
                     number(hold, sign=True)])
    trial_text = ("Trials on the same paths in the timer, on the extracted parasitics and without placement or\n"
                  "extraction again, each taken back after. Vt swaps every LVT and RVT cell of the data path to\n"
                  "its SLVT twin; size moves every cell of the data path to the next drive of its family. Gain is\n"
                  "the endpoint's slack change; worst after is the block's worst setup slack during the trial.\n"
                  "Leakage is the libraries' unconditional SS leakage, after less before. The last three columns\n"
                  "bound a move of the registers' clocks: the worst setup slack at SS of the paths into the\n"
                  "launching register (an earlier launch) and out of the capturing one (a later capture), and the\n"
                  "worst hold slack at FF over the capturing register's inputs.\n\n")
    trial_text += table(["Class", "Slack", "Vt cells", "Vt gain", "Worst after", "Leakage nW", "Size cells",
                         "Size gain", "Area um2", "Upstream SS", "Downstream SS", "Hold FF"], rows)
    share = 100.0 * cells.get("SL", 0) / placed if placed else float("nan")
    trial_text += (f"\n\nThe placed design holds {placed} cells with a Vt suffix (fill and taps aside), "
                   f"{cells.get('SL', 0)} of them SLVT ({share:.1f}%).")
    rows = []
    for key in sorted(key for key in trials if key.startswith("within")):
        entry = trials[key]
        vt = entry["vt"]
        leak = sum(leakage[new] - leakage[old] for old, new in vt["changes"])
        rows.append([f"{key[6:]} ps", entry["paths"], vt["cells"], number(vt["before"], sign=True),
                     number(vt["after"], sign=True), number(leak, 1, True),
                     f"{100.0 * (cells.get('SL', 0) + vt['cells']) / placed:.1f}%"])
    if rows:
        trial_text += ("\n\nThe same Vt swap on every path within a window of the worst setup slack at once.\n\n" +
                       table(["Window", "Paths", "Cells", "Worst before", "Worst after", "Leakage nW",
                              "SLVT share after"], rows))

    near_rows = []
    for path, name in ranked:
        found = by_class[name]
        near_rows.append([name, len(found), sum(1 for other in found if other.slack <= path.slack + NEAR),
                          sum(1 for other in found if other.slack <= ranked[0][0].slack + 50.0)])
    near_text = (f"Paths per class within {NEAR:.0f} ps of the class's worst, and within 50 ps of the block's "
                 f"worst setup slack ({number(ranked[0][0].slack, 1, True)} ps).\n\n")
    near_text += table(["Class", "Paths", f"Within {NEAR:.0f} ps of class worst", "Within 50 ps of worst"],
                       near_rows)
    write_report(out, "setup_margin.txt", "Setup margin at SS, func", [breakdown, trial_text, near_text])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: timing_paths.py SIGNOFF OUT")
    signoff, out = sys.argv[1:]
    try:
        sessions = {}
        clocks = {}
        for mode, corner in SESSIONS:
            folder = os.path.join(out, f"{mode}_{corner}")
            sessions[(mode, corner)] = {"paths": read_paths(folder), "worst": read_worst(folder),
                                        "buffers": read_buffers(folder)}
            clocks[(mode, corner)] = read_clocks(signoff, mode, corner)
        sessions[("func", "SS")]["trials"] = read_trials(os.path.join(out, "func_SS"))
        sessions[("func", "SS")]["cells"] = read_cells(os.path.join(out, "func_SS"))
        sessions[("shift", "FF")]["scan"] = read_scan(os.path.join(out, "shift_FF"))

        failed = report_signoff(out, signoff, sessions)
        summaries = report_paths(out, sessions, clocks)
        ratio, smallest = report_buffers(out, sessions)
        report_hold_margin(out, sessions, clocks, ratio, smallest)
        report_setup_margin(out, sessions, clocks, summaries)
        report_scan(out, sessions)
    except Unreadable as error:
        print(f"MISS  {error}")
        sys.exit(1)

    for name in ("signoff_match.txt", "setup_func_SS.txt", "hold_func_FF.txt", "hold_shift_FF.txt",
                 "hold_buffers.txt", "hold_margin.txt", "setup_margin.txt", "scan_hold.txt"):
        print(f"wrote {os.path.join(out, name)}")
    if failed:
        print(f"MISS  worst slack differs from sign-off by more than {TOLERANCE} ps, see signoff_match.txt")
        sys.exit(1)


if __name__ == "__main__":
    main()
