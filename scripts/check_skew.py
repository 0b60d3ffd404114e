#!/usr/bin/env python3
"""Clock skew in every domain"""

import argparse
import collections
import os

from figures import Unreadable, finish, number, read_table

LIMIT_PS = 80.0
SINK_COLUMNS = ["clock", "pin", "early_ps", "late_ps"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sinks", nargs="+", help="sink tables, one for each mode and corner")
arguments = parser.parse_args()

failures = []
print(f"check_skew: {'table':24} {'clock':10} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
for path in arguments.sinks:
    try:
        delays = collections.defaultdict(list)
        for row in read_table(path, SINK_COLUMNS):
            delays[row["clock"]].append((number(row, "early_ps", path) + number(row, "late_ps", path)) / 2)
    except Unreadable as error:
        failures.append(str(error))
        continue
    # Compare the sinks of one clock at their midway arrival
    for clock, values in sorted(delays.items()):
        skew = max(values) - min(values)
        print(f"check_skew: {os.path.basename(path):24} {clock:10} {len(values):6d} {min(values):9.1f} "
              f"{max(values):9.1f} {skew:7.1f}")
        if skew > LIMIT_PS:
            failures.append(f"{clock} in {os.path.basename(path)} has {skew:.1f} ps of skew, limit {LIMIT_PS:.0f}")
finish("check_skew", failures)
