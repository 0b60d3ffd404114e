#!/usr/bin/env python3
"""Layout without one spare group"""

import csv
import re
import sys

PREFERENCE = {"edge": 0, "channel": 0, "flank": 1, "interior": 2}

# Choose a core group that alone covers some cells, at an edge or channel first
source, table, target, expected = sys.argv[1:5]
try:
    with open(table) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")
                if row["role"] == "core" and row["rule"] == "core" and int(row["sole_cover"]) > 0]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"drop_spare_group: FAIL cannot read the groups in {table}: {error}")
if not rows:
    sys.exit(f"drop_spare_group: FAIL no core group in {table} alone covers a cell")
rows.sort(key=lambda row: (PREFERENCE[row["place"]], -int(row["sole_cover"])))
chosen = rows[0]
prefix = f"spare_g{chosen['group']}_"
print(f"drop_spare_group: group {chosen['group']} ({chosen['place']}) alone covers {chosen['sole_cover']} cells")

# Drop its components and their connections
with open(source) as handle:
    text = handle.read()
head, tail = text.split("\nEND COMPONENTS\n", 1)
component = re.compile(rf"^ +- {prefix}\S+ [^;\n]*;\n", re.M)
dropped = len(component.findall(head))
if dropped == 0:
    sys.exit(f"drop_spare_group: FAIL no component {prefix}* in {source}")
head = component.sub("", head)
head = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - dropped} ;", head,
              count=1, flags=re.M)
text = head + "\nEND COMPONENTS\n" + re.sub(rf" \( {prefix}\S+ \S+ \)", "", tail)
with open(target, "w") as handle:
    handle.write(text)
with open(expected, "w") as handle:
    handle.write("\n".join(chosen["cells"].split()) + "\n")
print(f"drop_spare_group: {dropped} cells dropped in {target}, the uncovered cells listed in {expected}")
