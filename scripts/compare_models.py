#!/usr/bin/env python3
"""compare_models.py OLD.lib NEW.lib [--threshold PS]: port timing of two timing models of the block. Where a
table's grid differs between the two (a layout made again from synthesis), its smallest entries are compared."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_model(path):
    """Every table of every pin's timing groups, keyed by pin, related pin, timing type, sense and table name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tables = {}
    capacitance = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    if not pins:
        fail(f"{path} has no pins")
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        name = pin.group(1)
        found = re.search(r'^\s*capacitance\s*:\s*([-\d.eE]+)', body, re.M)
        if found:
            capacitance[name] = float(found.group(1))
        groups = re.split(r'\btiming\(\)\s*\{', body)[1:]
        seen = {}
        for group in groups:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            sense = re.search(r'timing_sense\s*:\s*(\w+)', group)
            key_base = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                        sense.group(1) if sense else "")
            count = seen.get(key_base, 0)
            seen[key_base] = count + 1
            for table in re.finditer(r'(\w+)\(\w*\)\s*\{\s*values\(([^;]*?)\);', group, re.S):
                values = [float(v) for v in re.findall(r'[-\d.]+(?:[eE][-+]?\d+)?', table.group(2))]
                if not values:
                    fail(f"{path}: pin {name} has an empty {table.group(1)} table")
                tables[key_base + (count, table.group(1))] = values
    if not tables:
        fail(f"{path} has no timing tables")
    return tables, capacitance


parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--threshold", type=float, default=1.0, help="smallest change reported, ps")
arguments = parser.parse_args()

old, old_capacitance = read_model(arguments.old)
new, new_capacitance = read_model(arguments.new)

only_old = sorted(set(old) - set(new))
only_new = sorted(set(new) - set(old))
moved = {}
regridded = 0
for key in sorted(set(old) & set(new)):
    if len(old[key]) != len(new[key]):
        regridded += 1
        change = (min(new[key]) - min(old[key])) * 1000.0
    else:
        change = max((b - a for a, b in zip(old[key], new[key])), key=abs) * 1000.0
    pin, related, kind = key[0], key[1], key[2]
    entry = moved.setdefault((pin, related, kind), [0.0, 0.0])
    if "transition" in key[5]:
        entry[1] = max(entry[1], abs(change), key=abs)
    elif abs(change) > abs(entry[0]):
        entry[0] = change

print(f"Port timing of {arguments.new} against {arguments.old}")
print(f"{len(set(old) & set(new))} tables in both, {len(only_old)} only in the old, {len(only_new)} only in the new")
print(f"{regridded} tables on a new grid, compared by their smallest entries")
for key in only_old:
    print(f"only in the old model: {' '.join(str(part) for part in key)}")
for key in only_new:
    print(f"only in the new model: {' '.join(str(part) for part in key)}")
print(f"Arcs whose delay or constraint moved by {arguments.threshold:g} ps or more (largest change over the table):")
print(f"{'pin':16} {'related':10} {'type':22} {'change ps':>10} {'slew ps':>8}")
listed = 0
for (pin, related, kind), (change, slew) in sorted(moved.items(), key=lambda item: -abs(item[1][0])):
    if abs(change) >= arguments.threshold or slew >= arguments.threshold:
        print(f"{pin:16} {related:10} {kind:22} {change:10.1f} {slew:8.1f}")
        listed += 1
if listed == 0:
    print("none")
for pin in sorted(set(old_capacitance) | set(new_capacitance)):
    a, b = old_capacitance.get(pin), new_capacitance.get(pin)
    if a is None or b is None or abs(a - b) > 1e-6:
        print(f"pin capacitance of {pin}: {a} pF before, {b} pF now")
print(f"compare_models: {listed} arcs moved by {arguments.threshold:g} ps or more")
