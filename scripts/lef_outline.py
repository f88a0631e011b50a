#!/usr/bin/env python3
"""Turns the router's box abstract of the block into one of its outline, taken from the final layout's DIEAREA:
an OVERLAP polygon of the outline, and obstructions over it on Metal1 to TopMetal1 that leave the notch and
TopMetal2 free.

lef_outline.py BOX.lef FINAL.def OUT.lef"""
import re
import sys

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def outline(def_text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", def_text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", def_text)
    if not units or not area:
        sys.exit("lef_outline: no UNITS or DIEAREA in the layout")
    points = [(int(x) / int(units.group(1)), int(y) / int(units.group(1)))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def slabs(points):
    """Rectangles that make up a rectilinear polygon, one band of y at a time, equal bands merged."""
    edges = [(a[0], min(a[1], b[1]), max(a[1], b[1]))
             for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        for left, right in zip(crossings[::2], crossings[1::2]):
            last = next((r for r in rectangles if r[3] == low and r[0] == left and r[2] == right), None)
            if last:
                last[3] = high
            else:
                rectangles.append([left, low, right, high])
    return rectangles


def inside(rectangles, x, y):
    return any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles)


box_path, def_path, target = sys.argv[1:4]
text = open(box_path).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
obstruction = re.search(r"(?ms)^  OBS\n.*?^  END\n", text)
if not size or not obstruction:
    sys.exit("lef_outline: no SIZE or OBS in the abstract")
width, height = float(size.group(1)), float(size.group(2))
points = outline(open(def_path).read())
xs, ys = [x for x, _ in points], [y for _, y in points]
if (min(xs), min(ys), max(xs), max(ys)) != (0.0, 0.0, width, height):
    sys.exit(f"lef_outline: the layout's outline {min(xs)} {min(ys)} {max(xs)} {max(ys)} is not the abstract's {width} x {height}")
rectangles = slabs(points)

# A pin shape whose middle lies in the box but off the outline could never be reached
for pin, body in re.findall(r"(?ms)^  PIN (\S+)\n(.*?)^  END \1\n", text):
    for corners in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body):
        x0, y0, x1, y1 = map(float, corners)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if 0 < x < width and 0 < y < height and not inside(rectangles, x, y):
            sys.exit(f"lef_outline: pin {pin} at {x:g} {y:g} lies off the outline")

# What the chip's fill may do over the block, for whoever reads the abstract
FILL_NOTE = ["  # Fill over the block: the block carries its own fill on Activ, GatPoly and Metal1 to TopMetal1, so the",
             "  # chip adds none inside the L on those layers. TopMetal2 is free: the chip's straps and its fill there",
             "  # must cover 25% to 70% of the L (the kit's TM2.c and TM2.d)."]
lines = FILL_NOTE + ["  OBS", "    LAYER OVERLAP ;",
         "     POLYGON " + " ".join(f"{microns(x)} {microns(y)}" for x, y in points) + " ;"]
for layer in OBSTRUCTED:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"     RECT {' '.join(microns(value) for value in r)} ;" for r in rectangles]
lines.append("  END\n")
open(target, "w").write(text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():])
free = width * height - sum((r[2] - r[0]) * (r[3] - r[1]) for r in rectangles)
print(f"lef_outline: {width:g} x {height:g} um with {len(points)} corners, {free:.1f} um2 left free as "
      f"{len(rectangles)} obstructions a layer")
