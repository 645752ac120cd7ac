#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Writes a copy of a stitched netlist in which chain 3 has the scan inputs of
# its 101st and 201st flip-flops swapped and chain 16 has the link into its
# 21st flip-flop cut (scan input tied low).
netlist_path, order_path, output_path = sys.argv[1:4]
text = Path(netlist_path).read_text()

order = {}
for line in Path(order_path).read_text().splitlines():
    chain, name = line.split(maxsplit=1)
    order.setdefault(int(chain), []).append(name.replace("\\", ""))


def scan_input(name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.DOTALL)
    if match is None:
        sys.exit(f"flip-flop {name} not found in {netlist_path}")
    link = re.search(r"\.SI\((.*?)\)", match.group(1))
    if link is None:
        sys.exit(f"flip-flop {name} has no SI connection")
    return match.start(1) + link.start(1), match.start(1) + link.end(1)


def replace(edits):
    global text
    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]


first = scan_input(order[3][100])
second = scan_input(order[3][200])
cut = scan_input(order[16][20])
replace([
    (first, text[second[0]:second[1]]),
    (second, text[first[0]:first[1]]),
    (cut, "1'b0"),
])
Path(output_path).parent.mkdir(parents=True, exist_ok=True)
Path(output_path).write_text(text)
print(f"chain 3: swapped the scan inputs of {order[3][100]} and {order[3][200]}")
print(f"chain 16: cut the scan input of {order[16][20]}")
