#!/usr/bin/env python3
"""Writes a copy of a placed DEF that breaks two floorplan rules: one SRAM is turned by 90 degrees and one
standard cell is moved into the notch. With --grow, the outline is instead made a tenth larger on each side,
so that utilization falls below its bound, and with --read-register one register that a two-port SRAM's read
data drives is moved 300 um to the right. check_floorplan.tcl must fail on each."""
import re
import sys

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
