"""Copy a flat netlist from standard input with the named top ports turned into plain wires."""
import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for port in ports:
    text = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text, flags=re.M)
sys.stdout.write(text)
