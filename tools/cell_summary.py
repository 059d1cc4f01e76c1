#!/usr/bin/env python3
import re
import sys

count_by_cell = {}
area_by_cell = {}
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3) != "cells":
            count_by_cell[match.group(3)] = int(match.group(1))
            area_by_cell[match.group(3)] = float(match.group(2))

macros = [name for name in count_by_cell if not name.endswith(("_R", "_L", "_SL"))]
standard = [name for name in count_by_cell if name not in macros]
flops = [name for name in standard if re.match(r"(DFF|SDF)", name)]
slvt = [name for name in standard if name.endswith("_SL")]

cells = sum(count_by_cell[name] for name in standard)
print(f"standard cells   {cells}")
print(f"standard area    {sum(area_by_cell[name] for name in standard):.1f} um2")
print(f"flops            {sum(count_by_cell[name] for name in flops)}")
print(f"slvt share       {100.0 * sum(count_by_cell[name] for name in slvt) / max(cells, 1):.1f} %")
for name in macros:
    print(f"macro {name:10} {count_by_cell[name]} ({area_by_cell[name]:.1f} um2)")
