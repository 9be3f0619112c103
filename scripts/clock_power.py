#!/usr/bin/env python3
"""Clock power by part of the tree, edges delivered for nothing, leakage by Vt and the scan wire.

    scripts/clock_power.py NETLIST DEF LOAD=INSTANCES[,WINDOW_VCD[,TOTAL_MW]] [...] [--scope power_dump.bench.dut]

INSTANCES is the file of scripts/power.tcl with POWER_INSTANCES, WINDOW_VCD the load's measured
window and TOTAL_MW the load's figure from the power check, which the rows must add up to.
"""
import argparse
import collections
import re
import sys

from power_split import REGISTER, clock_pin_energy, connectivity, group_of, output_loads, read_instances, \
    read_netlist, scan_path_buffers, unit_of

TOLERANCE_MW = 0.001
SUPPLY_V = 0.7                # TT library voltage
WIRE_FF_PER_UM = 0.173        # signal wire, the platform's correlated RC
SCAN_INPUT_FF = 0.611         # SDFHx1 SI at TT
PARTS = ["tree above every gate", "unit trees", "trees below fine gates", "SRAM clock buffers",
         "unit gates, every edge", "fine gates, every edge", "gates, open edges", "register clock pins",
         "clock cells' leakage"]
HEADINGS = ["above", "unit tree", "below fine", "SRAM", "unit ICG", "fine ICG", "ICG open", "reg pins", "leakage"]


def clock_tree(cells, loads):
    """Parent of every tree cell and clock sink, walking from core_clk through buffers and gates."""
    parent = {}
    todo = [(load, pin, None) for load, pin in loads["core_clk"]]
    while todo:
        name, pin, above = todo.pop()
        kind = cells[name][0]
        if name in parent:
            sys.exit(f"clock_power: {name} is reached twice")
        parent[name] = above
        if kind.startswith(("BUF", "INV", "ICG")) and pin in ("A", "CLK"):
            todo.extend((load, load_pin, name) for load, load_pin in output_loads(cells, loads, name))
        elif not (REGISTER.match(kind) or kind.startswith("fakeram")):
            sys.exit(f"clock_power: the clock reaches {name} ({kind}) at pin {pin}")
    return parent


class Tree:
    def __init__(self, cells, loads):
        self.cells = cells
        self.parent = clock_tree(cells, loads)
        self.kind = {name: cells[name][0] for name in self.parent}
        self.gates = [name for name in self.parent if self.kind[name].startswith("ICG")]
        self.registers = [name for name in self.parent if REGISTER.match(self.kind[name])]
        self.buffers = [name for name in self.parent if self.kind[name].startswith(("BUF", "INV"))]
        self.gate = {name: self.gate_above(name) for name in self.parent}
        self.children = collections.defaultdict(list)
        for name, above in self.parent.items():
            self.children[above].append(name)
        self.sram_only = {}
        for name in self.buffers:
            self.feeds_sram_only(name)

    def gate_above(self, name):
        above = self.parent[name]
        while above is not None and not self.kind[above].startswith("ICG"):
            above = self.parent[above]
        return above

    def is_unit_gate(self, name):
        return self.gate[name] is None

    def feeds_sram_only(self, name):
        if name not in self.sram_only:
            below = self.children[name]
            self.sram_only[name] = bool(below) and all(
                self.kind[child].startswith("fakeram") or (self.kind[child].startswith(("BUF", "INV")) and self.feeds_sram_only(child))
                for child in below)
        return self.sram_only[name]

    def part_of_buffer(self, name):
        if self.sram_only[name]:
            return "SRAM clock buffers"
        gate = self.gate[name]
        if gate is None:
            return "tree above every gate"
        return "unit trees" if self.is_unit_gate(gate) else "trees below fine gates"

    def unit(self, name):
        """Unit of a tree cell: by name for gates and registers, by the gate above or the units fed for buffers."""
        if not self.kind[name].startswith(("BUF", "INV")):
            return unit_of(name) or "top"
        if self.gate[name] is not None:
            return unit_of(self.gate[name]) or "top"
        units = set()
        todo = [name]
        while todo:
            for child in self.children[todo.pop()]:
                if self.kind[child].startswith(("BUF", "INV")):
                    todo.append(child)
                else:
                    units.add(unit_of(child) or "top")
        return units.pop() if len(units) == 1 else "shared trunk"

    def registers_below(self, gate):
        found = []
        todo = [gate]
        while todo:
            for child in self.children[todo.pop()]:
                if REGISTER.match(self.kind[child]):
                    found.append(child)
                elif not self.kind[child].startswith("fakeram"):
                    todo.append(child)
        return found


