#!/usr/bin/env python3
"""Copy of an abstract with in_hard[0] one M4 track (48 nm) south, onto the
free track between it and in_rel[0]."""
import os
import re
import sys

source, copy = sys.argv[1:3]
if not os.path.isfile(source):
    sys.exit(f'lef_moved_pin: no abstract {source}')
text = open(source).read()
block = re.search(r'^  PIN in_hard\[0\]\n.*?^  END in_hard\[0\]\n', text, re.M | re.S)
if not block:
    sys.exit(f'lef_moved_pin: no pin in_hard[0] in {source}')


def moved(rect):
    x_low, y_low, x_high, y_high = (float(value) for value in rect.group(1).split())
    return f'RECT  {x_low:g} {y_low - 0.048:.3f} {x_high:g} {y_high - 0.048:.3f} ;'


pin, count = re.subn(r'RECT\s+(\S+ \S+ \S+ \S+) ;', moved, block.group(0))
if count != 1:
    sys.exit(f'lef_moved_pin: in_hard[0] has {count} rectangles, expected 1')
open(copy, 'w').write(text[:block.start()] + pin + text[block.end():])
print(f'lef_moved_pin: in_hard[0] moved 0.048 um south in {copy}')
