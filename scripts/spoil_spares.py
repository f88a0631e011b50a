#!/usr/bin/env python3
# Spoiled copies of a DEF with spare cell groups for the spare reach check, and a copy with one spare lent
import argparse
import os
import re
import sys

# Shared module, with no bytecode cache left in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import (Layout, LayoutError, cell_kinds, clock_cells, group_centre, read_lefs,  # noqa: E402
                          spare_groups)

SPOILS = {
    "right-half": "every group whose centre lies in the right half of the die removed, with its ties and tie nets",
    "across-macro": "every group whose centre lies in a channel between two macro rows, with a macro within 150 um "
                    "straight above and straight below it, removed with its ties and tie nets",
    "corner": "the largest group moved into the die corner farthest from the clock trees",
    "open-input": "one input of the first spare with inputs taken off its tie net",
    "driven-output": "the output of the first logic spare added to a net of the logic",
    "lent-kind": "the O21AI of every group whose centre lies in the right half of the die renamed eco_, with its tie",
    "vanished": "one spare of the first group removed with its tie, not renamed",
    "lent-inverter": "one inverter of the group nearest the mean of the group centres renamed eco_, with its tie, "
                     "and its input moved from the tie onto a net of the logic nearby",
}
parser = argparse.ArgumentParser(description="spoil the spare cells of a DEF")
parser.add_argument("spoil", choices=SPOILS)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lefs", required=True, help="kit LEFs, separated by spaces")
arguments = parser.parse_args()


def fail(message):
    print(f"spoil_spares: {message}", file=sys.stderr)
    sys.exit(1)


try:
    layout = Layout(arguments.source, read_lefs(arguments.lefs.split()))
    kind = cell_kinds(layout)
except LayoutError as error:
    fail(error)
groups, _ = spare_groups(layout)
groups = {group: members for group, members in groups.items() if members["spares"]}


def centre_of(group):
    return group_centre(layout, groups[group]["spares"] + groups[group]["lent"])


def lend(instance):
    renamed[instance] = "eco_" + instance[len("spare_"):]
    if instance + "_tie" in layout.components:
        renamed[instance + "_tie"] = renamed[instance] + "_tie"

if not groups:
    fail(f"no spare group in {arguments.source}")

removed = set()
moved = {}
renamed = {}
dropped_pins = set()
added_pins = {}
xs = [x for x, _ in layout.die]
ys = [y for _, y in layout.die]

if arguments.spoil == "right-half":
    middle = layout.um(min(xs) + max(xs)) / 2
    for group, members in groups.items():
        if centre_of(group)[0] > middle:
            removed.update(members["spares"] + members["ties"])
    dropped_pins = {(instance, pin) for instance, pin in layout.net_of if instance in removed}
    summary = f"{len(removed)} spares and ties removed"

elif arguments.spoil == "across-macro":
    macros = [layout.box(instance) for instance in layout.components if kind[instance] == "macro"]

    def macro_near(centre, side):
        for left, bottom, right, top in macros:
            if left <= centre[0] <= right:
                gap = bottom - centre[1] if side == "above" else centre[1] - top
                if 0 <= gap <= 150:
                    return True
        return False

    channel = [group for group in sorted(groups)
               if macro_near(centre_of(group), "above") and macro_near(centre_of(group), "below")]
    if not channel:
        fail("no group lies between two macro rows")
    for group in channel:
        removed.update(groups[group]["spares"] + groups[group]["ties"])
    dropped_pins = {(instance, pin) for instance, pin in layout.net_of if instance in removed}
    summary = f"groups {', '.join(channel)} removed, {len(removed)} spares and ties"

