#!/usr/bin/env python3
"""Enabled share of every clock gate and the output samples of power measurement windows.

A gate is enabled in a cycle when its gated clock rises. An output beat is a rising clock edge
with rec_out_valid and rec_out_ready high just before it, and carries eight samples.

    scripts/gate_shares.py NETLIST LOAD=WINDOW_VCD [LOAD=WINDOW_VCD ...] [--scope power_dump.bench.dut]
"""
import argparse
import collections
import re
import sys

from power_split import REGISTER, connectivity, output_loads, read_netlist, unit_of

SAMPLES_PER_BEAT = 8


def gates_of(cells, loads):
    """Each clock gate's gated clock net with the registers and gates behind it."""
    gates = {}
    for name, (kind, pins) in cells.items():
        if not kind.startswith("ICG"):
            continue
        flops = 0
        inner = []
        drivers = [name]
        while drivers:
            for load, _ in output_loads(cells, loads, drivers.pop()):
                load_kind = cells[load][0]
                if REGISTER.match(load_kind):
                    flops += 1
                elif load_kind.startswith("ICG"):
                    inner.append(load)
                elif load_kind.startswith(("BUF", "INV", "CKINV")):
                    drivers.append(load)
        gates[name] = (pins["GCLK"][0], flops, inner)
    return gates


def read_window(path, scope, wanted):
    """Rising edges of the wanted nets, clock edges and output beats of one window."""
    codes = collections.defaultdict(list)
    stack = []
    source = open(path, errors="replace")
    for line in source:
        if line.startswith("$enddefinitions") or "$enddefinitions" in line:
            break
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var" and ".".join(stack) == scope and fields[4] in wanted:
            codes[fields[3]].append(fields[4])
    found = {net for names in codes.values() for net in names}
    missing = wanted - found
    if missing:
        sys.exit(f"gate_shares: {path} holds no {sorted(missing)[:5]} in {scope}")

    value = collections.defaultdict(lambda: "x")
    rises = collections.Counter()
    edges = beats = 0
    pending = {}

    def settle():
        nonlocal edges, beats
        clock = pending.get("core_clk")
        if clock == "1" and value["core_clk"] != "1":
            edges += 1
            if value["rec_out_valid"] == "1" and value["rec_out_ready"] == "1":
                beats += 1
        for net, new in pending.items():
            if new == "1" and value[net] != "1":
                rises[net] += 1
            value[net] = new
        pending.clear()

    for line in source:
        first = line[:1]
        if first == "#":
            settle()
        elif first in "01xzXZ":
            for net in codes.get(line[1:].strip(), ()):
                pending[net] = first
    settle()
    return edges, beats, rises


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("loads", nargs="+", help="LOAD=WINDOW_VCD")
    parser.add_argument("--scope", default="power_dump.bench.dut")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    _, loads = connectivity(cells)
    gates = gates_of(cells, loads)
    wanted = {net for net, _, _ in gates.values()} | {"core_clk", "rec_out_valid", "rec_out_ready"}

    shares = {}
    for entry in args.loads:
        load, _, path = entry.partition("=")
        edges, beats, rises = read_window(path, args.scope, wanted)
        if edges == 0:
            sys.exit(f"gate_shares: {path} holds no clock edge")
        shares[load] = {name: rises[net] / edges for name, (net, _, _) in gates.items()}
        flops = sum(count for _, count, _ in gates.values())
        clocked = sum(count * shares[load][name] for name, (_, count, _) in gates.items())
        print(f"WINDOW {load} {edges} cycles, {beats} output beats, {SAMPLES_PER_BEAT * beats} samples, "
              f"{100 * clocked / max(1, flops):.1f}% of gated register clocks delivered "
              f"({flops} registers behind gates)")

    names = list(shares)
    print("\n" + "".join(f"{name:>10}" for name in names) + "  registers  unit  gate")
    for name in sorted(gates, key=lambda gate: (unit_of(gate) or "", gate)):
        _, count, inner = gates[name]
        behind = f"{count}" + (f"+{len(inner)} gates" if inner else "")
        print("".join(f"{100 * shares[load][name]:9.1f}%" for load in names)
              + f"  {behind:>9}  {unit_of(name) or '-':<8}  {name}")


if __name__ == "__main__":
    main()
