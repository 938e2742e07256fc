#!/usr/bin/env python3
"""Abstract with one pin moved"""

import re
import sys

# Copy an abstract, moving the first shape of the named pin one site east
source, target, pin = sys.argv[1:4]
lines = open(source).read().splitlines(keepends=True)
inside = False
for index, line in enumerate(lines):
    if line.strip() == f"PIN {pin}":
        inside = True
    elif inside and line.strip().startswith("RECT"):
        numbers = line.split()[1:5]
        moved = [f"{float(numbers[0]) + 0.054:.3f}", numbers[1], f"{float(numbers[2]) + 0.054:.3f}", numbers[3]]
        lines[index] = re.sub(r"RECT .*;", f"RECT {' '.join(moved)} ;", line)
        print(f"abstract_pin_moved: {pin} moved from {' '.join(numbers)} to {' '.join(moved)}")
        break
open(target, "w").writelines(lines)
