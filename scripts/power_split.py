#!/usr/bin/env python3
"""Standard-cell power by unit and by register group, from the instance power of scripts/power.tcl.

Flat synthesis keeps the names of registers and clock gates only. A gate or a repair buffer joins
the register group nearest downstream of it (the most common one where several are equally near).
Buffers of the clock tree, hold buffers that lead only to scan inputs, and port buffers are rows of
their own. A second table gives each load by part: the clock (tree buffers, clock gates and the
registers' clock pins), hold buffers, the other SLVT cells (fill, decap and tap cells left out), and
the rest.

    scripts/power_split.py NETLIST LOAD=INSTANCES [LOAD=INSTANCES ...] [--top N]
"""
import argparse
import collections
import re
import statistics
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL)")
CLOCK_BUFFERS = ("clkbuf", "clock_slew")
PARTS = ["clock", "hold buffers", "SLVT cells", "rest"]
UNITS = ["cmd", "weights", "isp_seq", "refs", "mip_bdry", "mip_mac", "mip_ups", "angular", "recon"]
ROWS = UNITS + ["clock network", "scan hold buffers", "scan path other", "port buffers", "other"]
COLUMNS = ["clock", "register", "logic int", "switching", "leakage", "total"]


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        cells[name.lstrip("\\")] = (kind.split("_ASAP7")[0], pins)
    if not cells:
        sys.exit(f"power_split: no cell instances in {path}")
    return cells


def connectivity(cells):
    """Drivers and loads of every net, as (cell, pin) pairs."""
    driver = {}
    loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    return driver, loads


def output_loads(cells, loads, name):
    """The (load, pin) pairs on the nets that an instance drives."""
    for pin, nets in cells[name][1].items():
        if pin in OUTPUT_PINS:
            for net in nets:
                yield from loads.get(net, [])


def is_sequential(kind):
    return bool(REGISTER.match(kind)) or kind.startswith(("ICG", "fakeram"))


def group_of(name):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", name))


def unit_of(name):
    match = re.match(r"u_(\w+?)\.", name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return None


def clock_tree_owner(cells, loads):
    """The unit whose registers and gates a clock buffer feeds, or the shared trunk."""
    owners = {}

    def visit(name):
        if name in owners:
            return owners[name]
        found = set()
        for load, _ in output_loads(cells, loads, name):
            if load.startswith(CLOCK_BUFFERS):
                found |= visit(load)
            else:
                found.add(unit_of(load) or "top")
        owners[name] = found
        return found

    for name in cells:
        if name.startswith(CLOCK_BUFFERS):
            visit(name)
    return {name: (next(iter(units)) if len(units) == 1 else "shared trunk") for name, units in owners.items()}


def clock_tree_gate(cells, driver):
    """The clock gate nearest above each clock buffer, or the root."""
    gates = {}
    for name in cells:
        if not name.startswith(CLOCK_BUFFERS):
            continue
        source = name
        while True:
            inputs = [net for pin, nets in cells[source][1].items() if pin not in OUTPUT_PINS for net in nets]
            source = driver.get(inputs[0]) if inputs else None
            if source is None or cells[source][0].startswith("ICG"):
                break
        gates[name] = group_of(source) if source else "root"
    return gates


def scan_path_buffers(cells, loads):
    """Buffers and inverters whose loads, through further ones, are scan inputs or ports only."""
    verdict = {}

    def visit(name):
        if name in verdict:
            return verdict[name]
        verdict[name] = False
        only_scan = True
        reached = any(net.startswith("scan_out") for pin, nets in cells[name][1].items() if pin in OUTPUT_PINS for net in nets)
        for load, load_pin in output_loads(cells, loads, name):
            reached = True
            if load_pin in SCAN_PINS or (cells[load][0].startswith(("BUF", "INV")) and visit(load)):
                continue
            only_scan = False
        verdict[name] = only_scan and reached
        return verdict[name]

    sys.setrecursionlimit(100000)
    return {name for name, (kind, _) in cells.items()
            if kind.startswith(("BUF", "INV")) and not name.startswith(CLOCK_BUFFERS + ("scan_en",)) and visit(name)}


def logic_owners(cells, driver):
    """Register group of every gate, by a level-by-level walk upstream from the registers."""
    owners = {}
    frontier = {}
    for name, (kind, pins) in cells.items():
        if is_sequential(kind):
            owners[name] = group_of(name)
            frontier[name] = owners[name]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name, label in frontier.items():
            for pin, nets in cells[name][1].items():
                if pin in OUTPUT_PINS or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source is not None and source not in owners:
                        votes[source][label] += 1
        frontier = {}
        for name, counter in votes.items():
            owners[name] = counter.most_common(1)[0][0]
            frontier[name] = owners[name]
    return owners


def read_instances(path, cells):
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) not in (5, 7):
            sys.exit(f"power_split: unreadable line in {path}: {line.strip()}")
        name = fields[0].replace("\\", "")
        if name not in cells:
            sys.exit(f"power_split: {name} of {path} is not in the netlist")
        internal, switching, leakage = (float(value) for value in fields[2:5])
        clock_internal = clock_density = None
        if len(fields) == 7:
            clock_internal = None if fields[5] == "-" else float(fields[5])
            clock_density = float(fields[6])
        rows[name] = (fields[1], internal, switching, leakage, clock_internal, clock_density)
    return rows


