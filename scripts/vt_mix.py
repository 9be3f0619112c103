#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
DEFAULT_INPUT = "build/final/huanuco_ipr.def"

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP\w*)_ASAP7_75t_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


def fail(message):
    print(f"FAIL vt_mix: {message}")
    sys.exit(1)


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if len(fields) < 3 or fields[0] != "-":
            fail(f"unparsed component: {' '.join(fields)[:80]}")
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        fail(f"COMPONENTS announces {section.group(1)} but holds {len(masters)}")
    return masters


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    # Escaped names end at white space and may hold a semicolon, so they are swapped out first.
    text = re.sub(r"\\\S+", "ESCAPED", text)
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.replace("endmodule", " ").split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(#\s*\(.*?\)\s*)?([A-Za-z_]\w*|ESCAPED)\s*\(", " ".join(words))
        if not match:
            fail(f"unparsed statement: {' '.join(words)[:80]}")
        masters.append(match.group(1))
    return masters


# INPUT
path = Path(sys.argv[1] if len(sys.argv) > 1 else DEFAULT_INPUT)
if not path.is_file():
    fail(f"{path} does not exist")
text = path.read_text(errors="replace")
masters = def_masters(text) if path.suffix == ".def" else netlist_masters(text)

# COUNT
flavors = Counter()
others = Counter()
for master in masters:
    flavor = FLAVOR.search(master)
    if not flavor:
        others[master] += 1
    elif not PHYSICAL.match(master):
        flavors[flavor.group(1)] += 1

cells = sum(flavors.values())
if cells == 0:
    fail(f"{path} holds no standard cells")
share = 100.0 * flavors["SL"] / cells

# RESULT
mix = ", ".join(f"{name} {flavors[flavor]}" for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")) if flavors[flavor])
print(f"vt_mix: {path}: {mix}; left out: {sum(others.values())} macros or other cells")
verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
print(f"{verdict} vt_mix: SLVT {flavors['SL']} of {cells} standard cells ({share:.1f}%), limit {SLVT_LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
