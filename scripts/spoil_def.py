#!/usr/bin/env python3
"""Writes a copy of a placed DEF that breaks two floorplan rules: one SRAM is turned by 90 degrees and one
standard cell is moved into the notch. With --grow, the outline is instead made a tenth larger on each side,
so that utilization falls below its bound, and with --read-register one register that a two-port SRAM's read
data drives is moved 300 um to the right. check_floorplan.tcl must fail on each. With --widen-pin, the first
signal pin's shapes are made twice as wide, and with --swap-pins, two signal pins next to each other on the
right edge trade places, which compare_layouts.tcl must fail on a new outline."""
import re
import sys

# Signal pins of the PINS section: (name, start, end) of each pin's statement
def signal_pins(text):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("spoil_def: no PINS section")
    pins = []
    for statement in re.finditer(r"- (\S+) \+ NET.*?;", section.group(1), re.S):
        if "USE SIGNAL" in statement.group(0):
            pins.append((statement.group(1), section.start(1) + statement.start(), section.start(1) + statement.end()))
    if not pins:
        sys.exit("spoil_def: no signal pin")
    return pins


if sys.argv[1] == "--widen-pin":
    source, target = sys.argv[2], sys.argv[3]
    text = open(source).read()
    name, start, end = signal_pins(text)[0]
    shapes = re.sub(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                    lambda box: f"( {2 * int(box.group(1))} {box.group(2)} ) ( {2 * int(box.group(3))} {box.group(4)} )",
                    text[start:end])
    open(target, "w").write(text[:start] + shapes + text[end:])
    print(f"spoil_def: {name} widened")
    sys.exit(0)

if sys.argv[1] == "--swap-pins":
    source, target = sys.argv[2], sys.argv[3]
    text = open(source).read()
    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA (.*?) ;", text).group(1))
    right = max(int(x) for x, _ in corners)
    placed = []
    for name, start, end in signal_pins(text):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end])
        if place and int(place.group(1)) >= right - 5000:
            placed.append((int(place.group(2)), name, start + place.start(), start + place.end()))
    if len(placed) < 2:
        sys.exit("spoil_def: fewer than two pins on the right edge")
    placed.sort()
    (_, first, first_start, first_end), (_, second, second_start, second_end) = sorted(placed[:2], key=lambda pin: pin[2])
    first_text, second_text = text[first_start:first_end], text[second_start:second_end]
    text = text[:first_start] + second_text + text[first_end:second_start] + first_text + text[second_end:]
    open(target, "w").write(text)
    print(f"spoil_def: {first} and {second} swapped")
    sys.exit(0)

if sys.argv[1] == "--grow":
    source, target = sys.argv[2], sys.argv[3]
    text = open(source).read()
    area = re.search(r"DIEAREA (.*?) ;", text)
    if not area:
        sys.exit("spoil_def: no DIEAREA")
    grown = re.sub(r"-?\d+", lambda number: str(int(number.group()) * 11 // 10), area.group(1))
    open(target, "w").write(text[:area.start(1)] + grown + text[area.end(1):])
    sys.exit(0)

if sys.argv[1] == "--read-register":
    source, target = sys.argv[2], sys.argv[3]
    text = open(source).read()
    place = re.search(r"^ *- \S*dout_word\S* sg13g2_sdfrbpq\w* .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
    if not place:
        sys.exit("spoil_def: no placed read register")
    moved = "%d" % (int(place.group(1)) + 300000)
    open(target, "w").write(text[:place.start(1)] + moved + text[place.end(1):])
    sys.exit(0)

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
turned = moved = False
lines = []
for line in text.splitlines(keepends=True):
    if not turned and "RM_IHPSG13_2P_512x16_c2_bm_bist" in line and re.search(r"\+ (FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) \w+", line):
        line = re.sub(r"(\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \)) \w+", r"\1 W", line)
        turned = True
    elif not moved and re.search(r"- \S+ sg13g2_\w+ .*\+ PLACED \( -?\d+ -?\d+ \) \w+", line):
        line = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", "+ PLACED ( 10000 10000 )", line)
        moved = True
    lines.append(line)
if not (turned and moved):
    sys.exit("spoil_def: found no macro or no placed cell to change")
open(target, "w").write("".join(lines))
