#!/usr/bin/env python3
"""Sums a global-route congestion report (global_route
-congestion_report_file) by direction and 100 um tile, largest first.

Usage: scripts/congestion_map.py REPORT [COUNT]
"""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 20
    pattern = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)", re.S)
    tiles = collections.Counter()
    for match in pattern.finditer(text):
        direction, overflow, x, y = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
        tiles[(direction, int(x // 100) * 100, int(y // 100) * 100)] += overflow
    reports = text.count("violation type:")
    if reports != sum(1 for _ in pattern.finditer(text)):
        sys.exit("congestion_map: a report entry was not parsed")
    print(f"{'direction':10} {'x um':>6} {'y um':>6} {'overflow':>9}")
    for (direction, x, y), overflow in tiles.most_common(count):
        print(f"{direction:10} {x:6d} {y:6d} {overflow:9d}")
    print(f"total {sum(tiles.values())} in {reports} reports")


if __name__ == "__main__":
    main()
