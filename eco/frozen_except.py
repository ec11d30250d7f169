#!/usr/bin/env python3
"""Print the B0 configuration's [frozen] except list from an ECO's change report."""
import sys

moved = []
with open(sys.argv[1]) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "moved":
            moved.append(fields[1].replace("\\", ""))
if not moved:
    sys.exit(f"{sys.argv[1]}: no moved cells")

lines = []
line = "except = ["
for name in moved:
    item = f'"{name}", '
    if len(line) + len(item) > 100:
        lines.append(line.rstrip())
        line = "          "
    line += item
lines.append(line.rstrip(", ") + "]")
print("\n".join(lines))
