import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
marked = parser.add_mutually_exclusive_group(required=True)
marked.add_argument("--cells", help="the ECO's cell report, lines 'added NAME CELL'")
marked.add_argument("--prefix", help="mark the cells whose names start so, such as spare_")
parser.add_argument("--grow", type=float, default=0.0, help="um added round each marked cell, so that it shows")
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
parser.add_argument("--scale", type=float, default=16.0, help="pixels per um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

added = {line.split()[1] for line in open(args.cells) if line.startswith("added ")} if args.cells else set()

# PLACED CELLS
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
x1, y1, x2, y2 = args.area
width = int((x2 - x1) * args.scale)
height = int((y2 - y1) * args.scale)
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    left, bottom, right, top = box
    for row in range(max(0, int((y2 - top) * args.scale)), min(height, int((y2 - bottom) * args.scale) + 1)):
        for column in range(max(0, int((left - x1) * args.scale)), min(width, int((right - x1) * args.scale) + 1)):
            image[row][column] = colour


new_boxes = []
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
    name, cell, x, y, orient = match.groups()
    if cell not in sizes or cell.startswith(("FILLER", "TAPCELL")):
        continue
    w, h = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = (int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
    if box[2] < x1 or box[0] > x2 or box[3] < y1 or box[1] > y2:
        continue
    if name in added or (args.prefix and name.startswith(args.prefix)):
        new_boxes.append((box[0] - args.grow, box[1] - args.grow, box[2] + args.grow, box[3] + args.grow))
    elif cell == "drr_slab":
        fill(box, (225, 225, 240))
    else:
        fill(box, (150, 150, 150))
for box in new_boxes:
    fill(box, (220, 30, 30))

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{len(new_boxes)} marked cells drawn in red, {width} x {height} pixels")
