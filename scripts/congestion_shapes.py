"""Overflowing global-route cells of a congestion report, as shapes for
layout_picture.py: python3 congestion_shapes.py REPORT >> SHAPES"""
import re
import sys

text = open(sys.argv[1]).read()
found = re.findall(r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
if not found:
    sys.exit(f"no overflow entries in {sys.argv[1]}")
for overflow, *box in found:
    if int(overflow) > 0:
        print("pin", *(round(float(value) * 1000) for value in box))
