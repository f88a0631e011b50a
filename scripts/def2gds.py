# Streams the routed DEF to GDS with the kit's cell and SRAM layouts.
# klayout -zz -r scripts/def2gds.py -rd routed=ROUTED.def -rd out=FINAL.gds -rd lefs="A.lef B.lef" -rd layouts="C.gds D.gds" -rd layer_map=LAYERS.map
import sys

import klayout.db as db

given = globals()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = given["layer_map"]
config.lef_files = given["lefs"].split()
config.read_lef_with_def = False
config.macro_layout_files = given["layouts"].split()
# Every cell is taken from its drawn layout, never from its LEF abstract
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(given["routed"], options)
tops = layout.top_cells()

# sys.exit with a message ends KLayout with status 0, so every failure prints and exits with 1
def fail(message):
    print(f"def2gds: {message}", file=sys.stderr)
    sys.exit(1)


if len(tops) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# A placed cell that no layout filled would leave a hole in the GDS
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    fail(f"cells with no layout: {', '.join(empty[:10])}")

layout.write(given["out"])
print(f"def2gds: wrote {given['out']}, {len(top.called_cells())} cells under {top.name}")
