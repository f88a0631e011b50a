# Fill stage: the routed GDS filled on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, with the block's outline on
# prBoundary. TopMetal2 is left to the chip.
# klayout -zz -r flow/fill.py -rd routed=ROUTED.gds -rd out=FINAL.gds -rd rules=TECH.json -rd shapes=FILL.tsv
import json
import sys

import klayout.db as db

given = globals()


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


layout = db.Layout()
layout.read(given["routed"])
if len(layout.top_cells()) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in layout.top_cells()]}")
top = layout.top_cells()[0]
dbu = layout.dbu
rules = json.load(open(given["rules"]))["drc_rules"]


def units(microns):
    return int(round(microns / dbu))


def drawn(number, datatypes=(0, 2), skip_macros=False):
    """The merged shapes of a layer over the whole hierarchy, drawing and pin purposes."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_macros:
            shapes.unselect_cells("RM_IHPSG13_*")
        region.insert(shapes)
    region.merge()
    return region


# Outline
# The routed GDS carries the DEF's die area, the L, on prBoundary's datatype 4. The kit's density rules measure
# against prBoundary drawing, so the L is drawn there too; without it they would count the notch as empty block.
die = db.Region(top.shapes(layout.layer(189, 4)))
die.merge()
if die.count() != 1 or die.area() == 0:
    fail(f"expected the die area as one polygon on 189/4, found {die.count()}")
top.shapes(layout.layer(189, 0)).insert(die)
outline_area = die.area()

# Cells and macros
# The routed GDS also holds every via as a cell, which is no placed cell
cells = db.Region()
macros = db.Region()
placed = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_"):
        cells.insert(instance.bbox())
        placed += 1
    elif name.startswith("RM_IHPSG13_"):
        cells.insert(instance.bbox())
        macros.insert(instance.bbox())
        placed += 1
cells.merge()
macros.merge()
if macros.count() != 9:
    fail(f"expected nine SRAM macros, found {macros.count()}")
print(f"fill: {die.area() * dbu * dbu / 1e6:.4f} mm2 inside the outline, {macros.count()} macros, "
      f"{placed} placed cells")

trans = drawn(26, (0,))
scratch = layout.create_cell("fill_scratch")
report = []


def place(region, layer, width, height, space, name, grid=True):
    """Boxes of width by height at a pitch of size plus space, wherever one fits wholly inside region: on one grid
    over the block, or else on a grid fitted to each piece of region."""
    cell = layout.create_cell(name)
    target = layout.layer(layer, 22)
    cell.shapes(target).insert(db.Box(0, 0, units(width), units(height)))
    scratch.fill_region(region, cell.cell_index(), db.Box(0, 0, units(width), units(height)),
                        db.Vector(units(width + space), 0), db.Vector(0, units(height + space)), db.Point(0, 0) if grid else None,
                        None, db.Vector(0, 0), None)
    boxes = db.Region()
    boxes.insert(scratch.begin_shapes_rec(target))
    scratch.clear()
    return boxes


def spaced(boxes, space):
    """boxes less every box that lies closer than space to another, as can happen where the grids of two gaps
    meet: each box grown by half of space must stay alone."""
    boxes = boxes.dup()
    boxes.merged_semantics = False
    alone = boxes.sized(units(space) // 2 - 1).merged().interacting(boxes, 1, 1)
    kept = boxes.inside(alone)
    return kept, boxes.count() - kept.count()


def keep(name, value):
    """A keep-out of ours, never below the kit's rule of that name."""
    if value < rules[name]:
        fail(f"{value} um is below the kit's {name} of {rules[name]} um")
    return value


def record(name, number, before, added):
    report.append((name, number, before, added))
    print(f"fill: {name:<9} {added.count():>8} shapes, density {100 * (before & die).area() / outline_area:5.1f}% "
          f"-> {100 * ((before + added) & die).area() / outline_area:6.2f}% of the outline")


# Activ and GatPoly
# Device layers go only where no cell is, so the fill never lies over a cell: in the macros' halos, the channels
# and the strip between the rows and the outline. They keep 1.1 um from the outline, the largest of their rules'
# distances to another block's drawn shapes. The kit's Activ fill square goes at the kit's Activ fill spacing
# rather than at its recommended pitch, since the block has little room for it, and smaller squares fill what is
# left. GatPoly keeps its distance from the Activ fill as from Activ.
device_edge = keep("AFil_c", 1.1)
device_inside = die.sized(-units(device_edge))
activ_free = device_inside - cells.sized(units(keep("AFil_c", 1.1))) - trans.sized(units(rules["AFil_e"]))
activ_large = place(activ_free, 1, rules["AFil_size_x"], rules["AFil_size_y"], rules["AFil_b"], "fill_activ_large")
activ_rest = activ_free - activ_large.sized(units(rules["AFil_b"]))
activ_small = place(activ_rest, 1, 1.4, 1.4, rules["AFil_b"], "fill_activ_small", grid=False)
activ_fill, dropped = spaced(activ_large + activ_small, rules["AFil_b"])
print(f"fill: Activ     {dropped} shapes dropped that came closer than {rules['AFil_b']} um to another")
record("Activ", 1, drawn(1, (0,)), activ_fill)

gatpoly_free = (device_inside - cells.sized(units(keep("GFil_d", 1.1))) - activ_fill.sized(units(rules["GFil_d"]))
                - trans.sized(units(rules["GFil_f"])))
