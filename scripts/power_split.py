#!/usr/bin/env python3
"""Standard-cell power of each register group, from the instance power of scripts/power.tcl.

Flat synthesis keeps the names of registers only. A register is grouped by its name without bit and
lane indices. A gate, a clock buffer or a repair buffer joins the group of the nearest registers
that its output reaches (most of them, where several groups are equally near).

    scripts/power_split.py NETLIST LOAD=INSTANCES [LOAD=INSTANCES ...] [--depth N]
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"(SDF|DFF|ICG|DHL|DLL|fakeram)")


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (kind, pins)
    if not cells:
        sys.exit(f"power_split: no cell instances in {path}")
    return cells


def group_of(name):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("loads", nargs="+", help="LOAD=FILE")
    parser.add_argument("--depth", type=int, default=60)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads_of = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads_of[net].append(name)

    owners = {}

    def owner(name):
        if name in owners:
            return owners[name]
        seen = {name}
        frontier = [name]
        for _ in range(args.depth):
            found = collections.Counter()
            further = []
            for cell in frontier:
                for pin, net in cells[cell][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads_of.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if REGISTER.match(cells[load][0]):
                            found[group_of(load)] += 1
                        else:
                            further.append(load)
            if found:
                owners[name] = found.most_common(1)[0][0]
                return owners[name]
            if not further:
                break
            frontier = further
        owners[name] = "(ports)"
        return owners[name]

    table = collections.defaultdict(lambda: collections.Counter())
    totals = {}
    names = []
    for entry in args.loads:
        load, _, path = entry.partition("=")
        names.append(load)
        total = 0.0
        for line in open(path):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"power_split: unreadable line in {path}: {line.strip()}")
            name, kind, watts = fields[0], fields[1], float(fields[2])
            if name not in cells:
                sys.exit(f"power_split: {name} of {path} is not in {args.netlist}")
            total += watts
            if REGISTER.match(kind):
                key = "macro " + group_of(name) if kind.startswith("fakeram") else group_of(name)
            else:
                key = owner(name)
            table[key][load] += watts
        totals[load] = total

    print("mW " + " ".join(f"{n:>9}" for n in names) + "  register group")
    ranked = sorted(table.items(), key=lambda item: -item[1][names[0]])
    for key, values in ranked[: args.top]:
        print("   " + " ".join(f"{1e3 * values[n]:9.3f}" for n in names) + f"  {key}")
    units = collections.defaultdict(lambda: collections.Counter())
    for key, values in table.items():
        unit = re.match(r"(macro )?(u_\w+)(\.g_lane\[\]\.u_lane|\.u_store)?", key)
        units[unit.group(0) if unit else "other"].update(values)
    print("\nmW " + " ".join(f"{n:>9}" for n in names) + "  unit")
    for key, values in sorted(units.items(), key=lambda item: -item[1][names[0]]):
        print("   " + " ".join(f"{1e3 * values[n]:9.3f}" for n in names) + f"  {key}")
    print("   " + " ".join(f"{1e3 * totals[n]:9.3f}" for n in names) + "  total, macros included")


if __name__ == "__main__":
    main()