def clock_figures(tree, rows, energy):
    """Each tree cell's and register clock pin's power by part (W), and the rest of the design."""
    parts = collections.defaultdict(collections.Counter)
    every_edge = {}
    open_edges = {}
    pin_power = {}
    rest = 0.0
    macros = 0.0
    estimated = 0
    for name, (master, internal, switching, leakage, pin_internal, density) in rows.items():
        kind = tree.cells[name][0]
        if kind.startswith("fakeram"):
            macros += internal + switching + leakage
            continue
        if name not in tree.parent:
            rest += internal + switching + leakage
            continue
        if kind.startswith(("BUF", "INV")):
            parts[name][tree.part_of_buffer(name)] += internal + switching
            parts[name]["clock cells' leakage"] += leakage
        elif kind.startswith("ICG"):
            if pin_internal is None:
                sys.exit(f"clock_power: {name} has no figure for its gated clock output")
            every_edge[name] = internal - pin_internal
            open_edges[name] = pin_internal + switching
            parts[name]["unit gates, every edge" if tree.is_unit_gate(name) else "fine gates, every edge"] += every_edge[name]
            parts[name]["gates, open edges"] += open_edges[name]
            parts[name]["clock cells' leakage"] += leakage
        else:
            if pin_internal is None:
                if master not in energy:
                    sys.exit(f"clock_power: no register of cell {master} gives a clock pin figure")
                pin_internal = min(internal, energy[master] * density)
                estimated += 1
            pin_power[name] = pin_internal
            parts[name]["register clock pins"] += pin_internal
            rest += internal - pin_internal + switching + leakage
    return parts, every_edge, open_edges, pin_power, rest, macros, estimated


def read_window(path, scope, wanted):
    """Cycle bit sets of the wanted nets' rising edges and of their changes, and the window's cycles."""
    codes = collections.defaultdict(list)
    stack = []
    source = open(path, errors="replace")
    start = None
    for line in source:
        if "$enddefinitions" in line:
            break
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var" and ".".join(stack) == scope:
            net = fields[4].lstrip("\\")
            if net in wanted:
                codes[fields[3]].append(net)
    missing = wanted - {net for names in codes.values() for net in names}
    if missing:
        sys.exit(f"clock_power: {path} holds no {sorted(missing)[:5]} ({len(missing)} nets) in {scope}")

    value = {}
    rises = collections.defaultdict(int)
    changes = collections.defaultdict(int)
    counts = collections.Counter()
    cycle = 0
    pending = []
    first = last = None

    def settle():
        nonlocal cycle
        for net, new in pending:
            if net == "core_clk" and new == "1" and value.get(net) == "0":
                cycle += 1
        for net, new in pending:
            old = value.get(net)
            if old in ("0", "1") and new != old and cycle > 0:
                changes[net] |= 1 << cycle
                counts[net] += 1
                if new == "1":
                    rises[net] |= 1 << cycle
            value[net] = new
        pending.clear()

    for line in source:
        head = line[:1]
        if head == "#":
            settle()
            time = int(line[1:])
            first = time if first is None else first
            last = time
        elif head in "01xzXZ":
            for net in codes.get(line[1:].strip(), ()):
                pending.append((net, head.lower()))
    settle()
    if cycle == 0:
        sys.exit(f"clock_power: {path} holds no clock edge")
    return cycle, rises, changes, counts, (last - first)


def popcount(bits):
    return bin(bits).count("1")


