#!/usr/bin/env python3
# The signal pins of a routed DEF as a reStructuredText table for the integration notes: edge, order along it,
# layer, centre and size.
# python3 scripts/pin_table.py ROUTED.def RUN OUT.rst
import re
import sys


def main(def_path, run, out_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    area = re.search(r"DIEAREA (.*?) ;", text)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not area or not pins_section:
        sys.exit(f"pin_table: FAIL, {def_path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    right = max(x for x, _ in corners)
    top = max(y for _, y in corners)

    rows = []
    for statement in re.finditer(r"- (\S+) \+ NET.*?;", pins_section.group(1), re.S):
        body = statement.group(0)
        if "USE SIGNAL" not in body:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not shape or not place:
            sys.exit(f"pin_table: FAIL, pin {statement.group(1)} has no shape or place")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        centre = (x + (x0 + x1) / 2, y + (y0 + y1) / 2)
        if x + x1 >= right:
            edge, along = "right", centre[1]
        elif y + y1 >= top:
            edge, along = "top", centre[0]
        else:
            edge, along = "notch", centre[0]
        rows.append((edge, along, statement.group(1), layer, centre, (x1 - x0, y1 - y0)))
    if not rows:
        sys.exit(f"pin_table: FAIL, no signal pin in {def_path}")

    edges = {"notch": "notch's upper edge, left to right", "right": "right edge, bottom to top",
             "top": "top edge, left to right"}
    lines = [f".. Written by scripts/pin_table.py from the final layout of run {run}; do not edit.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Edge", "     - Order", "     - Port", "     - Layer", "     - x, um", "     - y, um",
             "     - Size, um"]
    for edge in ("notch", "right", "top"):
        members = sorted((row for row in rows if row[0] == edge), key=lambda row: row[1])
        for order, (_, _, name, layer, (x, y), (width, height)) in enumerate(members, 1):
            lines += [f"   * - {edges[edge] if order == 1 else ''}".rstrip(), f"     - {order}", f"     - ``{name}``",
                      f"     - {layer}", f"     - {x / scale:,.2f}", f"     - {y / scale:,.2f}",
                      f"     - {width / scale:.2f} x {height / scale:.2f}"]
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"pin_table: {len(rows)} signal pins of {def_path} written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: pin_table.py ROUTED.def RUN OUT.rst")
    main(*sys.argv[1:])
