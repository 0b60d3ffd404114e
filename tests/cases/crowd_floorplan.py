#!/usr/bin/env python3
"""Floorplan crowded past a utilization"""

import re
import sys

sys.path.insert(0, "scripts")
import check_floorplan
import frozen_core

# Read the floorplan and the cell sizes as the floorplan check does
source, target, share, platform = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
cells = check_floorplan.read_lef_cells(platform)
used = 0.0
for item in check_floorplan.read_def(source)["components"].values():
    if frozen_core.kind(cells[item["master"]]["class"]):
        width, height = cells[item["master"]]["size"]
        used += width * height

# Add unplaced flops until cells and SRAMs fill the share of the frozen core
cell = "DFFHQNx1_ASAP7_75t_R"
cell_area = cells[cell]["size"][0] * cells[cell]["size"][1]
core_area = frozen_core.CORE_AREA_UM2
count = max(0, int((share * core_area - used) / cell_area) + 1)
with open(source) as handle:
    text = handle.read()
components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
if not components:
    sys.exit("crowd_floorplan: no components in " + source)
added = "".join(f"\n- crowd_{index} {cell} ;" for index in range(count))
text = text.replace(components.group(0), f"COMPONENTS {int(components.group(1)) + count} ;{added}", 1)
with open(target, "w") as handle:
    handle.write(text)
print(f"crowd_floorplan: {count} copies of {cell} added, {100 * (used + count * cell_area) / core_area:.2f}% "
      f"of the core in {target}")
