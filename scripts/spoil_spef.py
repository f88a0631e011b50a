#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which some nets have their resistance and capacitance multiplied, so that the
project's own timing checks can be seen to fail on it.

spoil_spef.py IN.spef OUT.spef FACTOR [--net NAME]... [--pin INSTANCE/PIN]...
A net is named as the design names it, or by an instance pin that it connects."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("factor", type=float)
parser.add_argument("--net", action="append", default=[])
parser.add_argument("--pin", action="append", default=[])
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")
names = {}
for line in lines:
    if line.startswith("*D_NET"):
        break
    match = re.match(r"(\*\d+) (\S+)$", line)
    if match:
        names[match.group(2).replace("\\", "")] = match.group(1)

wanted_nets = set()
for net in arguments.net:
    if net not in names:
        sys.exit(f"spoil_spef: no net {net}")
    wanted_nets.add(names[net])
wanted_pins = set()
for pin in arguments.pin:
    instance, _, terminal = pin.rpartition("/")
    if instance not in names:
        sys.exit(f"spoil_spef: no instance {instance}")
    wanted_pins.add(f"{names[instance]}:{terminal}")

# Nets are found first, by name or by a connection, then scaled
spoiled, current, found = set(), None, set()
for line in lines:
    fields = line.split()
    if line.startswith("*D_NET"):
        current = fields[1]
        if current in wanted_nets:
            spoiled.add(current)
    elif line.startswith("*I ") and current and fields[1] in wanted_pins:
        spoiled.add(current)
        found.add(fields[1])
if missing := wanted_pins - found:
    sys.exit(f"spoil_spef: no net connects {', '.join(sorted(missing))}")

output, current, section = [], None, None
for line in lines:
    fields = line.split()
    if line.startswith("*D_NET"):
        current, section = fields[1], None
        if current in spoiled:
            line = f"*D_NET {current} {float(fields[2]) * arguments.factor:g}"
    elif line.startswith("*CAP") or line.startswith("*RES"):
        section = line[1:4]
    elif line.startswith("*END") or line.startswith("*CONN"):
        section = None
    elif current in spoiled and section and len(fields) >= 3:
        line = " ".join(fields[:-1] + [f"{float(fields[-1]) * arguments.factor:g}"])
    output.append(line)
open(arguments.target, "w").write("\n".join(output))
print(f"spoil_spef: {len(spoiled)} nets scaled by {arguments.factor:g}")
