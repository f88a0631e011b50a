# Layer-by-layer XOR of a metal ECO's GDS against its base, judged mask by mask.
# klayout -b -r scripts/gds_xor.py -rd base=A.gds -rd new=B.gds -rd top=CELL -rd held="Metal5 ..." -rd report=R.txt
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

given = globals()
base_path = given["base"]
new_path = given["new"]
top_name = given.get("top", "dalry_eca")
report_path = given["report"]
threads = int(given.get("threads", "4"))
tile_um = float(given.get("tile", "100"))
layer_table = given.get("layers") or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                  "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

ECO_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
ALWAYS_HELD = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
held = list(dict.fromkeys(ALWAYS_HELD + given.get("held", "").split()))

RULE = """\
Rule: a metal-only ECO may change the masks Metal1 to Metal5 and Via1 to Via4 and nothing else. Every
other layer of the kit's layer table is base and frozen, marker and boundary layers included. TopVia1,
TopMetal1, TopVia2 and TopMetal2 are always held, and the plan may hold further metal masks.
Each layer/datatype counts for the mask named before the dot in the kit's table, so a polygon on
Metal2.pin or Metal2.res is a change of Metal2. A polygon difference on a base or held mask fails.
Text labels have no area and print on no mask: they are compared by string and position, listed as
labels, and never fail on their own, whatever the layer. A layer missing from the kit's table, an
unreadable file or a missing top cell fails."""

lines = []


def emit(text=""):
    print(text)
    lines.append(text)


def finish(verdict):
    emit(f"gds_xor: {verdict}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(0 if verdict.startswith("PASS") else 1)


def kind(mask):
    if mask == "?":
        return "?"
    if mask in held:
        return "held"
    return "metal" if mask in ECO_MASKS else "base"


def listed(counter, chosen):
    return ", ".join(f"{name} ({counter[name]})" for name in chosen)


def read_names():
    names = {}
    try:
        for entry in ElementTree.parse(layer_table).getroot().iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            if name and source:
                names[tuple(int(number) for number in source.split("@")[0].split("/"))] = name
    except (OSError, ElementTree.ParseError, ValueError) as error:
        finish(f"FAIL cannot read the layer table {layer_table}: {error}")
    if not names:
        finish(f"FAIL no layers in {layer_table}")
    return names


def read_layout(role, path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        finish(f"FAIL cannot read {role} {path}: {error}")
    if not layout.has_cell(top_name):
        finish(f"FAIL no top cell {top_name} in {role} {path}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        emit(f"note: {role} has other top cells, not compared: {' '.join(others)}")
    return layout


def shapes(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return None if index is None else layout.cell(top_name).begin_shapes_rec(index)


def has_polygons(layout, key):
    iterator = shapes(layout, key)
    if iterator is None:
        return False
    iterator.shape_flags = db.Shapes.SRegions
    return not iterator.at_end()


def xor_count(base, new, key, frame, empty):
    if not (has_polygons(base, key) or has_polygons(new, key)):
        return 0
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.frame = frame
    for name, layout in (("a", base), ("b", new)):
        iterator = shapes(layout, key)
        processor.input(name, iterator if iterator is not None else empty)
    result = db.Region()
    processor.output("o", result)
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(o, _tile & (a ^ b), true)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    # Clipped pieces meet again at the tile borders
    return result.merged().count()


def text_count(base, new, key):
    found = []
    for layout in (base, new):
        iterator = shapes(layout, key)
        texts = db.Texts(iterator) if iterator is not None else db.Texts()
        found.append(collections.Counter((text.string, text.x, text.y) for text in texts.each()))
    return sum(((found[0] - found[1]) + (found[1] - found[0])).values())


def compare():
    names = read_names()
    unknown_held = [mask for mask in held if mask not in ECO_MASKS + ALWAYS_HELD]
    if unknown_held:
        finish(f"FAIL held mask not a metal or via mask: {' '.join(unknown_held)}")

    base = read_layout("base", base_path)
    new = read_layout("new", new_path)
    if abs(base.dbu - new.dbu) > 1e-9:
        finish(f"FAIL database units differ: {base.dbu} um against {new.dbu} um")

    # Tiles cover both top cells whatever the layer, because on a layer of a few texts the extent is empty and
    # the tiling processor stops with an error
    frame = base.cell(top_name).dbbox() + new.cell(top_name).dbbox()
    empty = db.Region()

    # Every layer/datatype of either file
    keys = sorted({(info.layer, info.datatype) for layout in (base, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    emit(f"{'layer':<22} {'gds':>7}  {'mask':<12} {'kind':<6} {'polygons':>9} {'labels':>7}  {'status':<8} {'s':>5}")
    changed = collections.Counter()
    relabeled = collections.Counter()
    started = time.time()
    for key in keys:
        layer_started = time.time()
        gds = f"{key[0]}/{key[1]}"
        name = names.get(key, "?")
        mask = name.split(".")[0]
        polygons = xor_count(base, new, key, frame, empty)
        labels = text_count(base, new, key)
        changed[mask] += polygons
        relabeled[name if key in names else gds] += labels
        status = "changed" if polygons else "labels" if labels else "same"
        emit(f"{name:<22} {gds:>7}  {mask:<12} {kind(mask):<6} {polygons:>9} {labels:>7}  {status:<8} "
             f"{time.time() - layer_started:>5.1f}")
    emit(f"XOR time: {time.time() - started:.1f} s for {len(keys)} layers")
    emit()

    # Masks
    masks = sorted({names[key].split(".")[0] for key in keys if key in names})
    emit(f"{'mask':<12} {'kind':<6} {'polygons':>9}")
    for mask in masks:
        emit(f"{mask:<12} {kind(mask):<6} {changed[mask]:>9}")
    emit()

    # Verdict
    unknown = [f"{key[0]}/{key[1]}" for key in keys if key not in names]
    base_changed = [mask for mask in masks if changed[mask] and kind(mask) == "base"]
    held_changed = [mask for mask in held if changed[mask]]
    eco_changed = [mask for mask in ECO_MASKS if changed[mask] and mask not in held]
    labels_changed = [name for name in sorted(relabeled) if relabeled[name]]
    label_note = f"; labels changed: {listed(relabeled, labels_changed)}" if labels_changed else ""
    reasons = []
    if base_changed:
        reasons.append(f"base mask changed: {listed(changed, base_changed)}")
    if held_changed:
        reasons.append(f"held mask changed: {listed(changed, held_changed)}")
    if unknown:
        reasons.append(f"layer not in the kit's table: {' '.join(unknown)}")
    if reasons:
        finish("FAIL " + "; ".join(reasons) + label_note)
    if eco_changed:
        finish(f"PASS changed masks: {listed(changed, eco_changed)}{label_note}")
    finish(f"PASS no mask changed{label_note}")


emit(f"GDS XOR of {top_name}")
emit(f"base: {base_path}")
emit(f"new: {new_path}")
emit(f"layer table: {layer_table}")
emit(f"held masks: {' '.join(held)}")
emit(f"XOR: flat from the top cell, {tile_um:g} um tiles, {threads} threads")
emit(RULE)
emit()

# A crash ends in a FAIL line too, so the report never stops short of its verdict
try:
    compare()
except Exception as error:
    finish(f"FAIL {type(error).__name__}: {error}")
