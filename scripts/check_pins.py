#!/usr/bin/env python3
"""Hold two layouts of the block to one outline: die, rows, bank placement and every pin."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import BANK_MASTER, Def, Report, Unreadable  # noqa: E402


def compare(reference, other, report):
    report.check(reference.die == other.die, f"die area: {reference.die} and {other.die} um")

    rows = sorted(reference.rows)
    other_rows = sorted(other.rows)
    report.check(rows == other_rows, f"rows: {len(rows)} and {len(other_rows)}, "
                 f"{sum(1 for row in rows if row not in set(other_rows))} of the first not in the second")

    banks = {name: value for name, value in reference.components.items() if value[0] == BANK_MASTER}
    other_banks = {name: value for name, value in other.components.items() if value[0] == BANK_MASTER}
    moved = sorted(name for name in banks if other_banks.get(name) != banks[name])
    extra = sorted(set(other_banks) - set(banks))
    report.check(banks and not moved and not extra,
                 f"bank placement: {len(banks)} banks, {len(moved)} moved, turned or missing, {len(extra)} added"
                 + (f", such as {(moved + extra)[:3]}" if moved or extra else ""))

    missing = sorted(set(reference.pins) - set(other.pins))
    added = sorted(set(other.pins) - set(reference.pins))
    report.check(not missing and not added,
                 f"pin names: {len(reference.pins)} and {len(other.pins)}, {len(missing)} missing, {len(added)} added"
                 + (f", such as {(missing + added)[:3]}" if missing or added else ""))
    shifted = sorted(name for name in set(reference.pins) & set(other.pins) if reference.pins[name] != other.pins[name])
    example = ""
    if shifted:
        name = shifted[0]
        example = f", such as {name}: {reference.pins[name]} and {other.pins[name]}"
    report.check(not shifted, f"pin layers and positions: {len(shifted)} of {len(reference.pins)} differ{example}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the base revision")
    parser.add_argument("other", help="DEF of the revision held to it")
    args = parser.parse_args()
    report = Report()
    try:
        compare(Def(args.reference), Def(args.other), report)
    except Unreadable as error:
        report.check(False, f"unreadable: {error}")
    print(f"{report.failures} checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
