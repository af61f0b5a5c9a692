#!/usr/bin/env python3
import sys

PIN = "cor_flip[0]"
SHIFT_UM = 1.2

# the first shape of one pin moved east in the abstract, in place
path = sys.argv[1]
lines = open(path).read().split("\n")
pin = None
for number, line in enumerate(lines):
    fields = line.split()
    if fields[:1] == ["PIN"]:
        pin = fields[1]
    elif fields[:1] == ["END"] and fields[1:] == [pin]:
        pin = None
    elif pin == PIN and fields[:1] == ["RECT"]:
        x1, y1, x2, y2 = fields[1:5]
        moved = [f"{float(x1) + SHIFT_UM:.3f}", y1, f"{float(x2) + SHIFT_UM:.3f}", y2]
        lines[number] = line[:line.index("RECT")] + "RECT  " + " ".join(moved) + " ;"
        print(f"{PIN}: {line.strip()} moved to {lines[number].strip()}")
        break
else:
    sys.exit(f"no shape of {PIN} in {path}")
open(path, "w").write("\n".join(lines))
