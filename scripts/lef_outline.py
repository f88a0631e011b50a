#!/usr/bin/env python3
"""Turns the router's box abstract of the block into one of the L: the obstructions cover the two arms on
Metal1 to TopMetal1 and leave the AFE's notch (the lower-left quarter) and TopMetal2 free, and an OVERLAP
polygon gives the outline.

lef_outline.py BOX.lef OUT.lef"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
obstruction = re.search(r"(?ms)^  OBS\n.*?^  END\n", text)
if not size or not obstruction:
    sys.exit("lef_outline: no SIZE or OBS in the abstract")
width, height = float(size.group(1)), float(size.group(2))
half_width, half_height = width / 2, height / 2

lines = ["  OBS", "    LAYER OVERLAP ;",
         f"     POLYGON {half_width:g} 0 {width:g} 0 {width:g} {height:g} 0 {height:g} 0 {half_height:g} {half_width:g} {half_height:g} ;"]
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
    lines += [f"    LAYER {layer} ;",
              f"     RECT 0 {half_height:g} {width:g} {height:g} ;",
              f"     RECT {half_width:g} 0 {width:g} {half_height:g} ;"]
lines.append("  END\n")
open(target, "w").write(text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():])
print(f"lef_outline: L of {width:g} x {height:g} um with the {half_width:g} x {half_height:g} um notch left free")
