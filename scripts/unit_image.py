# Draws the placed cells of a DEF coloured by unit, over the macros and the L, and prints where each unit lies.
# klayout -zz -r scripts/unit_image.py -rd routed=ROUTED.def -rd lefs="A.lef B.lef" -rd image=OUT.png -rd run=005
import collections
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Shared module, with no bytecode cache left in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import INSTANCES, UNITS, Layout, LayoutError, attribute, cell_kinds, read_lefs, unescape  # noqa: E402

given = globals()


# sys.exit with a message ends KLayout with status 0, so every failure prints and exits with 1
def fail(message):
    print(f"unit_image: {message}", file=sys.stderr)
    sys.exit(1)


for key in ("routed", "lefs", "image", "run"):
    if not given.get(key):
        fail(f"no value for -rd {key}")
routed = given["routed"]
image = given["image"]
run = given["run"]

NEUTRAL = 0xBDBDBD
SPARE = 0x424242

# DEF and LEFs, kinds of cells and their units
try:
    masters = read_lefs(given["lefs"].split())
    layout = Layout(routed, masters)
    kind = cell_kinds(layout)
    attribution = attribute(layout, kind)
except LayoutError as error:
    fail(error)
components = layout.components
die = layout.die
scale = layout.scale
regions = layout.regions
blockages = layout.blockages
drivers = layout.drivers
macro_pins = layout.macro_pins
um = layout.um
box_of = layout.box
unit = attribution.unit
inputs = attribution.inputs
backward, backward_rounds = attribution.backward, attribution.backward_rounds
forward, forward_rounds = attribution.forward, attribution.forward_rounds
unattributed = attribution.unattributed


# Outline, notch and macro rows
xs = sorted({x for x, _ in die})
ys = sorted({y for _, y in die})
width = um(xs[-1] - xs[0])
height = um(ys[-1] - ys[0])
if len(die) != 6:
    fail(f"outline has {len(die)} corners, not the L's six")
half_width = width / 2
half_height = height / 2


macros = [instance for instance in components if kind[instance] == "macro"]
two_port = [box_of(instance) for instance in macros if box_of(instance)[1] >= half_height]
if not two_port:
    fail("no macro in the top arm")
lower_row_top = min(box[3] for box in two_port)
upper_row_bottom = max(box[1] for box in two_port)
macro_left = min(box[0] for box in two_port)
macro_right = max(box[2] for box in two_port)
lower_row_bottom = min(box[1] for box in two_port)
if upper_row_bottom <= lower_row_top:
    fail("the top arm's macros are not in two rows")

PLACES = [
    ("right arm", (half_width, 0, width, half_height)),
    ("right column", (macro_right, half_height, width, height)),
    ("channel", (macro_left, lower_row_top, macro_right, upper_row_bottom)),
    ("lower strip", (0, half_height, macro_right, lower_row_bottom)),
    ("beside macros", (0, lower_row_bottom, macro_right, height)),
]


def place_of(x, y):
    for name, (left, bottom, right, top) in PLACES:
        if left <= x < right and bottom <= y < top:
            return name
    return "notch"


# Figures per instance and per unit
def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def figures(members):
    boxes = [box_of(instance) for instance in members]
    areas = [(box[2] - box[0]) * (box[3] - box[1]) for box in boxes]
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
    area = sum(areas)
    x_centres = sorted(x for x, _ in centres)
    y_centres = sorted(y for _, y in centres)
    places = collections.Counter(place_of(x, y) for x, y in centres)
    return {
        "cells": len(members),
        "named": sum(1 for instance in members if kind[instance] == "named"),
        "area": area,
        "centroid": (sum(a * x for a, (x, _) in zip(areas, centres)) / area,
                     sum(a * y for a, (_, y) in zip(areas, centres)) / area),
        "box": (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)),
        "core": (percentile(x_centres, 0.05), percentile(y_centres, 0.05),
                 percentile(x_centres, 0.95), percentile(y_centres, 0.95)),
        "places": places,
    }


coloured = [instance for instance in components if kind[instance] in ("named", "logic") and instance in unit]
by_instance = {name: [] for name in INSTANCES}
for instance in coloured:
    by_instance[unit[instance]].append(instance)
for name, members in by_instance.items():
    if not members:
        fail(f"no placed cell of {name}")
