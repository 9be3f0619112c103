#!/usr/bin/env python3
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL vcd_window: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: vcd_window.py VCD FROM_NS TO_NS OUTPUT")
source_path, from_ns, to_ns, output_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
if to_ns <= from_ns:
    fail(f"the window {from_ns} to {to_ns} ns is empty")

try:
    source = open(source_path, errors="replace")
except OSError as error:
    fail(str(error))
output = open(output_path, "w")

# HEADER
header = []
for line in source:
    header.append(line)
    if "$enddefinitions" in line:
        break
else:
    fail(f"{source_path} has no $enddefinitions")
scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
if not scale:
    fail(f"{source_path} has no readable $timescale")
ns_per_tick = int(scale.group(1)) * UNITS[scale.group(2)]
first = round(from_ns / ns_per_tick)
last = round(to_ns / ns_per_tick)
output.writelines(header)

# VALUES BEFORE THE WINDOW
# Values are kept by identifier, so the window opens with every signal's value at its start. Values of
# real variables are left out: only the bench has them, and the power reader stops on a fraction
# ("stoll"), as it did on the bench's rate constants in run 048.
values = {}
time = 0
inside = False
for line in source:
    if line.startswith("#"):
        time = int(line[1:])
        if time >= first:
            inside = True
            break
        continue
    line = line.strip()
    if not line or line.startswith("$"):
        continue
    if line[0] in "rR":
        continue
    if line[0] in "bB":
        value, identifier = line.split()
        values[identifier] = value + " "
    else:
        values[line[1:]] = line[0]
if not inside:
    fail(f"{source_path} ends before {from_ns} ns")

output.write("#0\n$dumpvars\n")
output.writelines(f"{value}{identifier}\n" for identifier, value in values.items())
output.write("$end\n")

# WINDOW
# The first change inside the window is still pending in time.
ended = time > last
if not ended:
    output.write(f"#{time - first}\n")
    for line in source:
        if line.startswith("#"):
            time = int(line[1:])
            if time > last:
                ended = True
                break
            output.write(f"#{time - first}\n")
        elif not line.startswith(("$", "r", "R")):
            output.write(line)
if not ended and time < last:
    fail(f"{source_path} ends at {time * ns_per_tick} ns, before {to_ns} ns")
if ended or time != last:
    output.write(f"#{last - first}\n")
output.close()
print(f"vcd_window: {output_path} holds {from_ns} to {to_ns} ns of {source_path}")
