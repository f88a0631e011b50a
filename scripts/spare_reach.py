#!/usr/bin/env python3
# Spare cell groups of a placed DEF: their ties, their reach from the logic and to the clock trees
import argparse
import collections
import hashlib
import os
import re
import sys

# Shared module, with no bytecode cache left in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import (HOLD, UNITS, UNIT_OF_INSTANCE, Layout, LayoutError, attribute, cell_kinds,  # noqa: E402
                          clock_cells, group_centre, read_lefs, spare_groups, unescape)

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIE = re.compile(r"^sg13g2_tie")
LOGIC_KINDS = {"named", "logic", "buffer", "scan lockup", "top level"}
LISTED = 20

parser = argparse.ArgumentParser(description="reach and ties of the spare cell groups of a placed DEF")
parser.add_argument("def_path", metavar="DEF")
parser.add_argument("--lefs", required=True, help="kit LEFs, separated by spaces")
parser.add_argument("--group", required=True, help="composition of a full group, kind:master:count ...")
parser.add_argument("--reach", type=float, required=True,
                    help="logic cell to the nearest group that still holds a spare of each kind, um")
parser.add_argument("--clock-reach", type=float, required=True, help="group to nearest clock-tree cell, um")
parser.add_argument("--report", required=True)
parser.add_argument("--before-tree", action="store_true",
                    help="a placed layout with no clock tree yet: the clock reach is reported as not measured")
arguments = parser.parse_args()

shown = os.path.abspath(arguments.def_path)
if shown.startswith(CHECKOUT + os.sep):
    shown = os.path.relpath(shown, CHECKOUT)
else:
    shown = arguments.def_path
report = []
verdicts = []


def finish():
    failures = [line for line in verdicts if line.startswith("FAIL")]
    lines = report + [""] + [f"spare_reach: {line}" for line in verdicts]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in verdicts:
        print(f"spare_reach: {line}")
    sys.exit(1 if failures else 0)


