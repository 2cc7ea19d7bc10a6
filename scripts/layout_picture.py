import struct
import sys
import zlib

shape_file, png_file, pixels_per_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
shapes = [line.split() for line in open(shape_file)]
die = [int(value) for value in shapes[0][1:]]
width = int((die[2] - die[0]) / 1000 * pixels_per_um) + 1
height = int((die[3] - die[1]) / 1000 * pixels_per_um) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]

# colours by unit, macros outlined
palette = [(210, 90, 60), (60, 160, 80), (170, 80, 190), (60, 110, 200), (200, 160, 40), (40, 170, 170), (120, 120, 120)]
fixed = {"blockage": (235, 228, 190), "macro": (150, 165, 215), "cell": (150, 150, 150), "flop": (90, 90, 90), "pin": (200, 0, 0), "drc": (0, 0, 0)}
kinds = []
for shape in shapes[1:]:
    if shape[0] not in fixed and shape[0] not in kinds:
        kinds.append(shape[0])
colour = dict(fixed)
for number, kind in enumerate(sorted(kinds)):
    colour[kind] = palette[number % len(palette)]


def fill(box, rgb, outline=False):
    x0, y0, x1, y1 = [(box[i] - die[i % 2]) / 1000 * pixels_per_um for i in range(4)]
    left, right = max(0, int(x0)), min(width, max(int(x1), int(x0) + 1))
    bottom, top = max(0, int(y0)), min(height, max(int(y1), int(y0) + 1))
    for y in range(bottom, top):
        row = image[height - 1 - y]
        for x in range(left, right):
            if not outline or y in (bottom, top - 1) or x in (left, right - 1):
                row[x] = rgb


order = ["blockage", "macro"] + sorted(kinds) + ["cell", "flop", "pin", "drc"]
for kind in order:
    for shape in shapes[1:]:
        if shape[0] == kind:
            box = [int(value) for value in shape[1:]]
            fill(box, colour[kind])
            if kind == "macro":
                fill(box, (20, 20, 80), outline=True)

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{png_file}: {width} x {height} pixels, units {', '.join(sorted(kinds))}")
