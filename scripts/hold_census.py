#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import statistics
import sys
from pathlib import Path

STAGES = ["3_cts", "4_route", "5_final", "6_eco", "6_2_eco", "6_3_eco"]
HOLD_NAME = re.compile(r"^\s*\S+\s+\\?(hold\d+)\s*\(", re.M)


def table(path):
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    if not lines:
        sys.exit(f"hold census: {path} is empty")
    return list(csv.DictReader(lines, delimiter="\t"))


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))
    return ordered[index]


def spread(values):
    if len(values) < 2:
        return "n/a"
    return (f"n={len(values)} mean={statistics.mean(values):+.2f} sd={statistics.stdev(values):.2f} "
            f"p1={percentile(values, 0.01):+.2f} p5={percentile(values, 0.05):+.2f} "
            f"p95={percentile(values, 0.95):+.2f} p99={percentile(values, 0.99):+.2f} "
            f"min={min(values):+.2f} max={max(values):+.2f}")


def histogram(columns, low, high, width):
    edges = []
    edge = math.floor(low / width) * width
    while edge < high:
        edges.append(edge)
        edge += width
    names = list(columns)
    print("  bin_ps        " + "".join(f"{name:>12}" for name in names))
    for edge in edges:
        counts = [sum(1 for value in columns[name] if edge <= value < edge + width) for name in names]
        print(f"  [{edge:+4d},{edge + width:+4d})  " + "".join(f"{count:>12}" for count in counts))
    counts = [sum(1 for value in columns[name] if value >= high) for name in names]
    print(f"  >= {high:+4d}      " + "".join(f"{count:>12}" for count in counts))


# HOLD BUFFERS BY STAGE
def stages(layout):
    print("HOLD BUFFERS BY STAGE")
    before = set()
    inserted = {}
    for stage in STAGES:
        log = (layout / f"{stage}.log").read_text()
        found = re.findall(r"RSZ-0046\] Found (\d+) endpoints", log)
        buffers = re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", log)
        names = set(HOLD_NAME.findall((layout / f"{stage}.v").read_text()))
        new = names - before
        gone = before - names
        for name in new:
            inserted[name] = stage
        print(f"  {stage}: log found {'+'.join(found) or '0'} endpoints, inserted {'+'.join(buffers) or '0'}; "
              f"netlist {len(names)} hold buffers, {len(new)} new, {len(gone)} gone")
        before = names
    kept = collections.Counter(inserted[name] for name in before)
    print("  final netlist by inserting stage: " + ", ".join(f"{stage} {kept[stage]}" for stage in STAGES))
    return inserted


def leaf_relation(row):
    if row["launch_leaf"] == "port":
        return "port"
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same_leaf"
    if row["launch_gate"] == row["capture_gate"]:
        return "same_gate"
    return "other_gate"


