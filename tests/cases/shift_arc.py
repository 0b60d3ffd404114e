#!/usr/bin/env python3
"""Timing model with one arc moved"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("model", help="Liberty model as written")
parser.add_argument("output", help="copy with the arc moved")
parser.add_argument("pin", help="pin of the arc, such as seq_data[0]")
parser.add_argument("timing_type", help="timing type of the arc, such as setup_rising")
parser.add_argument("shift_ps", type=float, help="added to every value of the arc's tables")
arguments = parser.parse_args()

with open(arguments.model) as model:
    lines = model.read().split("\n")

# Find the pin, then its timing group of the given type
pin_line = next((number for number, line in enumerate(lines)
                 if line.strip() == f'pin("{arguments.pin}") {{'), None)
if pin_line is None:
    sys.exit(f"shift_arc: no pin {arguments.pin} in {arguments.model}")
type_line = next((number for number in range(pin_line, len(lines))
                  if lines[number].strip() == f"timing_type : {arguments.timing_type};"), None)
if type_line is None:
    sys.exit(f"shift_arc: no {arguments.timing_type} arc on {arguments.pin}")

# Add the shift to every number of the group's tables
# The group ends at the first line that closes a timing group.
changed = 0
number = type_line + 1
while not lines[number].startswith("      }"):
    if "values(" in lines[number] or lines[number].startswith(' "'):
        lines[number] = re.sub(r"-?\d+(\.\d+)?",
                               lambda value: f"{float(value.group(0)) + arguments.shift_ps:g}", lines[number])
        changed += 1
    number += 1
if not changed:
    sys.exit(f"shift_arc: the {arguments.timing_type} arc on {arguments.pin} has no table")

with open(arguments.output, "w") as output:
    output.write("\n".join(lines))
print(f"shift_arc: {arguments.timing_type} of {arguments.pin} moved by {arguments.shift_ps:g} ps "
      f"in {changed} table lines, written to {arguments.output}")
