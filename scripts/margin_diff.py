# ==============================================================================
# margin_diff.py    Estimated against sign-off slack by endpoint class
# ==============================================================================
#
# Usage: python3 margin_diff.py TABLES REPORT
#
# TABLES holds the endpoint tables of margin_diff.tcl, MODE_CORNER_SOURCE.tsv.
# Exits 1 on a missing or unreadable table, or when the sources do not time
# the same endpoints.

import math
import os
import sys

CHECKS = [("func", "FF", "hold"), ("shift", "FF", "hold"), ("func", "SS", "setup")]
ESTIMATES = [("placement", "placement estimate"), ("global", "global-route estimate"),
             ("flow", "flow extraction")]
CLASSES = ["scan SI", "SRAM input pins", "port inputs", "port outputs", "register D pins", "reset pins",
           "clock-gate enables"]
NEAR = {"hold": 30.0, "setup": 300.0}
OUTLIERS = 5
GENERATOR = "scripts/margin_diff.py from scripts/margin_diff.tcl (make margins)"


class Unreadable(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path} line {number}")
            end, role, slack, end_kind, start, start_kind = fields
            try:
                slack = float(slack)
            except ValueError:
                raise Unreadable(f"{path} line {number}: slack {slack!r}")
            if end not in worst or slack < worst[end]["slack"]:
                worst[end] = {"slack": slack, "role": role, "end_kind": end_kind, "start_kind": start_kind}
    if not worst:
        raise Unreadable(f"{path} holds no endpoint")
    return worst


def endpoint_class(entry):
    if entry["end_kind"] == "port":
        return "port outputs"
    if entry["end_kind"] == "macro":
        return "SRAM input pins"
    if entry["end_kind"] == "gate":
        return "clock-gate enables"
    if entry["end_kind"] == "SI":
        return "scan SI"
    if entry["role"] in ("recovery", "removal"):
        return "reset pins"
    if entry["start_kind"] == "port":
        return "port inputs"
    return "register D pins"


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def figures(values):
    if not values:
        return ["0", "", "", "", "", ""]
    ordered = sorted(values)
    return [str(len(ordered))] + [f"{value:+.1f}" for value in
                                  (ordered[0], percentile(ordered, 0.5), percentile(ordered, 0.9),
                                   percentile(ordered, 0.99), ordered[-1])]


def table(header, rows, aligns=None):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    aligns = aligns or ["<", "<"] + [">"] * (len(header) - 2)
    lines = ["  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(header, aligns, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: margin_diff.py TABLES REPORT")
    folder, report = sys.argv[1:]
    header = ["Class", "Parasitics", "Endpoints", "Min", "Median", "90th", "99th", "Max"]
    sections = []
    summary = []
    outliers = []
    try:
        for mode, corner, check in CHECKS:
            signoff = read_table(os.path.join(folder, f"{mode}_{corner}_signoff.tsv"))
            classes = {end: endpoint_class(entry) for end, entry in signoff.items()}
            rows = []
            near_rows = []
            for source, label in ESTIMATES:
                estimate = read_table(os.path.join(folder, f"{mode}_{corner}_{source}.tsv"))
                if set(estimate) != set(signoff):
                    raise Unreadable(f"{mode} {corner} {source}: {len(set(estimate) ^ set(signoff))} endpoints "
                                     "timed on one side only")
                difference = {end: estimate[end]["slack"] - signoff[end]["slack"] for end in signoff}
                for name in CLASSES:
                    ends = [end for end in signoff if classes[end] == name]
                    near = [end for end in ends if signoff[end]["slack"] <= NEAR[check]]
                    rows.append([name, label] + figures([difference[end] for end in ends]))
                    near_rows.append([name, label] + figures([difference[end] for end in near]))
                rows.append(["all", label] + figures(list(difference.values())))
                near_rows.append(["all", label] + figures([difference[end] for end in signoff
                                                           if signoff[end]["slack"] <= NEAR[check]]))
                for end in sorted(difference, key=difference.get, reverse=True)[:OUTLIERS]:
                    outliers.append([f"{check} {mode} {corner}", label, f"{difference[end]:+.1f}",
                                     f"{signoff[end]['slack']:+.1f}", end])
                summary.append([f"{check} {mode} {corner}", label,
                                f"{min(entry['slack'] for entry in estimate.values()):+.1f}",
                                f"{min(entry['slack'] for entry in signoff.values()):+.1f}"])
            rows.sort(key=lambda row: CLASSES.index(row[0]) if row[0] in CLASSES else len(CLASSES))
            near_rows.sort(key=lambda row: CLASSES.index(row[0]) if row[0] in CLASSES else len(CLASSES))
            sections.append(f"{check.capitalize()} in {mode} at {corner}: estimate slack less sign-off slack per "
                            f"endpoint, in ps, by endpoint class.\n\n" + table(header, rows))
            sections.append(f"The same for the endpoints whose sign-off {check} slack in {mode} at {corner} is "
                            f"{NEAR[check]:.0f} ps or less.\n\n" + table(header, near_rows))
    except Unreadable as error:
        print(f"MISS  {error}")
        sys.exit(1)

    intro = ("Every endpoint of the final netlist is timed with four sets of parasitics in the same timer\n"
             "session set-up: placement estimates (as after clock tree synthesis), global-route estimates (a\n"
             "fresh global route of the final netlist, as in the route_global stage), the flow's own\n"
             "extraction and sign-off's extraction. Constraints, views and derates are sign-off's. Each row\n"
             "gives the spread of the estimate's slack less sign-off's slack over the endpoints of a class.\n"
             "A positive difference means the estimate is optimistic, so a repair on it needs that much\n"
             "margin. Classes: SI pins of scan flops, SRAM input pins, output ports, asynchronous set and\n"
             "reset pins, clock-gate enables, and the other register pins, split by whether the worst path\n"
             "in sign-off starts at an input port.")
    worst = ("The worst slack of each check with each set of parasitics, in ps.\n\n" +
             table(["Check", "Parasitics", "Estimate worst", "Sign-off worst"], summary))
    largest = (f"The {OUTLIERS} endpoints with the largest difference of each estimate and check, in ps.\n\n" +
               table(["Check", "Parasitics", "Difference", "Sign-off slack", "Endpoint"], outliers,
                     ["<", "<", ">", ">", "<"]))
    with open(report, "w") as handle:
        handle.write(f"Estimated against extracted slack\nGenerated by {GENERATOR}.\n\n{intro}\n")
        for text in [worst] + sections + [largest]:
            handle.write("\n" + text + "\n")
    print(f"wrote {report}")


if __name__ == "__main__":
    main()