# TREE STAGE BEFORE REPAIR
def tree(tables, margin, uncertainty):
    print("\nTREE STAGE BEFORE HOLD REPAIR, FF, PLACEMENT ESTIMATE")
    leaves = table(tables / "tree.leaves.tsv")
    per_leaf = collections.Counter(row["leaf"] for row in leaves)
    gates = {row["gate"] for row in leaves}
    sizes = list(per_leaf.values())
    print(f"  flops {len(leaves)}, leaves {len(per_leaf)}, flops per leaf mean {statistics.mean(sizes):.1f} "
          f"median {statistics.median(sizes)} min {min(sizes)} max {max(sizes)}; "
          f"distinct gates above the flops {len(gates - {'root'})} plus the ungated root")
    ungated = sum(1 for row in leaves if row["gate"] == "root")
    print(f"  flops with no gate above them {ungated}")

    clocks = {row["clock_pin"]: row for row in table(tables / "tree.placement.clock.tsv")}
    paths = table(tables / "tree.placement.scan_paths.tsv")
    by_relation = collections.defaultdict(list)
    for row in paths:
        by_relation[leaf_relation(row)].append(row)
    steps = sum(1 for row in paths if row["launch_leaf"] != "port")
    changes = sum(1 for row in paths if row["launch_leaf"] not in ("port", row["capture_leaf"]))
    print(f"  chain steps flop to flop {steps}, of which change leaf {changes}")

    print("\n  scan input hold slack by leaf relation (ps)")
    for relation in ("same_leaf", "same_gate", "other_gate", "port"):
        rows = by_relation[relation]
        slacks = [float(row["slack_ps"]) for row in rows]
        below = sum(1 for value in slacks if value < 0)
        short = sum(1 for value in slacks if value < margin)
        print(f"  {relation}: {len(rows)} paths, {below} below 0, {short} below {margin}; {spread(slacks)}")

    print("\n  decomposition, mean over each class (ps): slack = skew + clock_to_output + wire"
          f" - hold_time - {uncertainty} + common_credit")
    for relation in ("same_leaf", "same_gate", "other_gate"):
        rows = by_relation[relation]
        parts = collections.defaultdict(list)
        for row in rows:
            launch = float(row["launch_clock_ps"])
            capture = float(row["capture_clock_ps"])
            output = float(row["clock_to_output_ps"])
            wire = float(row["data_arrival_ps"]) - launch - output
            parts["skew"].append(launch - capture)
            parts["clock_to_output"].append(output)
            parts["wire"].append(wire)
            parts["hold_time"].append(float(row["hold_time_ps"]))
            parts["common_credit"].append(float(row["common_credit_ps"]))
            rebuilt = launch - capture + output + wire - float(row["hold_time_ps"]) - uncertainty \
                + float(row["common_credit_ps"])
            parts["residual"].append(float(row["slack_ps"]) - rebuilt)
            launch_pin = row["startpoint"].rsplit("/", 1)[0] + "/CLK"
            capture_pin = row["endpoint"].rsplit("/", 1)[0] + "/CLK"
            nominal = [(float(clocks[pin]["early_ps"]) + float(clocks[pin]["late_ps"])) / 2 for pin in (launch_pin, capture_pin)]
            parts["nominal_skew"].append(nominal[0] - nominal[1])
            parts["derate_loss"].append(launch - capture - nominal[0] + nominal[1])
            parts["capture_latency"].append(nominal[1])
        print(f"  {relation}: " + ", ".join(
            f"{name} {statistics.mean(values):+.2f} (sd {statistics.pstdev(values):.2f})"
            for name, values in parts.items()))
        missed = [row for row in rows if float(row["slack_ps"]) < margin]
        if missed:
            skews = [float(row["launch_clock_ps"]) - float(row["capture_clock_ps"]) for row in missed]
            print(f"    of its {len(missed)} paths below {margin}: skew {spread(skews)}")

    columns = {name: [float(row["slack_ps"]) for row in by_relation[name]]
               for name in ("same_leaf", "same_gate", "other_gate")}
    columns["all_SI"] = [float(row["slack_ps"]) for row in paths]
    slack = table(tables / "tree.placement.slack.tsv")
    columns["non_SI"] = [float(row["slack_ps"]) for row in slack if row["kind"] != "SI"]
    low = min(min(values) for values in columns.values() if values)
    print("\n  histogram of hold slack, 2 ps bins")
    histogram(columns, int(math.floor(low)), 20, 2)
    kinds = collections.Counter(row["kind"] for row in slack if float(row["slack_ps"]) < margin)
    print(f"  endpoints below {margin} ps by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    return paths


# HOLD BUFFERS OF THE FINAL LAYOUT
def buffers(tables, paths, inserted):
    print("\nHOLD BUFFERS OF THE FINAL LAYOUT")
    rows = table(tables / "final.hold_buffers.tsv")
    classes = collections.Counter((row["load_class"], row["driver"]) for row in rows)
    for (load, driver), count in sorted(classes.items()):
        print(f"  loads {load}, driven by {driver}: {count}")
    loads = collections.Counter()
    for row in rows:
        if row["load_class"] in ("functional", "mixed"):
            for kind in ("D", "SE", "gate", "macro", "logic", "port"):
                if int(row[kind]):
                    loads[kind] += 1
    print("  functional and mixed buffers reaching each kind of load: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(loads.items())))
    by_stage = collections.Counter((inserted.get(row["buffer"], "unknown"), row["load_class"]) for row in rows)
    for stage in STAGES:
        counts = {load: by_stage[(stage, load)] for load in ("scan", "functional", "port", "mixed")}
        if sum(counts.values()):
            print(f"  inserted at {stage}: " + ", ".join(f"{load} {count}" for load, count in counts.items()))

    route = {row["endpoint"].replace("\\", ""): float(row["slack_ps"]) for row in table(tables / "route.spef.slack.tsv")}
    reached = set()
    for row in rows:
        if inserted.get(row["buffer"]) == "6_eco" and row["scan_loads"]:
            reached.update(name.replace("\\", "") for name in row["scan_loads"].split(","))
    slacks = [route[name] for name in reached if name in route]
    print(f"  scan inputs behind hold buffers of 6_eco: {len(reached)}, {sum(1 for value in slacks if value < 10)}"
          f" of them below 10 ps before that round (4_route with 5_final's extraction): {spread(slacks)}")
    tree_slack = {row["endpoint"].replace("\\", ""): float(row["slack_ps"]) for row in paths}
    for stage in ("3_cts", "4_route", "6_eco"):
        reached = set()
        for row in rows:
            if inserted.get(row["buffer"]) == stage and row["scan_loads"]:
                reached.update(name.replace("\\", "") for name in row["scan_loads"].split(","))
        slacks = [tree_slack[name] for name in reached if name in tree_slack]
        print(f"  scan inputs behind hold buffers of {stage}: {len(reached)}, {sum(1 for value in slacks if value >= 10)}"
              f" of them at 10 ps or more at the tree before repair: {spread(slacks)}")
    masters = collections.Counter(row["master"] for row in rows)
    print("  hold buffer cells: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))

    inputs = {row["scan_input"].replace("\\", ""): int(row["hold_buffers"])
              for row in table(tables / "final.scan_inputs.tsv")}
    print("\n  hold buffers in front of each scan input, by leaf relation at the tree")
    for relation in ("same_leaf", "same_gate", "other_gate", "port"):
        counts = [inputs.get(row["endpoint"].replace("\\", ""), 0) for row in paths if leaf_relation(row) == relation]
        if not counts:
            continue
        buffered = sum(1 for count in counts if count)
        print(f"  {relation}: {len(counts)} inputs, {buffered} with hold buffers, {sum(counts)} buffers, "
              f"most {max(counts)} in front of one input")


# ESTIMATE AGAINST EXTRACTION
def compare(tables, prefix, estimate, extracted, paths):
    print(f"\n{prefix.upper()}: {estimate} ESTIMATE MINUS {extracted}")
    first = {row["endpoint"]: row for row in table(tables / f"{prefix}.{estimate}.slack.tsv")}
    second = {row["endpoint"]: row for row in table(tables / f"{prefix}.{extracted}.slack.tsv")}
    kinds = sorted({row["kind"] for row in first.values()})
    for group in kinds:
        differences = []
        near = []
        for name, row in first.items():
            if name not in second or row["kind"] != group:
                continue
            difference = float(row["slack_ps"]) - float(second[name]["slack_ps"])
            differences.append(difference)
            if float(second[name]["slack_ps"]) < 30:
                near.append(difference)
        print(f"  hold slack {group}: {spread(differences)}")
        print(f"  hold slack {group}, extracted slack under 30 ps: {spread(near)}")
    first_clock = {row["clock_pin"]: row for row in table(tables / f"{prefix}.{estimate}.clock.tsv")}
    second_clock = {row["clock_pin"]: row for row in table(tables / f"{prefix}.{extracted}.clock.tsv")}
    late = [float(first_clock[pin]["late_ps"]) - float(second_clock[pin]["late_ps"])
            for pin in first_clock if pin in second_clock]
    print(f"  clock arrival at the registers, late: {spread(late)}")
    steps = []
    for row in paths:
        if row["launch_leaf"] == "port":
            continue
        launch = row["startpoint"].rsplit("/", 1)[0] + "/CLK"
        capture = row["endpoint"].rsplit("/", 1)[0] + "/CLK"
        if all(pin in first_clock and pin in second_clock for pin in (launch, capture)):
            estimated = float(first_clock[launch]["early_ps"]) - float(first_clock[capture]["late_ps"])
            measured = float(second_clock[launch]["early_ps"]) - float(second_clock[capture]["late_ps"])
            steps.append(estimated - measured)
    print(f"  launch early minus capture late over the chain steps: {spread(steps)}")


def without_derate(tables, margin):
    path = tables / "tree_no_derate.placement.scan_paths.tsv"
    if not path.exists():
        return
    print("\nTREE STAGE BEFORE HOLD REPAIR, FF, PLACEMENT ESTIMATE, NO DERATE FOR VARIATION")
    paths = table(path)
    for relation in ("same_leaf", "same_gate", "other_gate", "port"):
        slacks = [float(row["slack_ps"]) for row in paths if leaf_relation(row) == relation]
        print(f"  {relation}: {len(slacks)} paths, {sum(1 for value in slacks if value < 0)} below 0, "
              f"{sum(1 for value in slacks if value < margin)} below {margin}; {spread(slacks)}")
    credit = [float(row["common_credit_ps"]) for row in paths if leaf_relation(row) == "other_gate"]
    print(f"  common credit, other_gate: {spread(credit)}")
    slack = table(tables / "tree_no_derate.placement.slack.tsv")
    kinds = collections.Counter(row["kind"] for row in slack if float(row["slack_ps"]) < margin)
    print(f"  endpoints below {margin} ps by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


def clock_drift(tables, paths, estimate, extracted):
    print(f"\nCLOCK ARRIVALS: {estimate} MINUS {extracted}")
    first = {row["clock_pin"]: row for row in table(tables / f"{estimate}.clock.tsv")}
    second = {row["clock_pin"]: row for row in table(tables / f"{extracted}.clock.tsv")}
    late = [float(first[pin]["late_ps"]) - float(second[pin]["late_ps"]) for pin in first if pin in second]
    print(f"  late arrival at the registers: {spread(late)}")
    for relation in ("same_leaf", "same_gate", "other_gate"):
        steps = []
        for row in paths:
            if leaf_relation(row) != relation:
                continue
            launch = row["startpoint"].rsplit("/", 1)[0] + "/CLK"
            capture = row["endpoint"].rsplit("/", 1)[0] + "/CLK"
            if all(pin in first and pin in second for pin in (launch, capture)):
                steps.append(float(first[launch]["early_ps"]) - float(first[capture]["late_ps"])
                             - float(second[launch]["early_ps"]) + float(second[capture]["late_ps"]))
        print(f"  launch early minus capture late, {relation}: {spread(steps)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path)
    parser.add_argument("tables", type=Path)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--uncertainty", type=float, default=8.0)
    arguments = parser.parse_args()
    inserted = stages(arguments.layout)
    paths = tree(arguments.tables, arguments.margin, arguments.uncertainty)
    without_derate(arguments.tables, arguments.margin)
    buffers(arguments.tables, paths, inserted)
    compare(arguments.tables, "final", "placement", "spef", paths)
    compare(arguments.tables, "route", "placement", "spef", paths)
    compare(arguments.tables, "route", "global_routing", "spef", paths)
    clock_drift(arguments.tables, paths, "tree.placement", "final.spef")


if __name__ == "__main__":
    main()
