"""Logic cells and area of one synthesized unit, buffers, ties and macros left out."""

import re
import sys

SKIPPED = ("sg13g2_buf_", "sg13g2_tiehi", "sg13g2_tielo", "RM_IHPSG13_")

text = open(sys.argv[1]).read()
unit = sys.argv[2]
cells = 0
flops = 0
found = False
for count, cell in re.findall(r"^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(sg13g2_\w+|RM_\w+)\s*$", text, re.M):
    found = True
    if cell.startswith(SKIPPED):
        continue
    cells += int(count)
    if "df" in cell:
        flops += int(count)
if not found:
    sys.exit(f"{unit}: no cells in the statistics")
print(f"{unit:16s} {cells:8d} cells {flops:6d} flops")
