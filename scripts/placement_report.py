#!/usr/bin/env python3
# Each unit's centroid and wire length on a placed or routed layout, beside those of a base layout.
# python3 scripts/placement_report.py --lefs "A.lef B.lef" --base BASE.def --new NEW.def [--out REPORT]
import argparse
import hashlib
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import INSTANCES, Layout, LayoutError, attribute, cell_kinds, read_lefs  # noqa: E402


# Cells by unit, centroid weighted by cell area, and the half-perimeter of every signal net that the unit's
# cells drive, pins taken at their cells' centres. Clock nets and the spares' tie nets are left out.
def unit_figures(layout):
    kind = cell_kinds(layout)
    unit = attribute(layout, kind).unit
    members = {name: [] for name in INSTANCES}
    for instance in layout.components:
        if kind[instance] in ("named", "logic") and instance in unit:
            members[unit[instance]].append(instance)
    figures = {}
    for name, cells in members.items():
        if not cells:
            raise LayoutError(f"no placed cell of {name} in {layout.path}")
        area = 0.0
        x_sum = 0.0
        y_sum = 0.0
        for instance in cells:
            left, bottom, right, top = layout.box(instance)
            cell_area = (right - left) * (top - bottom)
            area += cell_area
            x_sum += cell_area * (left + right) / 2
            y_sum += cell_area * (bottom + top) / 2
        figures[name] = {"cells": len(cells), "centroid": (x_sum / area, y_sum / area), "wire": 0.0, "nets": 0}
    for net, driver in layout.drivers.items():
        if net in layout.clock_nets or driver not in unit or kind[driver] not in ("named", "logic"):
            continue
        points = [layout.centre(instance) for instance, _ in layout.connections[net]]
        if len(points) < 2:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        figures[unit[driver]]["wire"] += max(xs) - min(xs) + max(ys) - min(ys)
        figures[unit[driver]]["nets"] += 1
    return figures


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out")
    options = parser.parse_args()
    try:
        masters = read_lefs(options.lefs.split())
        base = Layout(options.base, masters)
        new = Layout(options.new, masters)
        base_figures = unit_figures(base)
        new_figures = unit_figures(new)
    except (LayoutError, OSError) as error:
        sys.exit(f"placement_report: FAIL, {error}")

    lines = [
        "Units by place and wire length, new layout beside the base (make placement-report, scripts/placement_report.py)",
        f"base {options.base} sha256 {digest(options.base)}",
        f"new  {options.new} sha256 {digest(options.new)}",
        "Centroids in um, weighted by cell area; wire is the half-perimeter sum of the signal nets that the unit's",
        "cells drive, in mm, with pins at their cells' centres.",
        "",
        f"{'unit':<22} {'cells':>6} {'base centroid':>14} {'new centroid':>14} {'base wire':>10} {'new wire':>10} {'change':>8}",
    ]
    base_total = 0.0
    new_total = 0.0
    for name in INSTANCES:
        old = base_figures[name]
        now = new_figures[name]
        base_total += old["wire"]
        new_total += now["wire"]
        change = 100.0 * (now["wire"] / old["wire"] - 1.0) if old["wire"] else 0.0
        lines.append(f"{name:<22} {now['cells']:>6} {old['centroid'][0]:>6.0f} {old['centroid'][1]:>6.0f}  "
                     f"{now['centroid'][0]:>6.0f} {now['centroid'][1]:>6.0f}  {old['wire'] / 1000:>10.1f} "
                     f"{now['wire'] / 1000:>10.1f} {change:>+7.1f}%")
    lines.append(f"{'all units':<22} {'':>6} {'':>14} {'':>14} {base_total / 1000:>10.1f} {new_total / 1000:>10.1f} "
                 f"{100.0 * (new_total / base_total - 1.0):>+7.1f}%")
    text = "\n".join(lines)
    print(text)
    if options.out:
        with open(options.out, "w") as report:
            report.write(text + "\n")


if __name__ == "__main__":
    main()