instance_figures = {name: figures(members) for name, members in by_instance.items()}
unit_figures = [figures([i for name in instances for i in by_instance[name]]) for _, instances, _ in UNITS]
neutral = [instance for instance in components
           if kind[instance] not in ("named", "logic", "macro", "left out", "spare")
           or kind[instance] == "logic" and instance not in unit]
spares = [instance for instance in components if kind[instance] == "spare"]

with open(routed, "rb") as source:
    digest = hashlib.sha256(source.read()).hexdigest()
kinds = collections.Counter(kind.values())
placed = len(components) - kinds["left out"] - kinds["macro"]
print(f"unit_image: run {run}, {os.path.abspath(routed)}, sha256 {digest}")
print(f"unit_image: {placed} placed standard cells besides fill and decap ({kinds['left out']} left out), "
      f"{kinds['macro']} macros")
print(f"unit_image: {len(coloured)} coloured: {kinds['named']} by name, {backward} logic cells by the registers "
      f"they feed ({backward_rounds} levels), {forward} by the registers that feed them; "
      f"{len(unattributed)} logic cells unattributed {' '.join(unescape(name) for name in unattributed[:5])}")
print("unit_image: neutral: " + ", ".join(f"{kinds[name]} {name}" for name in
                                           ("clock tree", "buffer", "tie", "diode", "scan lockup", "top level",
                                            "spare") if name != "spare" or kinds[name]))
print(f"unit_image: outline {width:.2f} x {height:.2f} um, notch {half_width:.2f} x {half_height:.2f} um; "
      f"channel y {lower_row_top:.1f} to {upper_row_bottom:.1f}, lower strip y {half_height:.1f} to "
      f"{lower_row_bottom:.1f}, right column x {macro_right:.1f} on")
print()
header = (f"{'instance or unit':<32} {'cells':>6} {'named':>6} {'area um2':>9}  {'centroid um':<11} "
          f"{'5-95% box um':<22} {'bounding box um':<22} places")


def row(title, numbers):
    box = " ".join(f"{value:.0f}" for value in numbers["box"])
    core = " ".join(f"{value:.0f}" for value in numbers["core"])
    centroid = "{:.0f} {:.0f}".format(*numbers["centroid"])
    shares = numbers["places"]
    total = numbers["cells"]
    places = ", ".join(f"{name} {100 * count / total:.0f}%" for name, count in shares.most_common()
                       if count / total >= 0.02)
    return (f"{title:<32} {total:>6} {numbers['named']:>6} {numbers['area']:>9.0f}  {centroid:<11} {core:<22} "
            f"{box:<22} {places}")


print(header)
for name in INSTANCES:
    print(row(name, instance_figures[name]))
for (title, _, _), numbers in zip(UNITS, unit_figures):
    print(row(title, numbers))

# Registers of the tracking loop by edge, then the channel's write side and the ends of the data path
LOOP = [
    ("1 error input", r"u_drift_tracker\.error\["),
    ("2 tracker product", r"u_drift_tracker\.product\["),
    ("3 integrator", r"u_drift_tracker\.integrator\["),
    ("3 delay", r"u_drift_tracker\.delay\["),
    ("4 bank read address", r"u_tx_history\.g_bank\[(\d)\]\.read_address\["),
    ("6 DOUT", r"u_tx_history\.g_bank\[(\d)\]\.dout_word\["),
    ("7 rotation", r"u_tx_history\.taps\["),
    ("8 interpolator products", r"u_interpolator\.g_tap\[\d\]\.product\["),
    ("9 adder tree", r"u_interpolator\.sum\["),
    ("10 ec_ref", r"u_interpolator\.ec_ref\["),
    ("- bank write address", r"u_tx_history\.g_bank\[(\d)\]\.write_address\["),
    ("- bank write data", r"u_tx_history\.g_bank\[(\d)\]\.write_data\["),
    ("- capture sample", r"u_afe_capture\.sample\["),
    ("- receive FIFO entries", r"u_rx_fifo\.entries\["),
    ("- correlator receive input", r"u_coarse_correlator\.x_(?:positive|negative)\["),
    ("- transmit input", r"u_tx_history\.tx_sample\["),
    ("- three-level packing", r"u_coarse_correlator\.history\.pack\["),
]
bank_spans = {}
for instance in macros:
    bank = re.search(r"g_bank\[(\d)\]", unescape(instance))
    if bank:
        left, _, right, _ = box_of(instance)
        bank_spans[bank.group(1)] = (left, right)
print(f"\n{'registers (loop edge)':<32} {'count':>6}  {'centroid um':<11} {'x range um':<11} {'y range um':<11} "
      f"banks whose set lies within its macro's width")
