#!/usr/bin/env python3
"""Usage: compare_sdc.py TOLERANCE_NS RUN...

Each RUN is the path prefix (OUT/MODE_CORNER) of a committed and a handoff
session of scripts/compare_sdc.tcl.
"""
import math
import sys

tolerance = float(sys.argv[1])
failed = False


def summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = float(value)
    return figures


def endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, setup, hold = line.rsplit(" ", 2)
            slacks[name] = (float(setup), float(hold))
    return slacks


def differ(first, second):
    if math.isinf(first) or math.isinf(second):
        return first != second
    return abs(first - second) > tolerance


print(f"{'mode/corner':<12} {'figure':<18} {'committed':>12} {'hand-off':>12} {'difference':>11}")
for run in sys.argv[2:]:
    label = run.rsplit("/", 1)[-1].replace("_", "/")
    committed = summary(f"{run}.committed.summary")
    handoff = summary(f"{run}.handoff.summary")
    for key in committed:
        exact = key in ("setup_violations", "hold_violations", "endpoints", "clocks")
        wrong = committed[key] != handoff.get(key) if exact else differ(committed[key], handoff.get(key, math.nan))
        mark = "  DIFFERS" if wrong else ""
        failed |= wrong
        print(f"{label:<12} {key:<18} {committed[key]:>12.4f} {handoff.get(key, math.nan):>12.4f} "
              f"{handoff.get(key, math.nan) - committed[key]:>11.4f}{mark}")

    # Every endpoint's setup and hold slack, not only the worst
    first = endpoints(f"{run}.committed.endpoints")
    second = endpoints(f"{run}.handoff.endpoints")
    if first.keys() != second.keys():
        failed = True
        print(f"{label:<12} endpoint names differ: {len(first.keys() ^ second.keys())} in one list only  DIFFERS")
        continue
    worst = (0.0, "")
    for name, (setup, hold) in first.items():
        for old, new in ((setup, second[name][0]), (hold, second[name][1])):
            if math.isinf(old) or math.isinf(new):
                if old != new:
                    worst = (math.inf, name)
            elif abs(new - old) > worst[0]:
                worst = (abs(new - old), name)
    wrong = worst[0] > tolerance
    failed |= wrong
    where = f" at {worst[1]}" if worst[0] > 0 else ""
    print(f"{label:<12} {'endpoint slack':<18} largest difference {worst[0]:.4f} ns{where}{'  DIFFERS' if wrong else ''}")

print(f"sdc comparison: {'FAIL' if failed else 'PASS'} (tolerance {tolerance * 1000:.0f} ps)")
sys.exit(1 if failed else 0)