def component_positions(path, wanted):
    positions = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-":
                name = fields[1].replace("\\", "")
                if name in wanted:
                    match = re.search(r"PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)|FIXED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        x, y = (value for value in match.groups() if value is not None)
                        positions[name] = (int(x) / units, int(y) / units)
    return positions


def scan_links(cells, driver):
    """Pairs of chained registers, through the buffers on the scan path."""
    links = []
    for name, (kind, pins) in cells.items():
        if not REGISTER.match(kind) or "SI" not in pins:
            continue
        source = driver.get(pins["SI"][0])
        while source is not None and cells[source][0].startswith(("BUF", "INV")):
            inputs = cells[source][1].get("A", [])
            source = driver.get(inputs[0]) if inputs else None
        if source is not None and REGISTER.match(cells[source][0]):
            links.append((source, name))
    return links


def mw(value):
    return f"{1e3 * value:8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("loads", nargs="+", help="LOAD=INSTANCES[,WINDOW_VCD[,TOTAL_MW]]")
    parser.add_argument("--scope", default="power_dump.bench.dut")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    driver, loads = connectivity(cells)
    tree = Tree(cells, loads)
    unit_gates = [gate for gate in tree.gates if tree.is_unit_gate(gate)]
    print(f"tree: {len(tree.buffers)} buffers, {len(unit_gates)} unit gates, {len(tree.gates) - len(unit_gates)} fine gates, "
          f"{len(tree.registers)} registers, {sum(tree.kind[name].startswith('fakeram') for name in tree.parent)} SRAM clock pins, "
          f"{sum(tree.gate[name] is None for name in tree.registers)} registers on the ungated clock, "
          f"{sum(tree.sram_only.values())} SRAM clock buffers")

    entries = []
    for entry in args.loads:
        load, _, rest = entry.partition("=")
        paths = rest.split(",")
        entries.append((load, paths[0], paths[1] if len(paths) > 1 and paths[1] else None,
                        float(paths[2]) if len(paths) > 2 else None))
    figures = {load: read_instances(path, cells) for load, path, _, _ in entries}
    energy = clock_pin_energy(figures.values())

    failed = False
    results = {}
    for load, _, _, total_mw in entries:
        parts, every_edge, open_edges, pin_power, rest, macros, estimated = clock_figures(tree, figures[load], energy)
        results[load] = (parts, every_edge, open_edges, pin_power)
        sums = collections.Counter()
        for part in parts.values():
            sums.update(part)
        clock = sum(sums.values())
        print(f"\nCLOCK POWER {load} (mW)")
        for part in PARTS:
            print(f"  {part:<28}{mw(sums[part])}")
        print(f"  {'clock total':<28}{mw(clock)}")
        print(f"  {'rest of the design':<28}{mw(rest)}")
        print(f"  {'sum':<28}{mw(clock + rest)}   macros {1e3 * macros:.3f} mW left out, "
              f"{estimated} ungated register pins estimated")
        if total_mw is not None:
            difference = 1e3 * (clock + rest) - total_mw
            verdict = "within" if abs(difference) <= TOLERANCE_MW else "NOT within"
            failed |= abs(difference) > TOLERANCE_MW
            print(f"  check: {1e3 * (clock + rest):.4f} against {total_mw:.4f} mW, {difference:+.4f} mW, {verdict} {TOLERANCE_MW} mW")

        by_unit = collections.defaultdict(collections.Counter)
        for name, part in parts.items():
            by_unit[tree.unit(name)].update(part)
        print(f"\nCLOCK POWER BY UNIT {load} (mW)")
        print(f"{'unit':<14}" + "".join(f"{heading:>11}" for heading in HEADINGS) + f"{'total':>10}")
        for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
            print(f"{unit:<14}" + "".join(f"{1e3 * by_unit[unit][part]:11.3f}" for part in PARTS)
                  + f"{1e3 * sum(by_unit[unit].values()):10.3f}")

    # EDGES DELIVERED FOR NOTHING
    # A segment is a gate's open-edge power, the buffers whose nearest gate it is, the every-edge power
    # of the gates right below it and the clock pins of the registers right below it. The root's
    # segment is the tree above every gate.
    register_output = {}
    for name in tree.registers:
        pins = cells[name][1]
        net = (pins.get("QN") or pins.get("Q") or [None])[0]
        if net is None:
            sys.exit(f"clock_power: register {name} drives no net")
        register_output[name] = net
    gclk = {gate: cells[gate][1]["GCLK"][0] for gate in tree.gates}
    below = {gate: tree.registers_below(gate) for gate in tree.gates}
    below[None] = list(tree.registers)

    # SCAN CHAIN WIRE
    links = scan_links(cells, driver)
    positions = component_positions(args.def_file, {name for link in links for name in link})
    link_length = {}
    for source, target in links:
        if source in positions and target in positions:
            (x0, y0), (x1, y1) = positions[source], positions[target]
            link_length[(source, target)] = abs(x1 - x0) + abs(y1 - y0)
    print(f"\nSCAN CHAIN WIRE: {len(links)} flop-to-flop links, {sum(link_length.values()) / 1e3:.1f} mm between "
          f"placement origins, {len(links) - len(link_length)} links without positions")

    for load, _, window, _ in entries:
        if window is None:
            continue
        parts, every_edge, open_edges, pin_power = results[load]
        wanted = set(register_output.values()) | set(gclk.values()) | {"core_clk"}
        cycles, rises, changes, counts, span_ps = read_window(window, args.scope, wanted)
        register_bits = {name: changes[register_output[name]] for name in tree.registers}

        def loaded(registers):
            bits = 0
            for name in registers:
                bits |= register_bits[name]
            return bits

        all_cycles = ((1 << (cycles + 1)) - 1) & ~1
        segment = collections.Counter()
        for name, part in parts.items():
            kind = tree.kind[name]
            if kind.startswith(("BUF", "INV")) and not tree.sram_only[name]:
                segment[tree.gate[name]] += sum(value for key, value in part.items() if key != "clock cells' leakage")
            elif kind.startswith("ICG"):
                segment[name] += open_edges[name]
                segment[tree.gate[name]] += every_edge[name]
        for name, power in pin_power.items():
            segment[tree.gate[name]] += power

        rows = []
        used_cycles = {}
        for gate in [None] + tree.gates:
            opened = all_cycles if gate is None else rises[gclk[gate]]
            used = loaded(below[gate])
            used_cycles[gate] = opened & used
            wasted = opened & ~used
            open_count = popcount(opened)
            wasted_power = segment[gate] * popcount(wasted) / open_count if open_count else 0.0
            rows.append((wasted_power, gate, open_count, popcount(used), popcount(wasted)))
        rows.sort(key=lambda row: row[0], reverse=True)
        gate_wasted = sum(row[0] for row in rows)
        clock_total = sum(sum(part.values()) for part in parts.values())

        def label(gate):
            return "root (tree above every gate)" if gate is None else gate.replace(".u_icg", "")

        print(f"\nEDGES DELIVERED FOR NOTHING {load}: {cycles} cycles, {span_ps / 1e3:.0f} ns window")
        print("shares of cycles: open, some register below takes a new value, open with none (wasted)")
        print(f"{'open':>7}{'loads':>7}{'wasted':>8}{'segment mW':>11}{'wasted mW':>10}{'regs':>7}  gate")
        for wasted_power, gate, open_count, used_count, wasted_count in rows[:args.top]:
            print(f"{100 * open_count / cycles:6.1f}%{100 * used_count / cycles:6.1f}%{100 * wasted_count / cycles:7.1f}%"
                  f"{1e3 * segment[gate]:11.3f}{1e3 * wasted_power:10.3f}{len(below[gate]):7}  {label(gate)}")

        groups = collections.defaultdict(list)
        for row in rows:
            groups[label(row[1]) if row[1] is None else group_of(row[1]).replace(".u_icg", "")].append(row)
        print(f"\nby gate group {load}: gates, mean open, mean loads, mean wasted, segment mW, wasted mW, registers")
        for name, members in sorted(groups.items(), key=lambda item: -sum(row[0] for row in item[1]))[:args.top]:
            count = len(members)
            print(f"{count:5}{100 * sum(row[2] for row in members) / count / cycles:7.1f}%"
                  f"{100 * sum(row[3] for row in members) / count / cycles:6.1f}%"
                  f"{100 * sum(row[4] for row in members) / count / cycles:6.1f}%"
                  f"{1e3 * sum(segment[row[1]] for row in members):9.3f}{1e3 * sum(row[0] for row in members):9.3f}"
                  f"{sum(len(below[row[1]]) for row in members):7}  {name}")
        print("unit gates: " + "; ".join(
            f"{label(row[1])} open {100 * row[2] / cycles:.1f}%, loads {100 * row[3] / cycles:.1f}%, "
            f"wasted {1e3 * row[0]:.3f} of {1e3 * segment[row[1]]:.3f} mW" for row in rows if row[1] in unit_gates))
        unit_total = sum(row[0] for row in rows if row[1] in unit_gates)
        fine_total = sum(row[0] for row in rows if row[1] is not None and row[1] not in unit_gates)
        root_total = sum(row[0] for row in rows if row[1] is None)

        # Register clock pins clocked while their own value stays. Cycles in which nothing below
        # the gate loads are counted above already, so only the others are added.
        pin_wasted = collections.Counter()
        pin_extra = collections.Counter()
        pin_total = collections.Counter()
        for name in tree.registers:
            gate = tree.gate[name]
            opened = all_cycles if gate is None else rises[gclk[gate]]
            open_count = popcount(opened)
            if not open_count:
                continue
            unit = unit_of(name) or "top"
            pin_total[unit] += pin_power[name]
            pin_wasted[unit] += pin_power[name] * popcount(opened & ~register_bits[name]) / open_count
            pin_extra[unit] += pin_power[name] * popcount(used_cycles[gate] & ~register_bits[name]) / open_count
        extra = sum(pin_extra.values())
        print(f"wasted by gates {1e3 * gate_wasted:.3f} mW (root {1e3 * root_total:.3f}, unit gates {1e3 * unit_total:.3f}, "
              f"fine gates {1e3 * fine_total:.3f}); register pins clocked without a new value "
              f"{1e3 * sum(pin_wasted.values()):.3f} of {1e3 * sum(pin_total.values()):.3f} mW, of which "
              f"{1e3 * extra:.3f} in cycles when another register below the gate loads")
        print(f"wasted total {load}: {1e3 * (gate_wasted + extra):.3f} of {1e3 * clock_total:.3f} mW clock "
              f"({100 * (gate_wasted + extra) / clock_total:.1f}%)")
        print("register pins clocked without a new value by unit (mW wasted/total): "
              + ", ".join(f"{unit} {1e3 * pin_wasted[unit]:.3f}/{1e3 * pin_total[unit]:.3f}" for unit, _ in pin_wasted.most_common()))
        print("of which while another register of the gate loads (mW): "
              + ", ".join(f"{unit} {1e3 * value:.3f}" for unit, value in pin_extra.most_common()))

        # SCAN WIRE
        seconds = span_ps * 1e-12
        wire_power = pin_only = 0.0
        for source, target in links:
            rate = counts[register_output[source]] / seconds
            capacitance = (WIRE_FF_PER_UM * link_length.get((source, target), 0.0) + SCAN_INPUT_FF) * 1e-15
            wire_power += 0.5 * capacitance * SUPPLY_V ** 2 * rate
            pin_only += 0.5 * SCAN_INPUT_FF * 1e-15 * SUPPLY_V ** 2 * rate
        toggling = sum(counts[register_output[source]] for source, _ in links)
        print(f"scan wire {load}: {1e3 * wire_power:.3f} mW estimated ({1e3 * pin_only:.3f} of it the SI pins), "
              f"{toggling / len(links) / cycles:.3f} output changes per register per cycle")

    # LEAKAGE BY VT
    for load, _, _, _ in entries[:1]:
        leakage = collections.defaultdict(collections.Counter)
        count = collections.defaultdict(collections.Counter)
        scan_buffers = scan_path_buffers(cells, loads)
        for name, (master, _, _, leak, _, _) in figures[load].items():
            kind = cells[name][0]
            if kind.startswith("fakeram"):
                continue
            vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(master.rsplit("_", 1)[-1], "other")
            if name in tree.parent:
                group = "clock gates" if kind.startswith("ICG") else "registers" if REGISTER.match(kind) else "clock buffers"
            elif name in scan_buffers:
                group = "scan path buffers"
            elif kind.startswith(("FILLER", "DECAP", "TAPCELL")):
                group = "fill, decap, tap"
            else:
                group = "logic and repair"
            leakage[vt][group] += leak
            count[vt][group] += 1
        groups = ["registers", "clock buffers", "clock gates", "logic and repair", "scan path buffers", "fill, decap, tap"]
        print(f"\nLEAKAGE BY VT ({load} file, mW, cells in brackets)")
        for vt in sorted(leakage):
            print(f"{vt:<6}" + "".join(f"  {group} {1e3 * leakage[vt][group]:.4f} ({count[vt][group]})" for group in groups)
                  + f"  total {1e3 * sum(leakage[vt].values()):.4f} ({sum(count[vt].values())})")
        print(f"all   {1e3 * sum(sum(values.values()) for values in leakage.values()):.4f} mW")
        for each, _, _, _ in entries:
            power = sum(sum(row[1:4]) for name, row in figures[each].items() if name in scan_buffers)
            print(f"scan path buffers {each}: {1e3 * power:.3f} mW in {len(scan_buffers)} cells")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