for title, pattern in LOOP:
    members = [(instance, re.match(pattern, unescape(instance))) for instance in components
               if kind[instance] == "named"]
    members = [(instance, match) for instance, match in members if match]
    if not members:
        fail(f"no register matches {pattern}")
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in (box_of(i) for i, _ in members)]
    x_values = [x for x, _ in centres]
    y_values = [y for _, y in centres]
    beside = ""
    if match_groups := [match.groups() for _, match in members if match.groups()]:
        by_bank = collections.defaultdict(list)
        for (bank,), x in zip(match_groups, x_values):
            by_bank[bank].append(x)
        inside = sum(1 for bank, xs_of_bank in by_bank.items()
                     if bank_spans[bank][0] <= sum(xs_of_bank) / len(xs_of_bank) <= bank_spans[bank][1])
        beside = f"{inside} of {len(by_bank)}"
    print(f"{title:<32} {len(members):>6}  {sum(x_values) / len(x_values):5.0f} {sum(y_values) / len(y_values):5.0f} "
          f"{min(x_values):5.0f} {max(x_values):5.0f} {min(y_values):5.0f} {max(y_values):5.0f} {beside}")

# Hold buffers between the channel's registers and the two-port macros, by port
print()
for port in ("A_ADDR", "A_DIN", "B_ADDR"):
    pins = 0
    holds = 0
    for (instance, pin), net_name in macro_pins.items():
        if not pin.startswith(port + "[") or "g_bank" not in instance:
            continue
        pins += 1
        driver = drivers.get(net_name)
        while driver is not None and kind[driver] == "buffer":
            holds += driver.startswith("hold")
            driver = drivers.get(inputs[driver][0]) if inputs[driver] else None
    print(f"unit_image: {holds} hold buffers in front of {pins} {port} pins of the two-port macros")

# Cell area against the free rows of each place
kept_out = db.Region()
for box in blockages:
    kept_out.insert(db.Box(*box))
for instance in macros:
    kept_out.insert(db.Box(*[round(value * scale) for value in box_of(instance)]))
kept_out.merge()
cell_area = collections.Counter()
for instance in components:
    if kind[instance] not in ("left out", "macro"):
        left, bottom, right, top_edge = box_of(instance)
        cell_area[place_of((left + right) / 2, (bottom + top_edge) / 2)] += (right - left) * (top_edge - bottom)
print()
for name, (left, bottom, right, top_edge) in PLACES:
    whole = db.Region(db.Box(*[round(value * scale) for value in (left, bottom, right, top_edge)]))
    for _, other_box in PLACES[:[place for place, _ in PLACES].index(name)]:
        whole -= db.Region(db.Box(*[round(value * scale) for value in other_box]))
    free = (whole - kept_out).area() / scale ** 2
    print(f"unit_image: {name:<14} {free:>9.0f} um2 of free rows, {cell_area[name]:>8.0f} um2 of cells, "
          f"{100 * cell_area[name] / free:5.1f}%")
if "capture_fence" in regions:
    fence = [um(value) for value in regions["capture_fence"]]
    capture = by_instance["u_afe_capture"]
    inside = sum(1 for instance in capture
                 if fence[0] <= box_of(instance)[0] and box_of(instance)[2] <= fence[2]
                 and fence[1] <= box_of(instance)[1] and box_of(instance)[3] <= fence[3])
    print(f"\nunit_image: capture fence {fence}, {inside} of {len(capture)} capture cells inside")


# Picture in um. Each colour is the union of its cells, closed by 3 um, so that the rows read as areas.
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
LAYERS = []


def layer(fill, frame=None, dither=0, line_width=0):
    index = layout.layer(len(LAYERS) + 1, 0)
    LAYERS.append((index, fill, fill if frame is None else frame, dither, line_width))
    return index


def area(layer_index, instances):
    shapes = db.Region()
    for instance in instances:
        shapes.insert(db.DBox(*box_of(instance)).to_itype(layout.dbu))
    closing = round(3 / layout.dbu)
    top.shapes(layer_index).insert(shapes.merged().sized(closing).sized(-closing))


def rectangle(layer_index, left, bottom, right, top_edge):
    top.shapes(layer_index).insert(db.DBox(left, bottom, right, top_edge))


def label(layer_index, text, x, y, size, centred=False):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)), size, 2)
    if centred:
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
    top.shapes(layer_index).insert(shape)


