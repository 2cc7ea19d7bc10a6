"""Violations of a detailed-route DRC report (detailed_route -output_drc), as
shapes of kind drc for layout_picture.py, each grown to at least GROW um a side so that
it shows at the picture's scale:
python3 drc_shapes.py REPORT [GROW] >> SHAPES"""
import re
import sys

text = open(sys.argv[1]).read()
grow = float(sys.argv[2]) if len(sys.argv) > 2 else 1.0
found = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer", text)
if not found:
    sys.exit(f"no violation boxes in {sys.argv[1]}")
entries = text.count("violation type:")
if entries != len(found):
    sys.exit(f"{sys.argv[1]}: {entries} violations but {len(found)} boxes read")
for box in found:
    x0, y0, x1, y1 = (float(value) for value in box)
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = max(x1 - x0, grow) / 2, max(y1 - y0, grow) / 2
    print("drc", *(round(value * 1000) for value in (cx - half_x, cy - half_y, cx + half_x, cy + half_y)))
