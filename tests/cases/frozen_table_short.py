#!/usr/bin/env python3
# a copy of the frozen table with its last removed cell left out
import sys

lines = open(sys.argv[1]).read().splitlines()
names = [index for index, line in enumerate(lines) if line.startswith("  '")]
if not names:
    raise SystemExit("frozen table case: no names in " + sys.argv[1])
del lines[names[-1]]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
