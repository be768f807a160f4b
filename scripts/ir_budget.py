#!/usr/bin/env python3
"""Static IR drop shared between the levels"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")
PARTITIONS = ("dts_slice", "dts_scoreboard")
TOP = "osmanthus_dts"

# Drop limits in percent of the supply
PARTITION_LIMIT = 1.0
TOP_LIMIT = 2.0
TOTAL_LIMIT = 3.0


def rail_figures(path):
    """Return {rail: percent} from the ir check of one sign-off report, and a note."""
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("no ir check in the report")
    if check.get("status") in ("error", "n/a"):
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise ValueError(f"ir check did not run ({check.get('status')}: {texts})")

    # Take a figure or an item that names the rail
    figures = dict(report.get("figures", {}))
    for name, entry in check.get("figures", {}).items():
        figures[name] = entry.get("value") if isinstance(entry, dict) else entry
    found = {}
    for rail in RAILS:
        token = re.compile(rf"(^|[^A-Za-z0-9]){rail}([^A-Za-z0-9]|$)", re.IGNORECASE)
        for name, value in figures.items():
            if "ir_drop" in name and "pct" in name and token.search(name) and value is not None:
                found[rail] = float(value)
        if rail in found:
            continue
        for item in check.get("items", []):
            if token.search(item.get("name", "")):
                match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
                if match:
                    found[rail] = float(match.group(1))
                    break

    # Fall back on the worst drop over all nets, which bounds each rail
    note = ""
    worst = figures.get("ir_drop_pct")
    if worst is not None:
        for rail in RAILS:
            if rail not in found:
                found[rail] = float(worst)
                note = "worst over the nets taken for a rail without its own figure"
    return found, note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in PARTITIONS + (TOP,):
        parser.add_argument(f"--{level}", metavar="REPORT",
                            default=str(ROOT / "build" / "signoff" / level / "report.json"),
                            help=f"sign-off report.json of {level}")
    arguments = parser.parse_args()

    # Read each level's drop per rail
    drops = {}
    failures = 0
    for level in PARTITIONS + (TOP,):
        path = getattr(arguments, level)
        print(f"ir_budget: reading {level} from {path}")
        try:
            figures, note = rail_figures(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: no ir figures ({error})")
            failures += 1
            continue
        if note:
            print(f"NOTE {level}: {note}")
        for rail in RAILS:
            if rail not in figures:
                print(f"FAIL {level} {rail}: no ir_drop_pct figure in the report")
                failures += 1
                continue
            drops[(level, rail)] = figures[rail]
            limit = TOP_LIMIT if level == TOP else PARTITION_LIMIT
            verdict = "PASS" if figures[rail] <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level} {rail} drop {figures[rail]:.2f}%, at most {limit:.0f}%")

    # Add the worst partition to the top on each rail
    for rail in RAILS:
        levels = [(drops[(level, rail)], level) for level in PARTITIONS if (level, rail) in drops]
        if len(levels) < len(PARTITIONS) or (TOP, rail) not in drops:
            print(f"FAIL {rail} total: a level's figure is missing")
            failures += 1
            continue
        worst, level = max(levels)
        total = worst + drops[(TOP, rail)]
        verdict = "PASS" if total <= TOTAL_LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {rail} total {total:.2f}% ({level} {worst:.2f}% + top {drops[(TOP, rail)]:.2f}%), "
              f"at most {TOTAL_LIMIT:.0f}%")

    if failures:
        print(f"IR BUDGET FAIL: {failures} failed")
        return 1
    print("IR BUDGET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
