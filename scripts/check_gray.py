#!/usr/bin/env python3
"""Gray pointer bus skew"""

import argparse
import collections
import re

from figures import Unreadable, finish, number, read_table

BUSES = 8
BIT_LIMIT_PS = 700.0
SKEW_LIMIT_PS = 100.0
COLUMNS = ["destination", "destination_clock", "source", "source_clock", "delay_ps"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("crossings", help="synchronized crossing bits of the functional mode at the slow corner")
parser.add_argument("--report", required=True, help="report file for hand-off")
arguments = parser.parse_args()

# Group the synchronizer bits into buses by the destination register's name
buses = collections.defaultdict(dict)
try:
    for row in read_table(arguments.crossings, COLUMNS):
        base = row["destination"].split("$")[0]
        found = re.fullmatch(r"(.*)\[(\d+)\]", base)
        if not found:
            continue
        bus = (found.group(1), row["source_clock"], row["destination_clock"])
        buses[bus][int(found.group(2))] = number(row, "delay_ps", arguments.crossings)
except Unreadable as error:
    finish("check_gray", [str(error)])

failures = []
if len(buses) != BUSES:
    failures.append(f"{len(buses)} Gray buses found, expected {BUSES}")

rows = []
for (bus, source_clock, destination_clock), bits in sorted(buses.items()):
    latest = max(bits.values())
    earliest = min(bits.values())
    skew = latest - earliest
    rows.append([bus, f"{source_clock} to {destination_clock}", str(len(bits)),
                 f"{latest:.1f}", f"{earliest:.1f}", f"{skew:.1f}"])
    print(f"check_gray: {bus} ({source_clock} to {destination_clock}) {len(bits)} bits, "
          f"latest {latest:.1f} ps, skew {skew:.1f} ps")
    if len(bits) < 2:
        failures.append(f"{bus} has {len(bits)} bit")
    if latest > BIT_LIMIT_PS:
        failures.append(f"{bus} has a bit at {latest:.1f} ps, limit {BIT_LIMIT_PS:.0f}")
    if skew > SKEW_LIMIT_PS:
        failures.append(f"{bus} has {skew:.1f} ps of skew, limit {SKEW_LIMIT_PS:.0f}")

# Write the hand-off report
header = ["Bus", "Crossing", "Bits", "Latest (ps)", "Earliest (ps)", "Skew (ps)"]
widths = [max(len(line[column]) for line in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
with open(arguments.report, "w") as report:
    report.write("Gray pointer skew\n=================\n\n")
    report.write("Each figure is the late data arrival at the slow corner in the functional mode, "
                 "from the source register's clock pin\nto the D pin of the synchronizer's first stage, "
                 f"on the routed layout with extracted wires. Each bit must arrive\nwithin {BIT_LIMIT_PS:.0f} ps "
                 f"and the bits of one bus within {SKEW_LIMIT_PS:.0f} ps of each other.\n\n")
    report.write(rule + "\n")
    report.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    report.write(rule + "\n")
    for line in rows:
        report.write(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
    report.write(rule + "\n")
print(f"check_gray: wrote {arguments.report}")
finish("check_gray", failures)
