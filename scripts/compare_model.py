#!/usr/bin/env python3
"""Timing model against the routed block"""

import argparse

from figures import Unreadable, finish, read_table

# Allowed difference of model slack from block slack
# A model that reads more slack than the block can hide a violation at the
# top, so it may do so by 3 ps at most. Of that, 2 ps are for the
# clock-to-output tables, which are interpolated in load between points up to
# 22 fF apart, and 1 ps is for rounding and for the delay calculation of the
# two timers on ordinary arcs. The port slews are ideal, so every other table
# is read at a breakpoint. A model that reads less slack only costs margin,
# so it may do so by up to one gate delay (10 ps), because the timer that
# writes the model and the one that checks it can take different delays for
# a state-dependent cell arc.
OPTIMISTIC_PS = 3.0
PESSIMISTIC_PS = 10.0
COLUMNS = ["port", "direction", "setup_ps", "hold_ps", "state"]
CHECKS = [("setup", "setup_ps"), ("hold", "hold_ps")]
REASONS = {
    "clock": "clock port, whose latency the model folds into every arc",
    "constant 0": "constant in this mode",
    "constant 1": "constant in this mode",
    "unread": "unread input",
    "unclocked": "reaches only registers that the timer leaves without a clock",
    "bound without clock latency": "asynchronous input bounded without clock latency, "
                                   "which the model cannot separate from its arcs",
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder", help="folder of the port slack tables")
parser.add_argument("views", nargs="+", help="mode and corner of each model, such as func_slow")
parser.add_argument("--summary", required=True, help="table of the worst difference of each model")
parser.add_argument("--differences", required=True, help="table of every compared port and check")
arguments = parser.parse_args()


def read_ports(path):
    return {row["port"]: row for row in read_table(path, COLUMNS)}


def slack(row, column):
    text = row[column]
    return None if text == "none" else float(text)


failures = []
summary = []
differences = []
for view in arguments.views:
    try:
        block = read_ports(f"{arguments.folder}/{view}_netlist.tsv")
        model = read_ports(f"{arguments.folder}/{view}_model.tsv")
    except Unreadable as error:
        finish("compare_model", [str(error)])
    for port in sorted(set(block) ^ set(model)):
        failures.append(f"{view} {port} is a port of only one side")

    # Compare the worst slack of each port and check
    worst = {"setup": (0.0, "none"), "hold": (0.0, "none")}
    compared = 0
    untimed = {}
    for port in sorted(set(block) & set(model)):
        state = block[port]["state"]
        if state:
            if state not in REASONS:
                failures.append(f"{view} {port} has the unknown state {state!r}")
            untimed.setdefault(REASONS.get(state, state), []).append(port)
            continue
        for check, column in CHECKS:
            reference = slack(block[port], column)
            modelled = slack(model[port], column)
            if reference is None and modelled is None:
                continue
            if reference is None or modelled is None:
                side = "model" if modelled is None else "routed block"
                failures.append(f"{view} {port} {check}: no arc in the {side}")
                continue
            compared += 1
            difference = modelled - reference
            differences.append([view, port, check, f"{reference:.3f}", f"{modelled:.3f}", f"{difference:+.3f}"])
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            limit = OPTIMISTIC_PS if difference > 0 else PESSIMISTIC_PS
            if abs(difference) > limit:
                failures.append(f"{view} {port} {check}: model {modelled:.2f} ps, routed block {reference:.2f} ps, "
                                f"difference {difference:+.2f} ps beyond {limit:.1f}")

    # Report the worst difference and the ports left out
    if not compared:
        failures.append(f"{view} has no port check to compare")
    print(f"compare_model: {view}: {compared} port checks compared")
    for check, (difference, port) in worst.items():
        print(f"compare_model: {view}: worst {check} difference {difference:+.2f} ps at {port}")
        summary.append([view, check, f"{difference:+.2f}", port])
    for reason, ports in sorted(untimed.items()):
        shown = " ".join(ports[:6]) + (f" and {len(ports) - 6} more" if len(ports) > 6 else "")
        print(f"compare_model: {view}: not compared, {reason}: {shown}")

with open(arguments.differences, "w") as table:
    table.write("view\tport\tcheck\tblock_ps\tmodel_ps\tdifference_ps\n")
    for line in differences:
        table.write("\t".join(line) + "\n")
with open(arguments.summary, "w") as table:
    table.write("view\tcheck\tdifference_ps\tport\n")
    for line in summary:
        table.write("\t".join(line) + "\n")
finish("compare_model", failures)