elif arguments.spoil == "corner":
    group = max(sorted(groups), key=lambda name: len(groups[name]["spares"]))
    members = groups[group]["spares"] + groups[group]["ties"]
    clocks = [layout.centre(instance) for instance in clock_cells(layout, kind)]
    if not clocks:
        fail("no clock-tree cell to move away from")

    def clearance(point):
        return min(abs(x - point[0]) + abs(y - point[1]) for x, y in clocks)

    corner = max(((layout.um(x), layout.um(y)) for x, y in layout.die), key=clearance)
    centre = centre_of(group)
    boxes = [layout.box(instance) for instance in members]
    half_width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / 2 + 5
    half_height = (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / 2 + 5

    # Into the outline from the corner: towards the die's middle, which for the L's corners lies inside
    target = (corner[0] + (half_width if corner[0] <= layout.um(min(xs) + max(xs)) / 2 else -half_width),
              corner[1] + (half_height if corner[1] <= layout.um(min(ys) + max(ys)) / 2 else -half_height))
    shift = [round((target[index] - centre[index]) * layout.scale) for index in (0, 1)]
    shift = [value - value % 480 for value in shift]
    for instance in members:
        _, x, y, _ = layout.components[instance]
        moved[instance] = (x + shift[0], y + shift[1])
    summary = (f"group {group} moved by {shift[0] / layout.scale:.1f} {shift[1] / layout.scale:.1f} um to the corner "
               f"{corner[0]:.0f} {corner[1]:.0f}, {clearance(target):.0f} um from the nearest clock-tree cell")

elif arguments.spoil == "open-input":
    for instance in layout.components:
        if kind[instance] == "spare" and not instance.endswith("_tie"):
            pins = sorted(pin for pin, direction in layout.masters[layout.components[instance][0]]["pins"].items()
                          if direction == "INPUT" and (instance, pin) in layout.net_of)
            if pins:
                dropped_pins = {(instance, pins[0])}
                summary = f"{instance} {pins[0]} taken off net {layout.net_of[instance, pins[0]]}"
                break
    else:
        fail("no spare input on a net")

elif arguments.spoil == "driven-output":
    spare = None
    for instance in layout.components:
        master = layout.components[instance][0]
        if kind[instance] == "spare" and not instance.endswith("_tie") and not master.startswith("sg13g2_tie"):
            outputs = sorted(pin for pin, direction in layout.masters[master]["pins"].items() if direction == "OUTPUT")
            if outputs:
                spare = (instance, outputs[0])
                break
    if spare is None:
        fail("no spare with an output")
    net = next((net for net, driver in layout.drivers.items()
                if kind[driver] == "logic" and net not in layout.clock_nets and layout.loads[net]), None)
    if net is None:
        fail("no net of the logic")
    added_pins[net] = spare
    summary = f"{spare[0]} {spare[1]} added to net {net}"

elif arguments.spoil == "lent-kind":
    middle = layout.um(min(xs) + max(xs)) / 2
    for group in sorted(groups):
        if centre_of(group)[0] > middle:
            for instance in groups[group]["spares"]:
                if layout.components[instance][0] == "sg13g2_o21ai_1":
                    lend(instance)
    if not renamed:
        fail("no O21AI spare in the right half")
    summary = f"{sum(1 for name in renamed if not name.endswith('_tie'))} O21AI spares lent"

elif arguments.spoil == "vanished":
    group = sorted(groups)[0]
    instance = next((instance for instance in sorted(groups[group]["spares"])
                     if instance + "_tie" in layout.components), None)
    if instance is None:
        fail(f"no spare with a tie in group {group}")
    removed.update({instance, instance + "_tie"})
    dropped_pins = {(other, pin) for other, pin in layout.net_of if other in removed}
    summary = f"{instance} and its tie removed"

elif arguments.spoil == "lent-inverter":
    # The die's own middle is the notch's inner corner, so the middle of the groups is taken instead
    points = [centre_of(group) for group in groups]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def away(point, centre):
        return abs(point[0] - centre[0]) + abs(point[1] - centre[1])

    group = min(sorted(groups), key=lambda group: away(centre_of(group), middle))
    inverters = sorted(instance for instance in groups[group]["spares"]
                       if layout.components[instance][0] == "sg13g2_inv_1")
    if len(inverters) < 2:
        fail(f"group {group} holds {len(inverters)} spare inverters, not two")
    inverter = inverters[0]
    if (inverter, "A") not in layout.net_of:
        fail(f"{inverter} A is on no net")
    centre = centre_of(group)
    net = min(sorted(net for net, driver in layout.drivers.items()
                     if kind[driver] == "logic" and net not in layout.clock_nets and layout.loads[net]),
              key=lambda net: away(layout.centre(layout.drivers[net]), centre), default=None)
    if net is None:
        fail("no net of the logic")
    lend(inverter)
    dropped_pins = {(inverter, "A")}
    added_pins[net] = (renamed[inverter], "A")
    summary = (f"{inverter} of group {group} ({centre[0]:.0f} {centre[1]:.0f}) lent as {renamed[inverter]}, its A "
               f"moved to net {net}")


# The copy, with the component and net counts kept right
def connection(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*")


drop_by_net = {}
for instance, pin in dropped_pins:
    drop_by_net.setdefault(layout.net_of[instance, pin], []).append((instance, pin))
removed_nets = {net for net, pins in drop_by_net.items()
                if all(instance in removed for instance, _ in layout.connections[net]) and not layout.ports.get(net)}

with open(arguments.source) as source:
    lines = source.read().split("\n")
out = []
section = None
block = []


def flush_component(text):
    words = text.split()
    if words[1] in removed:
        return []
    if words[1] in renamed:
        text = text.replace(f"- {words[1]} ", f"- {renamed[words[1]]} ", 1)
    if words[1] in moved:
        x, y = moved[words[1]]
        text = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", lambda match: f"+ {match.group(1)} ( {x} {y} )", text,
                      count=1)
    return [text]


def flush_net(text):
    net = text.split()[1]
    if net in removed_nets:
        return []
    for instance, pin in drop_by_net.get(net, []):
        text = connection(instance, pin).sub("", text, count=1)
    for instance, _ in layout.connections.get(net, []):
        if instance in renamed:
            text = re.sub(r"\(\s*" + re.escape(instance) + r"\s", f"( {renamed[instance]} ", text)
    if net in added_pins:
        instance, pin = added_pins[net]
        text = text.replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)
    return [text]


for line in lines:
    words = line.split()
    if section is None:
        if words and words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
            section = words[0]
        out.append(line)
        continue
    if words[:2] == ["END", section]:
        section = None
        out.append(line)
        continue
    if words and words[0] == "-" or block:
        block.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(block)
            block = []
            out.extend(flush_component(text) if section == "COMPONENTS" else flush_net(text))
        continue
    out.append(line)

# Counts of the two sections
text = "\n".join(out)
count = len(re.findall(r"^\s*- ", text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0], re.M))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, count=1, flags=re.M)
count = len(re.findall(r"^\s*- ", text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0], re.M))
text = re.sub(r"^NETS \d+ ;", f"NETS {count} ;", text, count=1, flags=re.M)
with open(arguments.target, "w") as target:
    target.write(text)
print(f"spoil_spares: {arguments.spoil}: {SPOILS[arguments.spoil]}; {summary}")
