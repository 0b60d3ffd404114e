#!/usr/bin/env python3
"""Read data with two bits swapped"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the D net of hrdata[1] and hrdata[2]
# Bits 1 and 2 differ in the read sweep's words, so the swap shows in every
# read.
pattern = r"(\\u_ahb_slave\.hrdata\[{}\]\S* +\([^;]*?\.D\()([^)]*)(\))"
first = re.search(pattern.format(1), text)
second = re.search(pattern.format(2), text)
if not first or not second:
    sys.exit(f"swap_read_bits: no hrdata[1] or hrdata[2] flop in {source}")

# Swap the nets, the later one first so the earlier offsets hold
swaps = sorted([(first, second.group(2)), (second, first.group(2))], key=lambda swap: -swap[0].start(2))
for match, net in swaps:
    text = text[:match.start(2)] + net + text[match.end(2):]
open(target, "w").write(text)
print(f"swap_read_bits: hrdata[1] now takes {second.group(2)} and hrdata[2] takes {first.group(2)}")
