#!/usr/bin/env python3
"""Clock tree of the final layout by level: cells, fanout, wire, load against slew, and arrivals.

    scripts/clock_levels.py DEF SS_LEVELS [TT_LEVELS FF_LEVELS] --lib SS_LIB [--lib SS_LIB ...]

The levels files are those of scripts/clock_levels.tcl, one corner each.
"""
import argparse
import collections
import gzip
import re
import statistics
import sys

SLEW_LIMIT_PS = 60.0
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0


def read_levels(path):
    cells = {}
    sinks = {}
    corner = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            corner = fields[2]
        elif fields[0] == "cell" and len(fields) == 11:
            name, master, level, parent, net = fields[1:6]
            numbers = [None if value == "-" else float(value) for value in fields[6:10]]
            cells[name] = dict(master=master.split("_ASAP7")[0], vt=master.rsplit("_", 1)[1], library=master,
                               level=int(level), parent=parent, net=net, in_arrival=numbers[0], in_slew=numbers[1],
                               out_arrival=numbers[2], out_slew=numbers[3], fanout=int(fields[10]))
        elif fields[0] == "sink" and len(fields) == 8:
            name, master, level, parent, pin = fields[1:6]
            arrival, slew = (None if value == "-" else float(value) for value in fields[6:8])
            sinks[f"{name}/{pin}"] = dict(master=master, level=int(level), parent=parent, arrival=arrival, slew=slew)
        else:
            sys.exit(f"clock_levels: unreadable line in {path}: {line.strip()}")
    if not cells or not sinks:
        sys.exit(f"clock_levels: {path} holds no tree")
    return corner, cells, sinks


def read_spef_caps(path, wanted):
    """Total parasitic capacitance (fF) of the wanted nets."""
    names = {}
    caps = {}
    scale = 1.0
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[unit.upper()]
        elif line.startswith("*D_NET"):
            _, key, cap = line.split()[:3]
            name = names.get(key, key).replace("\\", "")
            if name in wanted:
                caps[name] = float(cap) * scale
        elif line.startswith("*") and not caps and len(line.split()) == 2 and line[1:2].isdigit():
            key, name = line.split()
            names[key] = name
    return caps


def read_pin_caps(paths, wanted):
    """Input pin capacitance (fF) of the wanted (cell, pin) pairs."""
    caps = {}
    cells = {cell for cell, _ in wanted}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                if (cell, pin) in wanted and (cell, pin) not in caps:
                    found = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body[pin_match.end():pin_match.end() + 3000])
                    if found:
                        caps[(cell, pin)] = float(found.group(1))
    missing = wanted - set(caps)
    if missing:
        sys.exit(f"clock_levels: no pin capacitance for {sorted(missing)[:5]}")
    return caps


def read_def_wires(path, wanted=None):
    """Routed length per layer (um) of every net with USE CLOCK, or of the wanted nets."""
    wires = {}
    units = 1000.0
    net = None
    in_nets = False
    layer_length = None
    text = open(path)
    statement = []
    for line in text:
        if not in_nets:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        body = "".join(statement)
        statement = []
        head = body.split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        name = head[1].replace("\\", "")
        if (wanted is None and "USE CLOCK" not in body) or (wanted is not None and name not in wanted):
            continue
        layer_length = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
            x = y = None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    layer_length[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
        wires[name] = layer_length
    return wires


def read_transition_tables(paths, wanted):
    """Output transition tables (input slew x load) of the wanted cells' first timing arc."""
    tables = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            if cell not in wanted or cell in tables:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            arcs = {}
            for kind in ("rise_transition", "fall_transition"):
                found = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);",
                                  body, re.S)
                if not found:
                    break
                slews = [float(value) for value in found.group(1).split(",")]
                loads = [float(value) for value in found.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(3))]
                arcs[kind] = (slews, loads, rows)
            if len(arcs) == 2:
                tables[cell] = arcs
    missing = wanted - set(tables)
    if missing:
        sys.exit(f"clock_levels: no transition table for {sorted(missing)}")
    return tables


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def transition(table, slew, load):
    slews, loads, rows = table
    i, s = interpolate(slews, slew)
    j, t = interpolate(loads, load)
    low = rows[i][j] + t * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + t * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + s * (high - low)


