# Marks the cells whose names start with PREFIX on a layout picture: a red
# square at each, placed by the die's outline, which is the extent of the
# picture's lit pixels.
import os
import re
import pya

image = pya.PixelBuffer.read_png(os.environ["IMAGE_FILE"])
prefix = os.environ.get("PREFIX", "")

# or the cells named in the first column of a list, such as the used spares
names = None
if os.environ.get("NAMES_FILE"):
    with open(os.environ["NAMES_FILE"]) as listing:
        names = {line.split("\t")[0] for line in listing if line.strip() and not line.startswith(("#", "instance"))}
    if not names:
        raise SystemExit("no cell names in " + os.environ["NAMES_FILE"])

die = None
places = []
with open(os.environ["DEF_FILE"]) as handle:
    units = 1000.0
    statement = ""
    in_components = False
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [float(value) / units for value in match.groups()]
        if re.match(r"\s*COMPONENTS ", line):
            in_components = True
            continue
        if re.match(r"\s*END COMPONENTS", line):
            break
        if not in_components:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        statement = ""
        if match and (match.group(1) in names if names is not None else match.group(1).startswith(prefix)):
            places.append((float(match.group(2)) / units, float(match.group(3)) / units))

# the die's outline in pixels
left, right, top, bottom = image.width(), 0, image.height(), 0
for y in range(image.height()):
    for x in range(image.width()):
        if image.pixel(x, y) & 0xffffff:
            left, right = min(left, x), max(right, x)
            top, bottom = min(top, y), max(bottom, y)
scale_x = (right - left) / (die[2] - die[0])
scale_y = (bottom - top) / (die[3] - die[1])

red = 0xffff2020
for x, y in places:
    column = int(left + (x - die[0]) * scale_x)
    row = int(bottom - (y - die[1]) * scale_y)
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if 0 <= column + dx < image.width() and 0 <= row + dy < image.height():
                image.set_pixel(column + dx, row + dy, red)
image.write_png(os.environ["MARKED_FILE"])
print("marked %d cells" % len(places))