gatpoly_fill = place(gatpoly_free, 5, rules["GFil_size_x"], rules["GFil_size_y"], rules["GFil_space"], "fill_gatpoly")
record("GatPoly", 5, drawn(5, (0,)), gatpoly_fill)

# Windows at the notch
# The density rules count the part of a window outside the outline as empty. Where a window of the rules' grid
# (800 um, stepping 400 um from the lower left of the box) has more than a fifth of its area in the AFE's notch,
# its share of the L gets the denser metal fill below.
window, step = units(rules["MFil_h_w"]), units(rules["MFil_h_w"] / 2)
box = top.bbox()
notch = db.Region(box) - die
near_notch = db.Region()
for left in range(box.left, box.right - window + step, step):
    for bottom in range(box.bottom, box.top - window + step, step):
        frame = db.Region(db.Box(left, bottom, left + window, bottom + window))
        if (frame & notch).area() > frame.area() / 5:
            near_notch += frame & die
near_notch.merge()
print(f"fill: {near_notch.area() * dbu * dbu / 1e6:.4f} mm2 of the L lie in windows with over a fifth of their area in the notch")

# Metal1 to Metal5
# Each layer takes the kit's recommended fill shape, turned on alternate layers as the flow's fill settings turn
# it, at the json's 0.6 um fill spacing, and then small squares in what is left, on a grid fitted to each gap and a
# little over the deck's 0.42 um between fill shapes, so that two rows fit between the rails. The fill keeps
# KEEPOUT from every shape of its own layer to bound the capacitance that it adds to signal wires, and on Metal1,
# where the wires are mostly the cells' own, only the deck's 0.42 um. Near the notch every layer keeps only the
# 0.42 um and the bars go at the small squares' spacing. The macros block Metal1 to Metal4 and get no fill on them.
KEEPOUT = {"Metal1": 0.42, "Metal2": 0.6, "Metal3": 0.6, "Metal4": 0.6, "Metal5": 0.6}
DENSE_KEEPOUT = 0.42
SMALL = 1.0
SMALL_SPACE = 0.45
metal_edge = 0.6
metal_inside = die.sized(-units(metal_edge))
for level, (name, number) in enumerate([("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)], 1):
    metal = drawn(number, skip_macros=level <= 4)
    blocked = trans.sized(units(rules["MFil_d"]))
    if level <= 4:
        blocked += macros
    free = metal_inside - near_notch - metal.sized(units(keep("MFil_c", KEEPOUT[name]))) - blocked.sized(units(KEEPOUT[name]))
    dense_free = (metal_inside & near_notch) - metal.sized(units(keep("MFil_c", DENSE_KEEPOUT))) - blocked.sized(units(DENSE_KEEPOUT))
    width, height = rules["MFil_size_x"], rules["MFil_size_y"]
    if level % 2:
        width, height = height, width
    space = rules["MFil_b"]
    large = place(free, number, width, height, space, f"fill_{name}_large")
    dense = place(dense_free, number, width, height, SMALL_SPACE, f"fill_{name}_dense")
    rest = (free - large.sized(units(space))) + (dense_free - dense.sized(units(SMALL_SPACE)))
    small = place(rest, number, SMALL, SMALL, SMALL_SPACE, f"fill_{name}_small", grid=False)
    metal_fill, dropped = spaced(large + dense + small, SMALL_SPACE)
    print(f"fill: {name:<9} {dropped} shapes dropped that came closer than {SMALL_SPACE} um to another")
    record(name, number, metal if level == 5 else drawn(number), metal_fill)

# TopMetal1
# The kit's fill shape at a little over its 3 um spacing, which the kit's own fill script also widens.
tm1 = drawn(126)
# It keeps TM1Fil.c's 3 um from the outline too, as from another block's TopMetal1 at its edge.
tm1_free = die.sized(-units(rules["TM1Fil_c"])) - tm1.sized(units(rules["TM1Fil_c"])) - trans.sized(units(rules["TM1Fil_d"]))
tm1_fill = place(tm1_free, 126, rules["TM1Fil_size_x"], rules["TM1Fil_size_y"], rules["TM1Fil_b"] + 0.1, "fill_topmetal1")
record("TopMetal1", 126, tm1, tm1_fill)

# Into the top cell, flat, and the fill's own cells out of the layout
for name, number, before, added in report:
    top.shapes(layout.layer(number, 22)).insert(added)
for cell in [layout.cell(name) for name in ["fill_scratch"] + [f"fill_{suffix}" for suffix in
             ("activ_large", "activ_small", "gatpoly", "topmetal1", *(f"{metal}_{size}" for metal in KEEPOUT for size in ("large", "dense", "small")))]]:
    layout.delete_cell(cell.cell_index())
if len(layout.top_cells()) != 1:
    fail(f"the fill left cells beside the top cell: {[cell.name for cell in layout.top_cells()]}")

with open(given["shapes"], "w") as table:
    for name, number, before, added in report:
        for box in added.each():
            bbox = box.bbox()
            table.write(f"{name}\t{bbox.left * dbu:.3f}\t{bbox.bottom * dbu:.3f}\t{bbox.right * dbu:.3f}\t{bbox.top * dbu:.3f}\n")

layout.write(given["out"])
print(f"fill: wrote {given['out']} and {given['shapes']}")