notch_layer = layer(0xE0E0E0, 0xBDBDBD, dither=5)
panel_layer = layer(0xFFFFFF, 0x9E9E9E, line_width=1)
outline_layer = layer(0xFFFFFF, 0x212121, dither=1, line_width=2)
macro_layer = layer(0xEEEEEE, 0x757575, line_width=1)
neutral_layer = layer(NEUTRAL)
unit_layers = [layer(colour) for _, _, colour in UNITS]
if spares:
    spare_layer = layer(SPARE)
fence_layer = layer(0x000000, 0x000000, dither=1, line_width=1)
text_layer = layer(0x212121)
small_text_layer = layer(0x616161)

top.shapes(outline_layer).insert(db.DPolygon([db.DPoint(um(x), um(y)) for x, y in die]))
rectangle(notch_layer, 0, 0, half_width, half_height)
for instance in macros:
    rectangle(macro_layer, *box_of(instance))
area(neutral_layer, neutral)
for index, (_, instances, _) in enumerate(UNITS):
    area(unit_layers[index], [i for name in instances for i in by_instance[name]])
if spares:
    area(spare_layer, spares)
if "capture_fence" in regions:
    rectangle(fence_layer, *[um(value) for value in regions["capture_fence"]])

# Text scales with the notch, where the legend stands, so that its longest line fits the panel
text_size = min(28.0, half_width / 40.0)
for instance in macros:
    left, bottom, right, top_edge = box_of(instance)
    bank = re.search(r"g_bank\[(\d+)", unescape(instance))
    lines = [f"bank {bank.group(1)}"] if bank else ["three-level", "history"]
    for line_index, line in enumerate(lines):
        label(small_text_layer, line, (left + right) / 2,
              (bottom + top_edge) / 2 + text_size * ((len(lines) - 1) / 2 - line_index), 0.8 * text_size, True)

# The two decimators share a colour, so each is named at its centroid
for name, text in (("u_rx_decimator", "receive"), ("u_tx_decimator", "transmit")):
    label(text_layer, text, *instance_figures[name]["centroid"], 0.8 * text_size, True)

# Legend on a panel inside the notch, which holds no cells
step = 1.5 * text_size
entries = [(unit_layers[index], f"{title} ({numbers['cells']:,})")
           for index, ((title, _, _), numbers) in enumerate(zip(UNITS, unit_figures))]
entries.append((neutral_layer, f"Clock tree, buffers, ties, diodes ({len(neutral):,})"))
entries.append((macro_layer, "SRAM macros"))
notes = [
    f"run {run}, {os.path.basename(routed)} sha256 {digest[:12]}",
    "unnamed logic takes the unit of the registers it feeds",
    "drawn by make units-picture (scripts/unit_image.py)",
]
margin = 30.0
panel_top = half_height - margin
panel_bottom = panel_top - (len(entries) * step + len(notes) * 0.8 * step + 2.6 * text_size)
if panel_bottom < 2 * text_size:
    fail("the legend does not fit the notch")
rectangle(panel_layer, margin, panel_bottom, half_width - margin, panel_top)
label(text_layer, "AFE notch", half_width / 2, panel_bottom / 2, text_size, True)
x = 2 * margin
for row_index, (layer_index, text) in enumerate(entries):
    y = panel_top - 0.6 * text_size - (row_index + 1) * step
    rectangle(layer_index, x, y, x + text_size, y + text_size)
    label(text_layer, text, x + 1.5 * text_size, y + 0.1 * text_size, text_size)

# Spare cells share the last row with the macros, since the notch has no room for another
if spares:
    x_spares = half_width / 2
    rectangle(spare_layer, x_spares, y, x_spares + text_size, y + text_size)
    label(text_layer, f"Spare cells ({len(spares):,})", x_spares + 1.5 * text_size, y + 0.1 * text_size, text_size)
for row_index, text in enumerate(notes):
    label(small_text_layer, text, x, panel_bottom + 0.6 * text_size + (len(notes) - 1 - row_index) * 0.8 * step,
          0.8 * text_size)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer_index, fill, frame, dither, line_width in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
extent = db.DBox(0, 0, width, height).enlarged(10, 10)
image_width = 1600
image_height = round(image_width * extent.height() / extent.width())
view.save_image_with_options(image, image_width, image_height, 1, 1, 0, extent, False)
print(f"\nunit_image: wrote {image}, {image_width} x {image_height} px, {os.path.getsize(image) // 1024} kB")