# Composition of a full group
composition = collections.Counter()
kind_of_master = {}
try:
    masters = read_lefs(arguments.lefs.split())
    for item in arguments.group.split():
        fields = item.split(":")
        if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1:
            raise LayoutError(f"group item {item} is not kind:master:count")
        if fields[1] not in masters:
            raise LayoutError(f"group item {item} names a master that no LEF holds")
        composition[fields[1]] += int(fields[2])
        kind_of_master[fields[1]] = fields[0]
    if not composition:
        raise LayoutError("empty group composition")
    with open(arguments.def_path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    layout = Layout(arguments.def_path, masters)
    kind = cell_kinds(layout)
    attribution = attribute(layout, kind)
except (LayoutError, OSError) as error:
    report.append(f"Spare cell reach of {shown}")
    verdicts.append(f"FAIL cannot check: {error}")
    verdicts.append("FAIL, the layout could not be checked")
    finish()

report.append(f"Spare cell reach of {shown} (sha256 {digest[:12]})")
report.append(f"Limits: logic cell to the nearest group that still holds an unused spare of each kind "
              f"{arguments.reach:g} um, group to the nearest clock-tree buffer or clock gate {arguments.clock_reach:g} "
              f"um, between cell centres.")
report.append("Distances are routed round the macros, which no signal wire crosses: the shortest path of at most two "
              "bends, an L or a Z whose middle runs 1 um outside a macro edge, that passes through no macro. Where an "
              "L clears them it is the Manhattan distance. A pair with no such path is out of reach.")
report.append("A group's centre is the middle of the box around its spare_ and eco_ cells, ties left out. A group is "
              "full when its spare_ cells and the eco_ cells that metal changes took from it make up the full group.")
report.append("Full group: " + ", ".join(f"{kind_of_master[master]} {count}" for master, count in composition.items())
              + f" ({sum(composition.values())} cells)")


# One line per failure, up to a number per category
unlisted = collections.Counter()


def listed(category, lines):
    for line in lines[:LISTED]:
        verdicts.append(f"FAIL {category}: {line}")
    if len(lines) > LISTED:
        unlisted[category] = len(lines) - LISTED
        verdicts.append(f"FAIL {category}: {unlisted[category]} more as above")


def name(instance):
    return unescape(instance)


def at(point):
    return f"{point[0]:.0f} {point[1]:.0f}"


# Names, placement status and own ties
groups, unparsed = spare_groups(layout)
listed("name", [f"{instance} does not read as spare_GROUP_KIND_N" for instance in unparsed])
spares = [instance for members in groups.values() for instance in members["spares"]]
ties = [instance for members in groups.values() for instance in members["ties"]]
spare_set = set(spares)
problems = []
for instance in spares + ties + unparsed:
    if layout.status[instance] != "FIXED":
        problems.append(f"{instance} is {layout.status[instance]}, not FIXED")
listed("fixed", problems)

# Used spares are logic and their places are the metal change's, so a loose one is only noted
lent = [instance for members in groups.values() for instance in members["lent"]]
lent_ties = [instance for members in groups.values() for instance in members["lent ties"]]
loose = [instance for instance in lent + lent_ties if layout.status[instance] != "FIXED"]
for instance in loose[:LISTED]:
    verdicts.append(f"NOTE fixed: {instance} is {layout.status[instance]}, not FIXED")
if len(loose) > LISTED:
    verdicts.append(f"NOTE fixed: {len(loose) - LISTED} more as above")


def input_pins(instance):
    pins = layout.masters[layout.components[instance][0]]["pins"]
    return [pin for pin, direction in pins.items() if direction == "INPUT"]


problems = []
for instance in ties:
    master = layout.components[instance][0]
    if instance[:-len("_tie")] not in spare_set:
        problems.append(f"{instance} is the tie of no spare")
    if not TIE.match(master):
        problems.append(f"{instance} is a {master}, not a tie cell")
for instance in spares:
    if input_pins(instance) and instance + "_tie" not in layout.components:
        problems.append(f"{instance} has no tie {instance}_tie")
listed("tie", problems)

# Clock port that a pin's clock walk ends at, through the tree's buffers and gates
def tree_of(instance):
    for _ in range(64):
        pins = input_pins(instance)
        pin = "CLK" if "CLK" in pins else pins[0] if len(pins) == 1 else None
        net = layout.net_of.get((instance, pin))
        if net is None:
            return "?"
        if layout.ports.get(net):
            return layout.ports[net][0]
        instance = layout.drivers.get(net)
        if instance is None:
            return "?"
    return "?"


# Every input on a tie net that reaches spares alone, but the spare flops' clock pins, which hang on the
# clk_core tree; every output open
FLOPS = {master for master in layout.masters if re.match(r"sg13g2_s?df", master)}
problems = []
tied = 0
clocked = 0
open_outputs = 0
spare_pins = collections.defaultdict(list)
for instance, pin in layout.net_of:
    if kind[instance] == "spare":
        spare_pins[instance].append(pin)


def foreign(net):
    others = [f"{name(other)} {pin}" for other, pin in layout.connections[net] if kind[other] != "spare"]
    return others + [f"port {port}" for port in layout.ports.get(net, [])]


for instance in spares + ties:
    pins = layout.masters[layout.components[instance][0]]["pins"]
    for pin in spare_pins[instance]:
        if pin not in pins:
            problems.append(f"{instance} has no pin {pin}, yet net {layout.net_of[instance, pin]} reaches it")
    for pin, direction in sorted(pins.items()):
        net = layout.net_of.get((instance, pin))
        if direction == "INPUT":
            if net is None:
                problems.append(f"{instance} {pin} is open")
                continue
            if pin == "CLK" and layout.components[instance][0] in FLOPS:
                tree = tree_of(instance)
                if tree == "clk_core":
                    clocked += 1
                else:
                    problems.append(f"{instance} {pin} is on net {name(net)}, not on the clk_core tree ({tree})")
                continue
            drivers = [other for other, other_pin in layout.connections[net]
                       if layout.direction(other, other_pin) == "OUTPUT"]
            if len(drivers) != 1 or not TIE.match(layout.components[drivers[0]][0]):
                problems.append(f"{instance} {pin} is on net {name(net)}, driven by "
                                f"{' '.join(name(other) for other in drivers) or 'nothing'}, not by a tie cell")
            elif foreign(net):
                problems.append(f"{instance} {pin} is on net {name(net)}, which also reaches "
                                f"{', '.join(foreign(net)[:3])}")
            else:
                tied += 1
        elif direction == "OUTPUT" and instance not in spare_set:
            if net is not None and foreign(net):
                problems.append(f"{instance} {pin} drives net {name(net)}, which also reaches "
                                f"{', '.join(foreign(net)[:3])}")
        elif direction == "OUTPUT":
            others = [f"{name(other)} {other_pin}" for other, other_pin in layout.connections.get(net, [])
                      if (other, other_pin) != (instance, pin)] + [f"port {port}" for port in layout.ports.get(net, [])]
            if others:
                problems.append(f"{instance} {pin} drives net {name(net)}, which reaches {', '.join(others[:3])}"
                                + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
            else:
                open_outputs += 1
listed("connection", problems)
connections_ok = not problems

# Groups, with the cells that metal changes took from them counted back in
level_sources = [instance for instance in spares if TIE.match(layout.components[instance][0])]
spare_cells = [instance for instance in spares if not TIE.match(layout.components[instance][0])]
lent_cells = [instance for instance in lent if not TIE.match(layout.components[instance][0])]
kinds = list(dict.fromkeys(kind_of_master[master] for master in composition))
master_of_kind = {kind_of_master[master]: master for master in composition}
centres = {}
full = {}
not_full = {}
left = {}
for group, members in groups.items():
    if members["spares"] or members["lent"]:
        centres[group] = group_centre(layout, members["spares"] + members["lent"])
    held = collections.Counter(layout.components[instance][0] for instance in members["spares"] + members["lent"])
    if held == composition:
        full[group] = centres[group]
        unused = collections.Counter(layout.components[instance][0] for instance in members["spares"])
        left[group] = {kind: unused[master_of_kind[kind]] for kind in kinds}
    else:
        missing = composition - held
        extra = held - composition
        not_full[group] = ", ".join([f"lacks {count} {master}" for master, count in missing.items()]
                                    + [f"{count} extra {master}" for master, count in extra.items()])
listed("group", [f"{group} {not_full[group]}, with spare_ and eco_ cells counted" for group in sorted(not_full)])


# Clock reach: nearest clock-tree buffer or gate, and the port whose tree it hangs on
clock_points = [(instance, layout.centre(instance)) for instance in clock_cells(layout, kind)]
if not any(kind[instance] == "clock tree" for instance, _ in clock_points):
    report.append("The layout has no clock-tree buffers yet, so groups are measured to the clock gates alone.")


# Routes round the macros. The macros block Metal1 to Metal4 and Metal5 runs only across, so no wire crosses
# one. Lanes outside the die are dropped, since a macro may sit flush with its edge.
LANE = 1.0
macro_boxes = [layout.box(instance) for instance in layout.components if kind[instance] == "macro"]
die_xs = [layout.um(x) for x, _ in layout.die]
die_ys = [layout.um(y) for _, y in layout.die]
lanes_x = sorted({x for left, _, right, _ in macro_boxes for x in (left - LANE, right + LANE)
                  if min(die_xs) < x < max(die_xs)})
lanes_y = sorted({y for _, bottom, _, top in macro_boxes for y in (bottom - LANE, top + LANE)
                  if min(die_ys) < y < max(die_ys)})


def straight(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clear(points):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        low_x, high_x = min(x0, x1), max(x0, x1)
        low_y, high_y = min(y0, y1), max(y0, y1)
        for left, bottom, right, top in macro_boxes:
            if low_x < right and high_x > left and low_y < top and high_y > bottom:
                return False
    return True


def routed(a, b):
    (ax, ay), (bx, by) = a, b
    if clear([a, (bx, ay), b]) or clear([a, (ax, by), b]):
        return straight(a, b)
    detours = [(abs(ax - x) + abs(ay - by) + abs(x - bx), [a, (x, ay), (x, by), b]) for x in lanes_x]
    detours += [(abs(ay - y) + abs(ax - bx) + abs(y - by), [a, (ax, y), (bx, y), b]) for y in lanes_y]
    for length, points in sorted(detours, key=lambda detour: detour[0]):
        if clear(points):
            return length
    return float("inf")


# Candidates in order of straight distance, routed until the next straight distance is no shorter than the
# best route found. With no route to any, the straight nearest is named at an infinite distance.
def nearest(point, candidates):
    order = sorted((straight(point, other), index) for index, (_, other) in enumerate(candidates))
    best = None
    for shortest, index in order:
        if best is not None and shortest >= best[1]:
            break
        instance, other = candidates[index]
        distance = routed(point, other)
        if best is None or distance < best[1]:
            best = (instance, distance)
    return best


def detour(distance, point, other):
    return f" round the macros ({straight(point, other):.1f} um straight)" if distance > straight(point, other) else ""


clock_reach = {}
for group, centre in centres.items():
    if clock_points:
        instance, distance = nearest(centre, clock_points)
        clock_reach[group] = (distance, instance, tree_of(instance))


def ordered(group):
    match = re.match(r"([a-z]+)([0-9]*)$", group)
    return (match.group(1), int(match.group(2) or -1)) if match else (group, -1)


report.append("")
report.append(f"{'group':<10} {'centre um':<10} {'spares':>6} {'ties':>5}  {'full':<5} {'clock um':>8}  "
              f"nearest clock-tree cell (tree)")
for group in sorted(groups, key=ordered):
    members = groups[group]
    distance, instance, tree = clock_reach.get(group, (float("nan"), "none", "?"))
    centre = at(centres[group]) if group in centres else "-"
    report.append(f"{group:<10} {centre:<10} {len(members['spares']):>6} {len(members['ties']):>5}  "
                  f"{'yes' if group in full else 'no':<5} {distance:>8.1f}  {name(instance)} ({tree})"
                  + (f", {not_full[group]}" if group in not_full else ""))
if not groups:
    report.append("(no spare cells)")

# Reach of every logic cell, kind by kind. Where every full group still holds a kind, its nearest holder is the
# nearest full group, so only the kinds that some group has lent are searched apart.
logic_cells = [instance for instance in layout.components
               if kind[instance] in LOGIC_KINDS and not HOLD.match(instance)]
coloured = {instance for instance in logic_cells
            if kind[instance] in ("named", "logic") and instance in attribution.unit}
rows = [title for title, _, _ in UNITS] + ["not in a unit"]
group_points = list(full.items())
holders = {spare_kind: [(group, centre) for group, centre in group_points if left[group][spare_kind]]
           for spare_kind in kinds}
lacking = [spare_kind for spare_kind in kinds if len(holders[spare_kind]) < len(group_points)]
NO_HOLDER = (None, float("inf"))
worst = {}
worst_of_kind = {}
over = collections.Counter()
over_of_kind = collections.Counter()
members = collections.Counter()
beyond = []
for instance in logic_cells:
    if instance in coloured:
        row = rows[UNIT_OF_INSTANCE[attribution.unit[instance]]]
    else:
        row = rows[-1]
    members[row] += 1
    if not group_points:
        continue
    centre = layout.centre(instance)
    group, distance = nearest(centre, group_points)
    reach = (distance, None, group)
    short = []
    for spare_kind in lacking:
        holder, kind_distance = nearest(centre, holders[spare_kind]) or NO_HOLDER
        if kind_distance > reach[0]:
            reach = (kind_distance, spare_kind, holder)
        if kind_distance > arguments.reach and kind_distance > distance:
            short.append((kind_distance, spare_kind, holder))
        over_of_kind[spare_kind] += kind_distance > arguments.reach
        if spare_kind not in worst_of_kind or kind_distance > worst_of_kind[spare_kind][0]:
            worst_of_kind[spare_kind] = (kind_distance, instance, centre, holder, row)
    if reach[0] > arguments.reach:
        over[row] += 1
        if distance > arguments.reach:
            short.insert(0, (distance, "every kind", group))
        beyond.append((reach[0], instance, row, centre, short))
    if row not in worst or reach[0] > worst[row][0]:
        worst[row] = (reach[0], instance, centre, reach[2], reach[1])


def reached(centre, distance, spare_kind, group):
    if group is None:
        return f"{spare_kind} left in no group"
    target = f"full group {group}" if spare_kind == "every kind" else f"group with one {group}"
    if distance == float("inf"):
        return f"{spare_kind} out of reach, no path of at most two bends clears the macros to the nearest {target}"
    return (f"{spare_kind} {distance:.1f} um > {arguments.reach:g} um{detour(distance, centre, full[group])}, "
            f"nearest {target}")


beyond.sort(key=lambda entry: -entry[0])
beyond_lines = [f"{name(instance)} ({row}, {at(centre)}): " + ", ".join(reached(centre, *entry) for entry in short)
                for _, instance, row, centre, short in beyond]

report.append("")
report.append(f"{'unit':<32} {'cells':>6} {'reach um':>8} {'over':>5}  {'group':<10} {'at um':<10} worst cell")
for row in rows:
    if row in worst:
        distance, instance, centre, group, spare_kind = worst[row]
        report.append(f"{row:<32} {members[row]:>6} {distance:>8.1f} {over[row]:>5}  {group or '-':<10} "
                      f"{at(centre):<10} {name(instance)}" + (f" ({spare_kind})" if spare_kind else ""))
    else:
        report.append(f"{row:<32} {members[row]:>6} {'-':>8} {'-':>5}")
report.append("The last row holds the logic cells that the unit picture leaves neutral: repair and port buffers, the "
              "top level's synchronizers, lockup latches and logic that reaches no register.")
if lacking:
    report.append("A cell's reach is that of the kind whose nearest unused spare lies farthest. The kind follows the "
                  "cell's name where some group has lent it.")

# What is left in each group
report.append("")
report.append("What is left in each group")
report.append(f"{'group':<10} {'left':<8}  lent by kind")
for group in sorted(groups, key=ordered):
    group_members = groups[group]
    held = len(group_members["spares"]) + len(group_members["lent"])
    taken = collections.Counter(kind_of_master.get(layout.components[instance][0], layout.components[instance][0])
                                for instance in group_members["lent"])
    report.append(f"{group:<10} {len(group_members['spares']):>2} of {held:<2}  "
                  + (", ".join(f"{spare_kind} {count}" for spare_kind, count in
                               sorted(taken.items(), key=lambda item: kinds.index(item[0])
                                      if item[0] in kinds else len(kinds))) or "-"))
report.append(f"Cells lent to metal changes: {len(lent):,}, eco_ ties kept: {len(lent_ties):,}." if lent
              else "Cells lent to metal changes: none.")
if lacking:
    report.append("")
    report.append(f"{'kind':<8} {'without':>7} {'reach um':>8} {'over':>5}  {'group':<10} {'at um':<10} worst cell (unit)")
    for spare_kind in lacking:
        distance, instance, centre, holder, row = worst_of_kind[spare_kind]
        report.append(f"{spare_kind:<8} {len(group_points) - len(holders[spare_kind]):>7} {distance:>8.1f} "
                      f"{over_of_kind[spare_kind]:>5}  {holder or 'none':<10} {at(centre):<10} {name(instance)} ({row})")
    report.append("Without counts the full groups that hold no unused spare of the kind, and the reach is that of the "
                  "kind alone over every logic cell.")
elif group_points:
    report.append("Every full group still holds every kind, so the reach of each kind is the logic reach above.")

# Totals
spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in map(layout.box, spare_cells))
other_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in map(layout.box, level_sources + ties))
share = 100 * len(spare_cells) / len(logic_cells) if logic_cells else 0.0
report.append("")
report.append(f"Logic cells {len(logic_cells):,} (clock-tree, hold, tie, diode, fill and decap cells apart, used "
              f"spares included). "
              f"Spare cells {len(spare_cells):,}, {share:.2f}% of the logic cells, with {len(ties):,} ties and "
              f"{len(level_sources):,} spare tie-high cells.")
report.append(f"Groups {len(groups)}: {len(full)} full, {len(not_full)} not full. Spare cell area "
              f"{spare_area:,.0f} um2, {spare_area + other_area:,.0f} um2 with the ties and tie-high cells.")

# Verdicts
if not full:
    verdicts.append("FAIL groups: no full spare group" + (f" ({len(not_full)} not full)" if not_full else "")
                    + ", so no reach is measured")
if connections_ok and not unparsed and spares:
    verdicts.append(f"PASS connections: {tied:,} spare inputs tied, {clocked:,} flop clock pins on the clk_core tree, "
                    f"{open_outputs:,} outputs open")
if full:
    listed("logic reach", beyond_lines)
    logic_worst = max(worst.values(), key=lambda entry: entry[0]) if worst else None
    if logic_worst and logic_worst[0] <= arguments.reach:
        verdicts.append(f"PASS logic reach: worst {logic_worst[0]:.1f} um at {name(logic_worst[1])}"
                        + (f" ({logic_worst[4]})" if logic_worst[4] else "") + f", limit {arguments.reach:g} um")
if centres:
    if arguments.before_tree:
        verdicts.append("NOTE clock reach: not measured, the layout has no clock tree yet")
        clock_reach = {}
    elif not clock_points:
        verdicts.append("FAIL clock reach: no clock-tree buffer or clock gate in the layout")
    for group in sorted(clock_reach, key=ordered):
        distance, instance, tree = clock_reach[group]
        if distance == float("inf"):
            verdicts.append(f"FAIL clock reach: group {group} ({at(centres[group])}) out of reach, no path of at "
                            f"most two bends clears the macros to the nearest {name(instance)} ({tree})")
        elif distance > arguments.clock_reach:
            verdicts.append(f"FAIL clock reach: group {group} ({at(centres[group])}) {distance:.1f} um > "
                            f"{arguments.clock_reach:g} um"
                            f"{detour(distance, centres[group], layout.centre(instance))} from {name(instance)} "
                            f"({tree})")
    clock_worst = max(clock_reach.items(), key=lambda item: item[1][0]) if clock_reach else None
    if clock_worst and clock_worst[1][0] <= arguments.clock_reach:
        verdicts.append(f"PASS clock reach: worst {clock_worst[1][0]:.1f} um at group {clock_worst[0]}, "
                        f"limit {arguments.clock_reach:g} um")
failures = sum(1 for line in verdicts if line.startswith("FAIL")) + sum(unlisted.values()) - len(unlisted)
logic_figure = f"{max(entry[0] for entry in worst.values()):.1f} um" if worst else "-"
clock_figure = f"{max(entry[0] for entry in clock_reach.values()):.1f} um" if clock_reach else "-"
verdict = f"FAIL, {failures} failure{'s' if failures > 1 else ''}" if failures else "PASS"
verdicts.append(f"{verdict}, {len(full)} full groups, "
                f"{len(spare_cells):,} spare cells" + (f" and {len(lent_cells):,} used" if lent_cells else "")
                + f", logic reach {logic_figure}, clock reach {clock_figure}")
finish()
