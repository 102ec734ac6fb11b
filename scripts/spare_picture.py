# Spare-cell groups marked on a picture of the whole die
# Run in klayout -zz with -rd image=PNG (the die from (0, 0), as
# spare_image.tcl writes it), -rd layout=DEF, -rd die_um=SIZE, -rd out=PNG
# for the marked picture and -rd plain=PNG for the unmarked one. Both are
# written with a palette of 256 colours, which keeps them to a few hundred kB.

import re

import pya

picture = pya.PixelBuffer.read_png(image)
scale = picture.width() / float(die_um)

# Group boxes from the DEF's components
groups = {}
units = None
with open(layout) as lines:
    for line in lines:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            continue
        match = re.match(r"\s*- (spare_g\d+)_\S+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            box = groups.setdefault(match.group(1), [x, y, x, y])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if not groups:
    raise RuntimeError(f"no spare cells in {layout}")

# Each group as a square of 40 um or more, drawn with a dark edge
fill = 0xffffe000
edge = 0xff000000
for x0, y0, x1, y1 in groups.values():
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half = max(20.0, (x1 - x0) / 2 + 5, (y1 - y0) / 2 + 5)
    left, right = int((cx - half) * scale), int((cx + half) * scale)
    top, bottom = int(picture.height() - (cy + half) * scale), int(picture.height() - (cy - half) * scale)
    for px in range(max(left, 0), min(right, picture.width() - 1) + 1):
        for py in range(max(top, 0), min(bottom, picture.height() - 1) + 1):
            border = px in (left, right) or py in (top, bottom)
            picture.set_pixel(px, py, edge if border else fill)

def save_small(source, target):
    if not pya.QImage(source).convertToFormat(pya.QImage.Format_Indexed8).save(target):
        raise RuntimeError(f"could not write {target}")


save_small(image, plain)
picture.write_png(out + ".rgb")
save_small(out + ".rgb", out)
print(f"{len(groups)} spare groups marked on {out}")
