"""SLVT share of the standard cells at each level and over the fabric."""

import argparse
import os
import re
import sys
from collections import Counter

PARTITION = "snf_core"
TOP = "elmshorn_snf"
STAGES = ("final", "route", "place")
SLVT_MAX_PCT = 32.0

# Taps and fillers are left out of the netlists, so every instance of a
# kit cell is a logic, buffer or clock cell.
KIT_CELL = re.compile(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s+\S", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def pick_netlist(results, level, stage):
    for name in ([stage] if stage else STAGES):
        path = os.path.join(results, level, name, f"{name}.v")
        if os.path.exists(path):
            return path, name
    return None, None


def count(path):
    with open(path) as handle:
        text = handle.read()
    flavours = Counter(FLAVOURS[match] for match in KIT_CELL.findall(text))
    partitions = len(re.findall(rf"^\s*{PARTITION}\s+\S+\s*\(", text, flags=re.M))
    return flavours, partitions


def share(flavours):
    total = sum(flavours.values())
    return (100.0 * flavours["SLVT"] / total if total else 0.0), total


def describe(flavours):
    percent, total = share(flavours)
    mix = ", ".join(f"{name} {flavours[name]}" for name in FLAVOURS.values())
    return f"{flavours['SLVT']} SLVT of {total} cells, {percent:.1f}% (at most {SLVT_MAX_PCT:.0f}%); {mix}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", default="build")
    parser.add_argument("--stage", choices=STAGES)
    parser.add_argument("--core-netlist")
    parser.add_argument("--top-netlist")
    args = parser.parse_args()

    failures = 0
    totals = {}
    partitions = 0
    for level, given in ((PARTITION, args.core_netlist), (TOP, args.top_netlist)):
        path, stage = (given, "given") if given else pick_netlist(args.results, level, args.stage)
        if path is None:
            print(f"FAIL  {level}: no final, routed or placed netlist under {args.results}/{level}")
            failures += 1
            continue
        flavours, instances = count(path)
        totals[level] = flavours
        if level == TOP:
            partitions = instances
        percent, total = share(flavours)
        ok = total > 0 and percent <= SLVT_MAX_PCT
        note = "" if stage in ("final", "given") else f" (the {stage} stage's netlist, not the final one)"
        print(f"{'PASS' if ok else 'FAIL'}  {level}: {describe(flavours)}, in {path}{note}")
        failures += not ok

    if len(totals) == 2:
        fabric = totals[TOP] + Counter({name: partitions * number for name, number in totals[PARTITION].items()})
        percent, total = share(fabric)
        ok = partitions > 0 and percent <= SLVT_MAX_PCT
        print(f"{'PASS' if ok else 'FAIL'}  fabric: {describe(fabric)}, the top and {partitions} partitions")
        failures += not ok

    print(f"CHECK {'FAIL' if failures else 'PASS'} vt_share")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
