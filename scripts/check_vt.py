#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R|SRAM)\b")
INSTANCE = re.compile(r"^\s*\\?(\w+_ASAP7_75t_(?:SL|L|R|SRAM))\s+(\\\S+|\w+)\s*\(")
# taps, fillers and decaps are physical only, and macros have no threshold voltage
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count_netlist(lines):
    cells = Counter()
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            cells[match.group(1)] += 1
    return cells


def count_report(lines):
    cells = Counter()
    for number, line in enumerate(lines, 1):
        names = [match.group(0) for match in CELL.finditer(line)]
        if not names:
            continue
        if len(names) > 1:
            raise ValueError(f"line {number} names {len(names)} cells")
        counts = [token for token in line.split() if token.isdigit()]
        if not counts:
            raise ValueError(f"line {number} gives no count for {names[0]}")
        if names[0] in cells:
            raise ValueError(f"line {number} repeats {names[0]}")
        cells[names[0]] = int(counts[0])
    return cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells")
    parser.add_argument("file", help="netlist (.v), or a report with a cell and its count on each line "
                        "(Yosys stat, OpenROAD report_cell_usage -verbose)")
    parser.add_argument("--max-percent", type=float, default=28.0)
    arguments = parser.parse_args()

    try:
        with open(arguments.file) as handle:
            lines = handle.readlines()
        is_netlist = any(line.lstrip().startswith("module ") for line in lines)
        cells = count_netlist(lines) if is_netlist else count_report(lines)
    except (OSError, ValueError) as error:
        print(f"FAIL vt: {arguments.file}: {error}")
        print("check_vt: 1 failed")
        return 1

    flavours = Counter()
    for name, count in cells.items():
        if PHYSICAL.match(name):
            continue
        flavours[FLAVOURS[CELL.match(name).group(2)]] += count
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL vt: no ASAP7 cells found in {arguments.file}")
        print("check_vt: 1 failed")
        return 1

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= arguments.max_percent else "FAIL"
    print(f"{verdict} vt: SLVT is {share:.2f}% of {total} cells (at most {arguments.max_percent:g}%)")
    print(f"check_vt: {0 if verdict == 'PASS' else 1} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
