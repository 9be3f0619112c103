import csv
import math
import sys

NEAR_PS = 30.0
PERCENTILES = (50, 95, 99, 99.9)


def read_table(path):
    slacks = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            slacks[row["endpoint"]] = (row["kind"], float(row["slack_ps"]), "/" not in row["startpoint"])
    if not slacks:
        sys.exit(f"{path} holds no endpoint")
    return slacks


def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(differences):
    ordered = sorted(differences)
    count = len(ordered)
    mean = sum(ordered) / count
    spread = math.sqrt(sum((value - mean) ** 2 for value in ordered) / (count - 1)) if count > 1 else 0.0
    figures = [f"{count:6d}", f"{mean:+7.2f}", f"{spread:6.2f}"]
    figures += [f"{percentile(ordered, share):+7.2f}" for share in PERCENTILES]
    figures.append(f"{ordered[-1]:+7.2f}")
    return "  ".join(figures)


# TABLES
# Arguments are the reference table first, then one LABEL=PATH a source. Each difference is the
# source's slack minus the reference's, so a positive one is slack that sign-off does not see.
reference_path = sys.argv[1]
sources = [argument.split("=", 1) for argument in sys.argv[2:]]
reference = read_table(reference_path)
tables = {label: read_table(path) for label, path in sources}

# A repair session leaves scan_en free, so it also times the enable pins, which the reference holds
# constant. Only endpoints timed in both count, and the rest are listed by number.
for label, table in tables.items():
    extra = set(table) - set(reference)
    unmatched = set(reference) - set(table)
    if unmatched:
        sys.exit(f"{label} lacks {len(unmatched)} endpoints of the reference, such as {sorted(unmatched)[0]}")
    if extra:
        print(f"{label}: {len(extra)} endpoints not timed in the reference are left out")
        tables[label] = {name: table[name] for name in reference}

starts = {name: entry[2] for name, entry in reference.items()}
reference = {name: entry[:2] for name, entry in reference.items()}
tables = {label: {name: entry[:2] for name, entry in table.items()} for label, table in tables.items()}
worst_endpoint = min(reference, key=lambda name: reference[name][1])
print(f"reference worst {reference[worst_endpoint][1]:+.3f} ps at {worst_endpoint}")
for label, table in tables.items():
    worst = min(table, key=lambda name: table[name][1])
    print(f"{label} worst {table[worst][1]:+.3f} ps at {worst}")
print()

# DIFFERENCES
header = ["count", "mean", "SD"] + [f"P{share:g}" for share in PERCENTILES] + ["max"]
print(f"{'source, endpoints':44s}" + "  ".join(f"{word:>7s}" for word in header))
groups = {
    "under 30 ps": lambda name, kind, slack: slack < NEAR_PS,
    "SI under 30 ps": lambda name, kind, slack: slack < NEAR_PS and kind == "SI",
    "D under 30 ps": lambda name, kind, slack: slack < NEAR_PS and kind == "D",
    "other under 30 ps": lambda name, kind, slack: slack < NEAR_PS and kind not in ("SI", "D"),
    "from a port, under 30 ps": lambda name, kind, slack: slack < NEAR_PS and starts[name],
    "from a register, under 30 ps": lambda name, kind, slack: slack < NEAR_PS and not starts[name],
    "all": lambda name, kind, slack: True,
}
for label, table in tables.items():
    for group, keep in groups.items():
        differences = [table[name][1] - slack for name, (kind, slack) in reference.items() if keep(name, kind, slack)]
        if differences:
            print(f"{label + ', ' + group:44s}" + summary(differences))
print()

# NEAR THE MARGIN
# How many endpoints each source puts within 2 ps above a margin, and the largest error among them.
for label, table in tables.items():
    for margin in (0, 5, 10, 13, 15):
        near = [name for name, (kind, slack) in table.items() if margin <= slack < margin + 2]
        below = sum(1 for kind, slack in table.values() if slack < margin)
        if near:
            largest = max(table[name][1] - reference[name][1] for name in near)
            print(f"{label}: {below} endpoints under {margin} ps, {len(near)} within 2 ps above it, largest error there {largest:+.2f} ps")
        else:
            print(f"{label}: {below} endpoints under {margin} ps, none within 2 ps above it")
print()

# STAGE TO STAGE
# A stage's margin need only cover what the next repairing stage would see differently. Sources are
# given in flow order, so each pair is one stage against the next.
labels = list(tables)
near = [name for name, (kind, slack) in reference.items() if slack < NEAR_PS]
for earlier, later in zip(labels, labels[1:]):
    differences = [tables[earlier][name][1] - tables[later][name][1] for name in near]
    print(f"{earlier + ' - ' + later + ', under 30 ps':44s}" + summary(differences))
print()

# LAST MARGIN
# If the last stage lifts every endpoint under a margin to exactly that margin and the error of its
# parasitics stays as measured, the reference reads the least of lifted slack minus error.
last = tables[labels[-1]]
for margin in range(8, 19):
    lifted = 0
    worst = math.inf
    for name, (kind, slack) in reference.items():
        seen = last[name][1]
        if seen < margin:
            lifted += 1
        worst = min(worst, max(seen, margin) - (seen - slack))
    print(f"{labels[-1]} margin {margin:2d} ps: {lifted:5d} endpoints lifted, reference worst {worst:+.2f} ps")
