# Picture of where the fill stage drew fill: Metal3 and TopMetal1 fill, Activ fill, the macros and the L.
# klayout -zz -r scripts/fill_image.py -rd gds=FINAL.gds -rd image=fill.png -rd run=NNN
import os
import sys

import klayout.db as db
import klayout.lay as lay

given = globals()
layout = db.Layout()
layout.read(given["gds"])
top = layout.top_cells()[0]

# The picture's own layout: the top cell's fill and outline, and a box for each macro, with no cells below
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = [((189, 0), 0x000000, "outline"), ((1000, 0), 0xa0a0a0, "macros"), ((30, 22), 0x2060d0, "Metal3 fill"),
          ((126, 22), 0xe08020, "TopMetal1 fill"), ((1, 22), 0xd02020, "Activ fill")]
for (number, datatype), colour, name in layers:
    target = canvas.shapes(picture.layer(number, datatype))
    if name == "macros":
        for instance in top.each_inst():
            if instance.cell.name.startswith("RM_IHPSG13_"):
                target.insert(instance.bbox())
        continue
    index = layout.find_layer(number, datatype)
    if index is None or top.shapes(index).is_empty():
        print(f"fill_image: nothing on {number}/{datatype} ({name})", file=sys.stderr)
        sys.exit(1)
    target.insert(top.shapes(index))
scratch = given["image"] + ".gds"
picture.write(scratch)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier_levels = 1
view.clear_layers()
for (number, datatype), colour, name in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(given["image"], 800, 975)
os.remove(scratch)
print(f"fill_image: wrote {given['image']} (run {given['run']})")
