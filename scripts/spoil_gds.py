# Copy of a GDS with one box added to the top cell on a clear spot of a layer; layer=none only rewrites it.
# klayout -b -r scripts/spoil_gds.py -rd source=A.gds -rd target=B.gds -rd top=CELL -rd layer=1/0
import sys

import klayout.db as db

given = globals()
layout = db.Layout()
layout.read(given["source"])
top = layout.cell(given.get("top", "dalry_eca"))
if top is None:
    print("spoil_gds: no top cell", file=sys.stderr)
    sys.exit(1)

if given["layer"] != "none":
    layer, datatype = (int(number) for number in given["layer"].split("/"))
    index = layout.layer(layer, datatype)
    side = int(round(2.0 / layout.dbu))
    step = int(round(10.0 / layout.dbu))
    outline = top.bbox()
    spot = None

    # Nearest clear spot to the centre on a 10 um grid, so the new box overlaps nothing of its layer
    centre = outline.center()
    candidates = [db.Box(x, y, x + side, y + side)
                  for x in range(outline.left + step, outline.right - step, step)
                  for y in range(outline.bottom + step, outline.top - step, step)]
    candidates.sort(key=lambda box: box.center().distance(centre))
    for box in candidates:
        if top.begin_shapes_rec_touching(index, box).at_end():
            spot = box
            break
    if spot is None:
        print(f"spoil_gds: no clear spot on {layer}/{datatype}", file=sys.stderr)
        sys.exit(1)
    top.shapes(index).insert(spot)
    print(f"spoil_gds: box added on {layer}/{datatype} at {spot.to_dtype(layout.dbu)}")

layout.write(given["target"])
print(f"spoil_gds: wrote {given['target']}")
