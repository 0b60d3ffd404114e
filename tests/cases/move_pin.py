#!/usr/bin/env python3
"""Pin moved to the wrong edge"""

import re
import sys

# Move seq_valid from the north edge onto the west edge
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
pin = re.compile(r"(- seq_valid \+ NET seq_valid.*?\+ (?:PLACED|FIXED) \( )(\S+) (\S+)( \) )(\S+)", re.S)
if not pin.search(text):
    sys.exit("move_pin: seq_valid has no placed pin in " + source)
text = pin.sub(lambda found: f"{found.group(1)}0 {found.group(3)}{found.group(4)}{found.group(5)}", text, count=1)
with open(target, "w") as handle:
    handle.write(text)
print(f"move_pin: seq_valid moved to the west edge in {target}")
