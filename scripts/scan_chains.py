#!/usr/bin/env python3
import re
import sys

CHAINS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    return outputs


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def net_name(tokens):
    # One bit: a plain name, an escaped name, or a bit of a bus. Anything else is not a chain net.
    if len(tokens) == 1:
        return tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"
    return None


# NETLIST
if len(sys.argv) < 4:
    fail("usage: scan_chains.py NETLIST OUTPUT LEF...")
netlist, output_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
try:
    text = open(netlist, errors="replace").read()
    outputs = lef_outputs(lefs)
except OSError as error:
    fail(str(error))

cells = {}                                  # instance: (master, {pin: net})
drivers = {}                                # net: (instance, pin)
aliases = {}                                # net: the net that drives it
modules = 0
for words in statements(text):
    if not words:
        continue
    if words[0] == "module":
        modules += 1
        continue
    if words[0] in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        continue
    if words[0] == "assign":
        if "=" not in words:
            fail(f"unparsed assign: {' '.join(words)[:80]}")
        split = words.index("=")
        target, source = net_name(words[1:split]), net_name(words[split + 1:])
        if target and source:
            aliases[target] = source
        continue
    if len(words) < 3 or words[2] != "(":
        fail(f"unparsed statement: {' '.join(words)[:80]}")
    master, instance = words[0], words[1].lstrip("\\")
    if master not in outputs:
        fail(f"{master} of {instance} is in no LEF, so the netlist is not flat")
    pins = {}
    for match in re.finditer(r"\. (\S+) \( (.*?) \)(?= ,| \)$)", " ".join(words[3:])):
        net = net_name(match.group(2).split())
        if net:
            pins[match.group(1)] = net
            if match.group(1) in outputs[master]:
                drivers[net] = (instance, match.group(1))
    cells[instance] = (master, pins)
if modules != 1:
    fail(f"{netlist} holds {modules} modules, where a flat netlist has one")

# CHAINS
# Each chain is traced back from its output port, so that fan-out of the flops to their logic
# cannot lead astray. Every scan flop has only QN and inverts.
lengths = []
inverted = []
owner = {}
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for step in range(1_000_000):
        if net == f"scan_in[{chain}]":
            break
        if net in aliases:
            net = aliases[net]
            continue
        if re.match(r"\d+'", net):
            fail(f"chain {chain} is cut by a constant {net}")
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver")
        instance, pin = drivers[net]
        master, pins = cells[instance]
        if re.match(r"SDF", master) and pin == "QN":
            if instance in owner:
                fail(f"chain {chain}: {instance} is already on chain {owner[instance]}")
            owner[instance] = chain
            flops.append(instance)
            inversions += 1
            step_pin = "SI"
        elif re.match(r"(BUF|HB)", master):
            step_pin = "A"
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            step_pin = "A"
        elif re.match(r"(DLL|DHL)", master):
            step_pin = "D"
        else:
            fail(f"chain {chain}: {instance} ({master}) drives {net}, where a chain has only scan flops, buffers, inverters and latches")
        if step_pin not in pins:
            fail(f"chain {chain}: pin {step_pin} of {instance} is not connected")
        net = pins[step_pin]
    else:
        fail(f"chain {chain} does not end")
    if not flops:
        fail(f"chain {chain} holds no flop")
    lengths.append(len(flops))
    inverted.append(inversions % 2)

scan_flops = [name for name, (master, pins) in cells.items() if re.match(r"SDF", master)]
plain_flops = [name for name, (master, pins) in cells.items() if re.match(r"DFF", master)]
stray = [name for name in scan_flops if name not in owner]
if stray:
    fail(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")

# TABLE
with open(output_path, "w") as output:
    output.write("package scan_chains_pkg;\n")
    output.write(f"  localparam int CHAINS = {CHAINS};\n")
    output.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    output.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
    output.write("endpackage\n")
print(f"scan_chains: {CHAINS} chains hold {len(scan_flops)} scan flops, {min(lengths)} to {max(lengths)} a chain, "
      f"{sum(inverted)} inverting; {len(plain_flops)} flops without scan")