def clock_pin_energy(loads):
    """Median energy per clock pin transition of each register cell, over all loads."""
    energy = collections.defaultdict(list)
    for rows in loads:
        for master, internal, _, _, clock_internal, density in rows.values():
            if clock_internal is not None and density > 0 and REGISTER.match(master):
                energy[master].append(clock_internal / density)
    return {master: statistics.median(values) for master, values in energy.items()}


def split(cells, rows, owners, tree_owner, tree_gate, scan_buffers, energy):
    """Power by row and column, by register group, and the clock tree by the unit it feeds."""
    table = collections.defaultdict(collections.Counter)
    groups = collections.Counter()
    tree = collections.Counter()
    below = collections.Counter()
    other = collections.Counter()
    macros = collections.Counter()

    estimated = [0, 0.0]
    parts = collections.defaultdict(collections.Counter)

    for name, (master, internal, switching, leakage, clock_internal, density) in rows.items():
        kind = cells[name][0]
        if kind.startswith("fakeram"):
            macros[name] += internal + switching + leakage
            continue
        if density is not None and clock_internal is None and not kind.startswith("ICG"):
            if master not in energy:
                sys.exit(f"power_split: no register of cell {master} gives a clock pin figure")
            clock_internal = min(internal, energy[master] * density)
            estimated[0] += 1
            estimated[1] += clock_internal
        figures = collections.Counter()
        figures["leakage"] = leakage
        if name.startswith(CLOCK_BUFFERS):
            row = "clock network"
            figures["clock"] = internal + switching
            tree[tree_owner.get(name, "shared trunk")] += internal + switching + leakage
            below[tree_gate[name]] += internal + switching + leakage
        elif kind.startswith("ICG"):
            row = unit_of(name) or "clock network"
            figures["clock"] = internal + switching
        elif density is not None:
            row = unit_of(name) or "other"
            figures["clock"] = clock_internal
            figures["register"] = internal - clock_internal
            figures["switching"] = switching
        else:
            if name in scan_buffers:
                row = "scan hold buffers" if name.startswith("hold") else "scan path other"
            elif name.startswith(("input", "output", "scan_out_buffer")):
                row = "port buffers"
            elif name.startswith("scan_en_buffer"):
                row = "other"
                other["scan enable tree"] += internal + switching + leakage
            else:
                owner = owners.get(name)
                row = unit_of(owner) if owner else None
                if row is None:
                    row = "other"
                    other[other_kind(name, kind)] += internal + switching + leakage
            figures["logic int"] = internal
            figures["switching"] = switching
        if row == "other" and (density is not None or kind.startswith("ICG")):
            other["top-level registers"] += internal + switching + leakage
        figures["total"] = internal + switching + leakage
        table[row].update(figures)
        if row == "clock network" or kind.startswith("ICG"):
            part = {"clock": internal + switching + leakage}
        elif density is not None:
            part = {"clock": clock_internal, "SLVT cells" if master.endswith("_SL") else "rest":
                    internal - clock_internal + switching + leakage}
        elif re.match(r"hold\d+$", name):
            part = {"hold buffers": internal + switching + leakage}
        elif master.endswith("_SL") and not kind.startswith(("FILLER", "DECAP", "TAPCELL")):
            part = {"SLVT cells": internal + switching + leakage}
        else:
            part = {"rest": internal + switching + leakage}
        for key, value in part.items():
            parts[key]["power"] += value
            register_pin = key == "clock" and density is not None and not kind.startswith("ICG")
            parts[key]["cells"] += 0 if register_pin else 1
        if master.endswith("_SL") and (row == "clock network" or kind.startswith("ICG")):
            parts["clock"]["SLVT power"] += internal + switching + leakage
            parts["clock"]["SLVT cells"] += 1
        groups[owners.get(name) or row] += internal + switching + leakage
    return table, groups, (tree, below), other, macros, estimated, parts


