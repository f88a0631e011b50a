#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which some nets have their resistance and capacitance multiplied, or a lumped
capacitance added at their driver, so that the project's own timing checks can be seen to fail on it.

spoil_spef.py IN.spef OUT.spef [FACTOR] [--add-cap FF] [--net NAME]... [--pin INSTANCE/PIN]...
A net is named as the design names it, or by an instance pin that it connects."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("factor", type=float, nargs="?", default=1.0)
parser.add_argument("--add-cap", type=float, default=0.0, metavar="FF")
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
if not spoiled:
    sys.exit("spoil_spef: no net named")

# Sign-off writes each corner's file in a unit of its own (1.12 pF at the slow corner), so the added
# capacitance is converted by the file's C_UNIT.
unit = next((line.split() for line in lines if line.startswith("*C_UNIT")), None)
if not unit or unit[2].upper() not in ("PF", "FF"):
    sys.exit("spoil_spef: no C_UNIT in PF or FF")
added = arguments.add_cap / (float(unit[1]) * (1000.0 if unit[2].upper() == "PF" else 1.0))

# Nets are scaled, and the lumped capacitance goes on the driver's node: on its ground capacitance where it has
# one, else on a line of its own at the end of the net's capacitances
output, current, section = [], None, None
driver, last_index, lumped = {}, {}, set()
for line in lines:
    fields = line.split()
    if section == "CAP" and current in spoiled and added and current not in lumped and line.startswith("*"):
        if current not in driver:
            sys.exit(f"spoil_spef: net {current} has no driver")
        output.append(f"{last_index.get(current, 0) + 1} {driver[current]} {added:g}")
        lumped.add(current)
    if line.startswith("*D_NET"):
        current, section = fields[1], None
        if current in spoiled:
            line = f"*D_NET {current} {float(fields[2]) * arguments.factor + added:g}"
    elif line.startswith("*CONN"):
        section = "CONN"
    elif line.startswith("*CAP") or line.startswith("*RES"):
        section = line[1:4]
    elif line.startswith("*END"):
        section = None
    elif current in spoiled and section == "CONN" and len(fields) >= 3:
        if (fields[0], fields[2]) in (("*P", "I"), ("*I", "O")):
            driver.setdefault(current, fields[1])
    elif current in spoiled and section and len(fields) >= 3:
        value = float(fields[-1]) * arguments.factor
        if section == "CAP":
            last_index[current] = int(fields[0])
            if added and len(fields) == 3 and fields[1] == driver.get(current) and current not in lumped:
                value += added
                lumped.add(current)
        if value != float(fields[-1]):
            line = " ".join(fields[:-1] + [f"{value:g}"])
    output.append(line)
open(arguments.target, "w").write("\n".join(output))
print(f"spoil_spef: {len(spoiled)} nets scaled by {arguments.factor:g}"
      + (f", {arguments.add_cap:g} fF added at the driver of each" if added else ""))
