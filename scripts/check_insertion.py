#!/usr/bin/env python3
"""Core clock insertion window"""

import argparse

from figures import Unreadable, finish, number, read_table

CLOCK = "core_clk"
LOW_PS = 300.0
HIGH_PS = 350.0
SINK_COLUMNS = ["clock", "pin", "early_ps", "late_ps"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sinks", help="sink table of the functional mode at the slow corner")
arguments = parser.parse_args()

failures = []
try:
    table = read_table(arguments.sinks, SINK_COLUMNS)
    # Fail on a clock pin that no clock reaches, since its window is unknown
    for row in table:
        if row["clock"] == "none":
            failures.append(f"{row['pin']} is reached by no clock")
    rows = [row for row in table if row["clock"] == CLOCK]
    if not rows:
        raise Unreadable(f"{arguments.sinks}: no {CLOCK} sink")
    # Take the delay midway between early and late arrival
    delays = sorted(((number(row, "early_ps", arguments.sinks) + number(row, "late_ps", arguments.sinks)) / 2,
                     row["pin"]) for row in rows)
except Unreadable as error:
    finish("check_insertion", [str(error)])

mean = sum(delay for delay, _ in delays) / len(delays)
print(f"check_insertion: {CLOCK} {len(delays)} sinks, insertion {delays[0][0]:.1f} to {delays[-1][0]:.1f} ps, "
      f"mean {mean:.1f} ps, window {LOW_PS:.0f} to {HIGH_PS:.0f} ps")
for delay, pin in delays[:3] + delays[-3:]:
    print(f"check_insertion:   {delay:7.1f} ps  {pin}")

outside = [(delay, pin) for delay, pin in delays if not LOW_PS <= delay <= HIGH_PS]
for delay, pin in outside[:20]:
    failures.append(f"{pin} at {delay:.1f} ps")
if len(outside) > 20:
    failures.append(f"{len(outside) - 20} more sinks outside the window")
finish("check_insertion", failures)
