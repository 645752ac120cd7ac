#!/usr/bin/env python3
"""Writes the worst endpoints of a sign-off run's timing reports, for runs/."""
import re
import sys
from pathlib import Path


def endpoints(report):
    text = Path(report).read_text()
    rows = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if slack is None:
            raise SystemExit(f"{report}: a path without slack")
        rows.append((float(slack.group(1)), start, end))
    return sorted(rows)


def main():
    timing, count = Path(sys.argv[1]), int(sys.argv[2]) if len(sys.argv) > 2 else 5
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                report = timing / mode / corner / f"{kind}.rpt"
                if not report.exists():
                    raise SystemExit(f"{report} is missing")
                print(f"{kind}, mode {mode}, {corner}: worst {count} endpoints, slack in ns")
                for slack, start, end in endpoints(report)[:count]:
                    print(f"  {slack:8.4f}  {start} -> {end}")
                print()


main()