def other_kind(name, kind):
    if kind.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap and tap cells"
    if name.startswith("scan_en_buffer"):
        return "scan enable tree"
    if name.startswith("hold"):
        return "hold buffers of no unit"
    if kind.startswith("TIE"):
        return "tie cells"
    return "gates of no unit"


def milliwatts(value):
    return f"{1e3 * value:9.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("loads", nargs="+", help="LOAD=FILE")
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    driver, loads = connectivity(cells)
    owners = logic_owners(cells, driver)
    tree_owner = clock_tree_owner(cells, loads)
    tree_gate = clock_tree_gate(cells, driver)
    scan_buffers = scan_path_buffers(cells, loads)
    holds = [name for name, (kind, _) in cells.items() if name.startswith("hold")]
    print(f"netlist: {len(cells)} instances, {len(holds)} hold buffers of which "
          f"{sum(name in scan_buffers for name in holds)} lead only to scan inputs, "
          f"{sum(name not in owners for name, (kind, _) in cells.items() if not kind.startswith(('FILLER', 'DECAP', 'TAPCELL')))} "
          f"cells reach no register data input")

    # Registers whose clock pin kept the clock's activity get the energy per transition of
    # registers of the same cell whose pin could be set still, in any load.
    figures = {}
    for entry in args.loads:
        load, _, path = entry.partition("=")
        figures[load] = read_instances(path, cells)
    energy = clock_pin_energy(figures.values())

    group_tables = {}
    for load, rows in figures.items():
        table, groups, tree, other, macros, estimated, parts = split(cells, rows, owners, tree_owner, tree_gate, scan_buffers, energy)
        group_tables[load] = groups
        total = sum(table[row]["total"] for row in table)
        print(f"\nPOWER BY UNIT {load} (mW)")
        print(f"{'row':<18}" + "".join(f"{column:>10}" for column in COLUMNS))
        for row in ROWS + sorted(set(table) - set(ROWS)):
            print(f"{row:<18}" + "".join(" " + milliwatts(table[row][column]) for column in COLUMNS))
        sums = collections.Counter()
        for row in table.values():
            sums.update(row)
        print(f"{'total':<18}" + "".join(" " + milliwatts(sums[column]) for column in COLUMNS))
        print(f"{load}: cells {1e3 * total:.4f} mW, macros {1e3 * sum(macros.values()):.4f} mW left out; "
              f"clock pins of the {estimated[0]} registers on the ungated clock estimated at {1e3 * estimated[1]:.4f} mW")
        print(f"{load} clock network by the unit it feeds (mW): "
              + ", ".join(f"{key} {1e3 * value:.3f}" for key, value in tree[0].most_common()))
        print(f"{load} clock network by the gate above it (mW): "
              + ", ".join(f"{key} {1e3 * value:.3f}" for key, value in tree[1].most_common(12)))
        print(f"{load} other (mW): " + ", ".join(f"{key} {1e3 * value:.3f}" for key, value in other.most_common()))
        print(f"\nPOWER BY PART {load} (mW; the clock counts tree buffers and clock gates whole and each"
              " register's clock pin, a register's other power goes to SLVT cells or the rest by its cell)")
        for key in PARTS:
            extra = ""
            if key == "clock":
                extra = (f", of which {parts[key]['SLVT cells']} SLVT tree cells and gates"
                         f" {1e3 * parts[key]['SLVT power']:.3f} mW")
            print(f"part {load} {key:<13} {1e3 * parts[key]['power']:9.3f} mW, "
                  f"{parts[key]['cells']} cells{extra}")
        print(f"part {load} total         {1e3 * sum(parts[key]['power'] for key in PARTS):9.3f} mW")

    names = list(group_tables)
    print("\nPOWER BY REGISTER GROUP (mW, registers with the gates nearest upstream of them)")
    print("".join(f"{name:>10}" for name in names) + "  group")
    first = group_tables[names[0]]
    for key, _ in first.most_common(args.top):
        print("".join(" " + milliwatts(group_tables[name][key]) for name in names) + f"  {key}")


if __name__ == "__main__":
    main()
