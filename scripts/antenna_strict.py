# ==============================================================================
# antenna_strict.py : judge a strict antenna report of one level
# ==============================================================================
#
# Run with: $PYTHON_EXE scripts/antenna_strict.py --level NAME REPORT.lyrdb

import argparse
import os
import sys

import klayout.rdb as rdb

# rules of the kit's antenna deck, one category each
MIN_CATEGORIES = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("report")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.report):
        print(f"FAIL {arguments.level} antenna_strict: no report {arguments.report}")
        return 1

    database = rdb.ReportDatabase("")
    database.load(arguments.report)
    counts = {category.name(): category.num_items() for category in database.each_category()}

    # A deck that stopped early writes few categories and no items.
    if len(counts) < MIN_CATEGORIES:
        print(f"FAIL {arguments.level} antenna_strict: {len(counts)} rules in the report, "
              f"at least {MIN_CATEGORIES} expected")
        return 1

    failing = {name: count for name, count in counts.items() if count}
    if failing:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(failing.items()))
        print(f"FAIL {arguments.level} antenna_strict: {sum(failing.values())} markers ({listed})")
        return 1

    print(f"PASS {arguments.level} antenna_strict: 0 markers over {len(counts)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
