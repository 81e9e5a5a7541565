"""The block's idle power held to release 1.2's in the same window.

The cells and memories as their Liberty views give them, four partitions and
the top, must be at most 10% of release 1.2's, and the standard cells alone
at least 30% below release 1.2's. Release 1.2's figures come from its idle
runs of make measure-release-1.2: 191.761 mW of cells and memories, 15.084 mW
of them standard cells (run record 2026-12-23, release 1.3 power).
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_compare import CELL_GROUPS, block_groups  # noqa: E402
from power_groups import LIBERTY_GROUPS, Level  # noqa: E402

RELEASE_1_2_LIBERTY_MW = 191.761
RELEASE_1_2_CELLS_MW = 15.084
LIBERTY_SHARE = 0.10
CELLS_SHARE = 0.70


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_run", help="the top's idle power run")
    parser.add_argument("partition_run", help="the partition's idle power run that the top counted")
    args = parser.parse_args()

    try:
        top = Level(args.top_run, None, None, args.partition_run)
        groups = block_groups(top)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  idle power: {error}")
        print("CHECK FAIL idle-power")
        return 1
    liberty = sum(groups[group] for group in LIBERTY_GROUPS)
    cells = sum(groups[group] for group in CELL_GROUPS)

    failed = False
    for label, value, bar, before in [
            ("cells and memories, Liberty alone", liberty, LIBERTY_SHARE * RELEASE_1_2_LIBERTY_MW,
             RELEASE_1_2_LIBERTY_MW),
            ("standard cells", cells, CELLS_SHARE * RELEASE_1_2_CELLS_MW, RELEASE_1_2_CELLS_MW)]:
        passed = value <= bar
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  idle {label}: {value:.3f} mW, at most {bar:.3f} mW "
              f"({100.0 * value / before:.1f}% of release 1.2's {before:.3f} mW)")
    print(f"CHECK {'FAIL' if failed else 'PASS'} idle-power")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
