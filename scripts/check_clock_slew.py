#!/usr/bin/env python3
"""Slew on the clock paths"""

import argparse
import os
import re

from figures import Unreadable, finish, number, read_table

COLUMNS = ["pin", "slew_ps"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--constraints", required=True, help="folder of the mode constraints")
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


failures = []
for path in arguments.slews:
    found = re.fullmatch(r"clock_slew_(\w+)_(slow|fast)\.tsv", os.path.basename(path))
    if not found:
        failures.append(f"{path}: name does not give the mode and corner")
        continue
    mode, corner = found.groups()
    try:
        limit = clock_path_limit(os.path.join(arguments.constraints, f"{mode}.sdc"), set())
        slews = sorted(((number(row, "slew_ps", path), row["pin"]) for row in read_table(path, COLUMNS)),
                       reverse=True)
    except (Unreadable, OSError) as error:
        failures.append(str(error))
        continue
    limit_text = f"limit {limit:.0f} ps" if limit is not None else "no clock-path limit in the constraints"
    print(f"check_clock_slew: {mode} {corner} {len(slews)} clock pins, worst {slews[0][0]:.1f} ps "
          f"at {slews[0][1]}, {limit_text}")
    if limit is None:
        continue
    over = [(slew, pin) for slew, pin in slews if slew > limit]
    for slew, pin in over[:20]:
        failures.append(f"{mode} {corner}: {pin} at {slew:.1f} ps")
    if len(over) > 20:
        failures.append(f"{mode} {corner}: {len(over) - 20} more clock pins over the limit")
finish("check_clock_slew", failures)
