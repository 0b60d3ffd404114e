#!/usr/bin/env python3
"""Slew on the clock paths"""

import argparse
import os
import re

from figures import Unreadable, finish, number, read_table

COLUMNS = ["pin", "cell", "slew_ps"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
KINDS = ["tree cell", "clock gate", "register", "SRAM"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--constraints", required=True, help="folder of the mode constraints")
parser.add_argument("--modes", default=",".join(MODES), help="modes whose tables must all be given")
parser.add_argument("slews", nargs="+", help="clock network slew tables, named clock_slew_MODE_CORNER.tsv")
arguments = parser.parse_args()


def clock_path_limit(path, seen):
    """Tightest set_max_transition -clock_path in a constraint file and the files it sources."""
    limit = None
    seen.add(path)
    with open(path) as constraints:
        text = constraints.read()
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["set_max_transition"] and "-clock_path" in words:
            value = float(next(word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)))
            limit = value if limit is None else min(limit, value)
    for name in re.findall(r"^\s*source .*?([\w.]+\.sdc)\]?\s*$", text, re.M):
        other = os.path.join(os.path.dirname(path), name)
        if os.path.exists(other) and other not in seen:
            found = clock_path_limit(other, seen)
            if found is not None:
                limit = found if limit is None else min(limit, found)
    return limit


def kind(cell):
    """Part of the clock network that a cell belongs to."""
    if cell.startswith("fake"):
        return "SRAM"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|INV|CKINV|HB)", cell):
        return "tree cell"
    return "register"


failures = []
seen = set()
for path in arguments.slews:
    found = re.fullmatch(r"clock_slew_(\w+)_(slow|fast)\.tsv", os.path.basename(path))
    if not found:
        failures.append(f"{path}: name does not give the mode and corner")
        continue
    mode, corner = found.groups()
    seen.add((mode, corner))
    try:
        limit = clock_path_limit(os.path.join(arguments.constraints, f"{mode}.sdc"), set())
        rows = read_table(path, COLUMNS)
        slews = sorted(((number(row, "slew_ps", path), row["pin"], kind(row["cell"])) for row in rows),
                       reverse=True)
    except (Unreadable, OSError) as error:
        failures.append(str(error))
        continue

    # Judge nothing without a limit
    if limit is None:
        failures.append(f"{mode} {corner}: no set_max_transition -clock_path in the {mode} constraints")
        continue

    # Report the worst pin of each part of the network
    print(f"check_clock_slew: {mode} {corner} {len(slews)} clock pins, limit {limit:.0f} ps")
    for part in KINDS:
        pins = [(slew, pin) for slew, pin, pin_kind in slews if pin_kind == part]
        if not pins:
            failures.append(f"{mode} {corner}: no {part} pin in {os.path.basename(path)}")
            continue
        print(f"check_clock_slew:   {part:10} {len(pins):6d} pins, worst {pins[0][0]:.1f} ps at {pins[0][1]}")

    # List the pins over the limit
    over = [(slew, pin) for slew, pin, _ in slews if slew > limit]
    for slew, pin in over[:20]:
        failures.append(f"{mode} {corner}: {pin} at {slew:.1f} ps")
    if len(over) > 20:
        failures.append(f"{mode} {corner}: {len(over) - 20} more clock pins over the limit")

# Ask for every mode at both corners
for mode in arguments.modes.split(","):
    for corner in CORNERS:
        if (mode, corner) not in seen:
            failures.append(f"no clock slew table for {mode} {corner}")
finish("check_clock_slew", failures)
