#!/usr/bin/env python3
"""Signal pins of a released layout"""

import sys

# Copy the header through the die area, and the signal pins, of a routed DEF
source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
header = []
for line in lines:
    header.append(line)
    if line.startswith("DIEAREA"):
        break
else:
    sys.exit(f"def_pins: FAIL {source} has no die area")
starts = [index for index, line in enumerate(lines) if line.startswith("PINS ")]
if len(starts) != 1 or "END PINS" not in lines:
    sys.exit(f"def_pins: FAIL {source} has no single PINS section")
pins = []
for line in lines[starts[0] + 1:lines.index("END PINS")]:
    if line.strip().startswith("- "):
        pins.append([line])
    else:
        pins[-1].append(line)
signals = [pin for pin in pins if "+ SPECIAL" not in pin[0]]
if not signals:
    sys.exit(f"def_pins: FAIL {source} has no signal pins")
body = [line for pin in signals for line in pin]
open(target, "w").write("\n".join(header + [f"PINS {len(signals)} ;"] + body + ["END PINS", "END DESIGN", ""]))
print(f"def_pins: {len(signals)} signal pins of {source} written to {target}")
