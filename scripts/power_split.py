#!/usr/bin/env python3
"""Power by part of the design"""

import argparse
import csv
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["SRAMs", "clock trees", "registers", "other logic"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("instances", help="per-instance power table of the sign-off run (power/instances.tsv)")
parser.add_argument("--report", help="reStructuredText table to write")
arguments = parser.parse_args()


def part(instance, cell):
    """Part of the design that an instance belongs to."""
    if cell.startswith("fake"):
        return "SRAMs"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkinv|clkload|clock_)", instance):
        return "clock trees"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    return "other logic"


# Sum each part
totals = {name: [0.0, 0.0, 0.0, 0.0] for name in PARTS}
counts = {name: 0 for name in PARTS}
try:
    with open(arguments.instances) as table:
        reader = csv.reader(table, delimiter="\t")
        if next(reader, None) != COLUMNS:
            sys.exit(f"power_split: FAIL {arguments.instances}: header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"power_split: FAIL {arguments.instances}:{number}: {len(row)} fields")
            name = part(row[0], row[1])
            totals[name] = [sum + float(value) * 1e3 for sum, value in zip(totals[name], row[2:])]
            counts[name] += 1
except (OSError, ValueError) as error:
    sys.exit(f"power_split: FAIL {error}")
if not all(counts.values()):
    sys.exit(f"power_split: FAIL no instance of {', '.join(name for name in PARTS if not counts[name])}")

# Print and write the table
lines = [".. list-table::", "   :header-rows: 1", "",
         "   * - Part", "     - Instances", "     - Internal (mW)", "     - Switching (mW)",
         "     - Leakage (mW)", "     - Total (mW)"]
for name in PARTS + ["all"]:
    values = totals[name] if name != "all" else [sum(column) for column in zip(*totals.values())]
    count = counts[name] if name != "all" else sum(counts.values())
    print(f"power_split: {name:12} {count:7d} instances, {values[3]:8.2f} mW")
    lines += [f"   * - {name}", f"     - {count:,}"] + [f"     - {value:.2f}" for value in values]
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
