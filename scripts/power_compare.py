"""Power of two releases by group in each window, for the whole block and
for one partition, from their sign-off power runs.

Each window names a top run and the partition run that the top counted:
    --before steps=TOP_RUN:PARTITION_RUN --after steps=TOP_RUN:PARTITION_RUN
"""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import generated_line, list_table  # noqa: E402
from power_groups import BLOCKS, LIBERTY_GROUPS, SPEC, Level  # noqa: E402

WINDOWS = ["steps", "idle", "whole"]
CELL_GROUPS = ["clock tree", "registers", "logic", "cell leakage"]


def block_groups(top):
    """The top's own groups with every copy of the partition's added."""
    groups = defaultdict(float)
    for group, milliwatts in top.groups.items():
        if group != BLOCKS:
            groups[group] += milliwatts
    copies = top.group_count[BLOCKS]
    for group, milliwatts in top.block.groups.items():
        groups[group] += copies * milliwatts
    return groups


def summary(groups, power):
    rows = {group: groups[group] for group in LIBERTY_GROUPS}
    rows["standard cells"] = sum(groups[group] for group in CELL_GROUPS)
    rows["cells and memories, Liberty alone"] = sum(groups[group] for group in LIBERTY_GROUPS)
    rows["specification's memory figures"] = groups[SPEC]
    rows["sign-off power"] = power
    return rows


def runs(pairs):
    found = {}
    for pair in pairs:
        window, _, folders = pair.partition("=")
        top, _, partition = folders.partition(":")
        if window not in WINDOWS or not top or not partition:
            raise ValueError(f"{pair}: expected WINDOW=TOP_RUN:PARTITION_RUN with a window of {WINDOWS}")
        level = Level(top, None, None, partition)
        found[window] = {"block": summary(block_groups(level), level.figures["power_mw"]),
                         "partition": summary(level.block.groups, level.block.figures["power_mw"])}
    missing = [window for window in WINDOWS if window not in found]
    if missing:
        raise ValueError(f"no run for the window(s) {', '.join(missing)}")
    return found


def change(before, after):
    return f"{100.0 * (after - before) / before:+.1f}%" if before else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", action="append", required=True)
    parser.add_argument("--after", action="append", required=True)
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before = runs(args.before)
        after = runs(args.after)
    except (OSError, ValueError, KeyError) as error:
        print(f"power compare: {error}")
        return 1

    text = [generated_line("scripts/power_compare.py"), ""]
    for level, title in [("block", "Whole block (four partitions and the top)"),
                         ("partition", "One partition (snf_core)")]:
        header = ["Group, mW at TT"]
        for window in WINDOWS:
            header += [f"{window}, {args.before_name}", f"{window}, {args.after_name}", "change"]
        rows = []
        for group in before["steps"][level]:
            row = [group]
            for window in WINDOWS:
                old = before[window][level][group]
                new = after[window][level][group]
                row += [f"{old:.3f}", f"{new:.3f}", change(old, new)]
            rows.append(row)
        text += [title, "", *list_table(header, rows), ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
