#!/usr/bin/env python3
"""Clock power of a tree on placement estimates, weighted by each gate's open share.

A buffer or gate pays its internal energy on every edge of the clock above it, the nearest gate's
open share of the cycles, and a buffer's output net switches as often. A gate's output net switches
in its own open share. The internal energies are the Liberty tables' middle entries at TT, and
registers' own clock pins are left out, since they do not depend on the tree.

    scripts/tree_estimate.py CELLS SHARES COLUMN

CELLS is the file of scripts/tree_estimate.tcl, SHARES the output of scripts/gate_shares.py and
COLUMN the load's column in it, from 0.
"""
import collections
import re
import sys

VOLTS = 0.7
ENERGY_FJ = {"BUFx2": 0.65, "BUFx4": 1.2, "BUFx8": 2.3, "BUFx12": 3.6, "BUFx16f": 4.4,
             "ICGx1": 1.3, "ICGx2": 1.5}
LVT_SCALE = 0.87


def main():
    cells_path, shares_path, column = sys.argv[1], sys.argv[2], int(sys.argv[3])
    shares = {}
    for line in open(shares_path):
        match = re.match(r"^((?:\s*[\d.]+%)+)\s.*\s(\S+)$", line.rstrip())
        if match:
            shares[match.group(2)] = float(re.findall(r"([\d.]+)%", match.group(1))[column]) / 100
    if not shares:
        sys.exit(f"tree_estimate: {shares_path} holds no gate share")

    def share(name):
        if name == "-":
            return 1.0
        name = name.replace("\\", "")
        if name not in shares:
            sys.exit(f"tree_estimate: no share for gate {name}")
        return shares[name]

    power = collections.defaultdict(float)
    for line in open(cells_path):
        kind, name, master, part, above, _, _, load, _ = line.split()
        family = master.split("_")[0]
        if family not in ENERGY_FJ:
            sys.exit(f"tree_estimate: no energy for cell {master}")
        energy = ENERGY_FJ[family] * (LVT_SCALE if master.endswith("_L") else 1.0)
        running = share(above)
        switching = share(name) if kind == "gate" else running
        power[(kind, part, "internal")] += running * energy
        power[(kind, part, "switching")] += switching * float(load) * VOLTS ** 2

    for key in sorted(power):
        print(f"{' '.join(key):<28} {power[key]:8.1f} uW")
    print(f"{'total':<28} {sum(power.values()):8.1f} uW")


if __name__ == "__main__":
    main()
