#!/usr/bin/env python3
"""Spare input moved to another group's tie"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
groups = sorted(set(re.findall(r"^ +- spare_g(\d+)_nand2_0 ", text, re.M)))
if len(groups) < 2:
    sys.exit(f"move_spare_tie: FAIL fewer than two spare groups with a NAND2 in {source}")
first, second = groups[0], groups[1]
pin = f"( spare_g{first}_nand2_0 A )"
tie = f"( spare_g{second}_tielo L )"
if text.count(pin) != 1 or text.count(tie) != 1:
    sys.exit(f"move_spare_tie: FAIL {pin} or {tie} is not on exactly one net in {source}")

# Move the first group's NAND2 input A onto the second group's tie-low net
text = text.replace(f" {pin}", "").replace(tie, f"{tie} {pin}")
with open(target, "w") as handle:
    handle.write(text)
print(f"move_spare_tie: spare_g{first}_nand2_0 A moved onto spare_g{second}_tielo in {target}")