def load_for_slew(arcs, slew, limit):
    """Largest load whose worse output transition stays within the limit, at the given input slew."""
    low, high = 0.0, 2000.0
    for _ in range(60):
        middle = 0.5 * (low + high)
        worst = max(transition(arcs[kind], slew, middle) for kind in arcs)
        low, high = (middle, high) if worst <= limit else (low, middle)
    return low


def span(values):
    values = [value for value in values if value is not None]
    return (min(values), max(values)) if values else (float("nan"), float("nan"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spef", required=True, help="SS parasitics")
    parser.add_argument("--cells", help="file for every tree cell's load against its slew limit")
    args = parser.parse_args()

    corners = {}
    for path in args.levels:
        corner, cells, sinks = read_levels(path)
        corners[corner] = (cells, sinks)
    if "SS" not in corners:
        sys.exit("clock_levels: the SS levels file is needed")
    cells, sinks = corners["SS"]
    wires = read_def_wires(args.def_file)
    missing = [cell["net"] for cell in cells.values() if cell["net"] not in wires]
    if missing:
        sys.exit(f"clock_levels: {len(missing)} clock nets have no route in the DEF, such as {missing[0]}")

    # LOADS
    # A driven net's load is its parasitic capacitance and the input pins on it.
    wire_caps = read_spef_caps(args.spef, {cell["net"] for cell in cells.values()})
    inputs = collections.defaultdict(list)
    for name, cell in cells.items():
        inputs[cell["parent"]].append((cell["library"], "CLK" if cell["master"].startswith("ICG") else "A"))
    for pin, sink in sinks.items():
        inputs[sink["parent"]].append((sink["master"], pin.rsplit("/", 1)[1]))
    pin_caps = read_pin_caps(args.lib, {pair for pairs in inputs.values() for pair in pairs})
    for name, cell in cells.items():
        if cell["net"] not in wire_caps:
            sys.exit(f"clock_levels: {cell['net']} has no parasitics in {args.spef}")
        cell["wire"] = wire_caps[cell["net"]]
        cell["load"] = cell["wire"] + sum(pin_caps[pair] for pair in inputs[name])

    # Nets that feed SRAM clock pins alone, through buffers
    sram_only = {}

    def feeds_sram_only(name):
        if name in sram_only:
            return sram_only[name]
        below = [sink for sink in sinks.values() if sink["parent"] == name]
        children = [child for child, cell in cells.items() if cell["parent"] == name]
        sram_only[name] = bool(below or children) and all(sink["master"].startswith("fakeram") for sink in below) \
            and all(feeds_sram_only(child) for child in children)
        return sram_only[name]

    for name in cells:
        feeds_sram_only(name)

    # CELLS BY SIZE AND VT
    print("TREE CELLS BY SIZE AND VT (SS levels file)")
    by_master = collections.Counter((cell["master"], cell["vt"]) for cell in cells.values())
    levels = sorted({cell["level"] for cell in cells.values()})
    print(f"{'cell':<10}{'vt':>5}{'count':>7}  by level " + " ".join(f"{level:>4}" for level in levels))
    for (master, vt), count in sorted(by_master.items()):
        row = collections.Counter(cell["level"] for cell in cells.values() if (cell["master"], cell["vt"]) == (master, vt))
        print(f"{master:<10}{vt:>5}{count:>7}            " + " ".join(f"{row[level]:>4}" for level in levels))

    # LEVELS
    print("\nLEVELS (SS): depth from the root, input arrival and output slew at SS, fanout, load and wire of the driven nets")
    print(f"{'level':>5}{'cells':>6}{'gates':>6}{'arrival ps':>16}{'out slew max':>13}{'fanout mean':>12}{'max':>5}"
          f"{'load fF mean':>13}{'max':>8}{'wire um':>10}{'wire fF':>9}{'load/limit mean':>16}{'max':>6}")
    layers = sorted({layer for length in wires.values() for layer in length}, key=lambda name: int(name[1:]))
    tables = read_transition_tables(args.lib, {cell["master"] + "_ASAP7_75t_" + cell["vt"] for cell in cells.values()})
    ratios = {}
    for name, cell in cells.items():
        arcs = tables[cell["master"] + "_ASAP7_75t_" + cell["vt"]]
        cell["limit"] = load_for_slew(arcs, cell["in_slew"] or 0.0, SLEW_LIMIT_PS)
        ratios[name] = cell["load"] / cell["limit"]
    wire_by_level = collections.defaultdict(collections.Counter)
    for level in levels:
        members = [name for name, cell in cells.items() if cell["level"] == level]
        group = [cells[name] for name in members]
        low, high = span(cell["in_arrival"] for cell in group)
        length = collections.Counter()
        for cell in group:
            length.update(wires[cell["net"]])
        wire_by_level[level] = length
        print(f"{level:>5}{len(group):>6}{sum(cell['master'].startswith('ICG') for cell in group):>6}"
              f"{low:>8.1f} - {high:>5.1f}{max(cell['out_slew'] for cell in group):>13.1f}"
              f"{statistics.mean(cell['fanout'] for cell in group):>12.1f}{max(cell['fanout'] for cell in group):>5}"
              f"{statistics.mean(cell['load'] for cell in group):>13.1f}{max(cell['load'] for cell in group):>8.1f}"
              f"{sum(length.values()):>10.0f}{sum(cell['wire'] or 0 for cell in group):>9.1f}"
              f"{statistics.mean(ratios[name] for name in members):>16.2f}{max(ratios[name] for name in members):>6.2f}")
    wire_total = sum(cell["wire"] for cell in cells.values())
    load_total = sum(cell["load"] for cell in cells.values())
    print(f"all levels: load {load_total / 1e3:.2f} pF, of which wire {wire_total / 1e3:.2f} pF and input pins "
          f"{(load_total - wire_total) / 1e3:.2f} pF")
    sink_levels = collections.Counter(sink["level"] for sink in sinks.values())
    print("sinks by level: " + ", ".join(f"{level}: {count}" for level, count in sorted(sink_levels.items())))

    # LOAD AGAINST SLEW
    print(f"\nLOAD AGAINST THE LARGEST LOAD WITHIN {SLEW_LIMIT_PS:.0f} PS AT SS, at each cell's own input slew")
    print(f"{'cell':<10}{'vt':>5}{'count':>7}{'limit fF mean':>14}{'load fF mean':>13}{'ratio mean':>11}{'min':>6}{'max':>6}{'under 0.5':>10}")
    for (master, vt), count in sorted(by_master.items()):
        group = [name for name, cell in cells.items() if (cell["master"], cell["vt"]) == (master, vt)]
        values = [ratios[name] for name in group]
        print(f"{master:<10}{vt:>5}{count:>7}{statistics.mean(cells[name]['limit'] for name in group):>14.1f}"
              f"{statistics.mean(cells[name]['load'] for name in group):>13.1f}{statistics.mean(values):>11.2f}"
              f"{min(values):>6.2f}{max(values):>6.2f}{sum(value < 0.5 for value in values):>10}")
    if args.cells:
        with open(args.cells, "w") as out:
            for name in sorted(cells, key=lambda key: (cells[key]["level"], key)):
                cell = cells[name]
                out.write(f"{name} {cell['master']}_{cell['vt']} {cell['level']} {cell['load']:.2f} {cell['limit']:.2f} "
                          f"{ratios[name]:.3f}\n")
    print("highest: " + ", ".join(f"{name} {cells[name]['master']} {cells[name]['load']:.1f}/{cells[name]['limit']:.1f} fF"
                                  for name in sorted(ratios, key=ratios.get, reverse=True)[:5]))

    # WIRE BY LAYER
    print("\nCLOCK WIRE BY LAYER (um, routed clock nets of the DEF)")
    total = collections.Counter()
    for length in wires.values():
        total.update(length)
    print(f"{'level':>5}" + "".join(f"{layer:>9}" for layer in layers) + f"{'total':>10}")
    for level in levels:
        print(f"{level:>5}" + "".join(f"{wire_by_level[level][layer]:>9.0f}" for layer in layers)
              + f"{sum(wire_by_level[level].values()):>10.0f}")
    root = wires.get("core_clk", collections.Counter())
    print(f"{'port':>5}" + "".join(f"{root[layer]:>9.0f}" for layer in layers) + f"{sum(root.values()):>10.0f}")
    print(f"{'all':>5}" + "".join(f"{total[layer]:>9.0f}" for layer in layers) + f"{sum(total.values()):>10.0f}"
          f"  in {len(wires)} nets")
    sram_cells = [name for name, only in sram_only.items() if only]
    print(f"SRAM clock cells: {len(sram_cells)} ({', '.join(sorted(sram_cells))}), "
          f"wire {sum(sum(wires[cells[name]['net']].values()) for name in sram_cells):.0f} um")

    # ARRIVALS BY CORNER
    print("\nARRIVALS AT THE CLOCK PINS (ps from the core_clk port, no derates)")
    for corner in ("SS", "TT", "FF"):
        if corner not in corners:
            print(f"{corner}: not run")
            continue
        corner_cells, corner_sinks = corners[corner]
        timed = {pin: sink for pin, sink in corner_sinks.items() if sink["arrival"] is not None}
        if len(timed) != len(corner_sinks):
            sys.exit(f"clock_levels: {len(corner_sinks) - len(timed)} clock pins have no arrival at {corner}")
        latest = max(timed, key=lambda pin: timed[pin]["arrival"])
        earliest = min(timed, key=lambda pin: timed[pin]["arrival"])
        slowest = max(timed, key=lambda pin: timed[pin]["slew"] or 0)
        srams = {pin: sink for pin, sink in timed.items() if sink["master"].startswith("fakeram")}
        sram_low, sram_high = span(sink["arrival"] for sink in srams.values())
        print(f"{corner}: {len(timed)} pins, insertion {timed[latest]['arrival']:.1f} ps at {latest} "
              f"(limit {INSERTION_LIMIT_PS:.0f}), earliest {timed[earliest]['arrival']:.1f} ps at {earliest}, "
              f"skew {timed[latest]['arrival'] - timed[earliest]['arrival']:.1f} ps (limit {SKEW_LIMIT_PS:.0f}); "
              f"worst clock-pin slew {timed[slowest]['slew']:.1f} ps at {slowest} (limit {SLEW_LIMIT_PS:.0f}); "
              f"SRAM clock pins {sram_low:.1f} to {sram_high:.1f} ps")
        print(f"{corner} by sink level: " + "; ".join(
            f"{level}: {count} pins {span(s['arrival'] for s in timed.values() if s['level'] == level)[0]:.1f}"
            f" to {span(s['arrival'] for s in timed.values() if s['level'] == level)[1]:.1f} ps,"
            f" slew max {max(s['slew'] for s in timed.values() if s['level'] == level):.1f}"
            for level, count in sorted(collections.Counter(s["level"] for s in timed.values()).items())))
        stage = collections.defaultdict(list)
        for cell in corner_cells.values():
            if cell["in_arrival"] is not None and cell["out_arrival"] is not None:
                stage[cell["level"]].append(cell["out_arrival"] - cell["in_arrival"])
        print(f"{corner} cell delay by level (mean ps): "
              + ", ".join(f"{level}: {statistics.mean(values):.1f}" for level, values in sorted(stage.items())))


if __name__ == "__main__":
    main()
