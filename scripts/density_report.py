# Density of each filled layer over the L and in each window of the kit's density grid (800 um, stepping 400 um
# from the lower left of the bounding box), counted as the kit's density deck counts it: the part of a window
# outside the outline is empty. It is a report for the documents; the kit's deck, run by sign-off, judges.
# klayout -zz -r scripts/density_report.py -rd gds=FINAL.gds -rd report=density.txt -rd run=NNN
import sys

import klayout.db as db

given = globals()
WINDOW, STEP = 800.0, 400.0
# Layer: GDS layer and the datatypes that the deck adds (drawing, fill, and for Activ its mask)
LAYERS = [("Activ", 1, (0, 20, 22)), ("GatPoly", 5, (0, 22)), ("Metal1", 8, (0, 22)), ("Metal2", 10, (0, 22)),
          ("Metal3", 30, (0, 22)), ("Metal4", 50, (0, 22)), ("Metal5", 67, (0, 22)), ("TopMetal1", 126, (0, 22)),
          ("TopMetal2", 134, (0, 22))]
WINDOWED = {"Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def fail(message):
    print(f"density_report: {message}", file=sys.stderr)
    sys.exit(1)


layout = db.Layout()
layout.read(given["gds"])
top = layout.top_cells()[0]
dbu = layout.dbu
outline_index = layout.find_layer(189, 0)
if outline_index is None or top.shapes(outline_index).is_empty():
    fail("no outline on prBoundary (189/0) in the top cell")
outline = db.Region(top.shapes(outline_index))
outline.merge()
box = top.bbox()
window, step = int(round(WINDOW / dbu)), int(round(STEP / dbu))
lefts = list(range(box.left, box.right - window + 1, step)) + [box.right - window]
bottoms = list(range(box.bottom, box.top - window + 1, step)) + [box.top - window]
frames = [db.Box(left, bottom, left + window, bottom + window) for left in sorted(set(lefts)) for bottom in sorted(set(bottoms))]

lines = [f"Density of {given['gds'].split('/')[-1]}, run {given['run']} (make density-report, scripts/density_report.py)",
         f"outline {outline.area() * dbu * dbu:,.0f} um2 on prBoundary; windows of {WINDOW:.0f} um stepping {STEP:.0f} um, "
         "the part outside the outline counted empty", ""]
lines.append("Each windowed layer lists its four sparsest windows, its sparsest inside the outline and its densest. Where a")
lines.append("window holds under 25%, 'notch' gives the density that the notch's part of it must bring for 25%.")
lines.append("")
lines.append(f"{'layer':<10} {'global':>7}  {'window':<19} {'L share':>7} {'density':>8} {'over L':>7} {'notch':>7}")
for name, number, datatypes in LAYERS:
    material = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            material.insert(top.begin_shapes_rec(index))
    slit = layout.find_layer(number, 24)
    if slit is not None:
        material -= db.Region(top.begin_shapes_rec(slit))
    material = material & outline
    lines.append(f"{name:<10} {100 * material.area() / outline.area():6.2f}%")
    if name not in WINDOWED:
        continue
    rows = []
    for frame in frames:
        inside = outline & db.Region(frame)
        if inside.is_empty():
            continue
        share = inside.area() / frame.area()
        found = (material & db.Region(frame)).area()
        rows.append((found / frame.area(), share, found / inside.area(), frame))
    if not rows:
        fail(f"no window holds part of the outline on {name}")
    rows.sort(key=lambda row: row[0])
    whole = [row for row in rows if row[1] > 0.999]
    if not whole:
        fail(f"no window lies inside the outline on {name}")
    for density, share, over_l, frame in rows[:4] + whole[:1] + rows[-1:]:
        where = f"({frame.left * dbu:.2f}, {frame.bottom * dbu:.2f})"
        notch = "" if density >= 0.25 or share >= 1 else f"{100 * (0.25 - density) / (1 - share):6.2f}%"
        lines.append(f"{'':<10} {'':>7}  {where:<19} {100 * share:6.1f}% {100 * density:7.2f}% {100 * over_l:6.2f}% {notch:>7}")

with open(given["report"], "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
