#!/usr/bin/env python3
"""check_pin_capacitance.py SLOW.lib TYPICAL.lib FAST.lib: rx_fclk's pin capacitance against the AFE lanes'"""

import argparse
import re
import sys

CLOCK = "rx_fclk"
LANES = [f"afe_data[{index}]" for index in range(6)]
BOUND = 1.0
UNITS = {"ff": 1.0, "pf": 1000.0}


def read_pins(corner, path):
    """{pin: {edge: fF}} for rx_fclk and the lanes, or a list of the reasons it can't be had."""
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"cannot read the {corner} model {path}: {error.strerror}"]
    unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    if not unit or unit.group(2).lower() not in UNITS:
        return None, [f"{path} gives no capacitive_load_unit in ff or pf"]
    scale = float(unit.group(1)) * UNITS[unit.group(2).lower()]
    starts = list(re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M))
    pins = {}
    problems = []
    for index, start in enumerate(starts):
        name = start.group(1)
        if name != CLOCK and name not in LANES:
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        values = dict(re.findall(r'^\s*((?:rise_|fall_)?capacitance)\s*:\s*([-\d.eE+]+)\s*;', body, re.M))
        if "capacitance" not in values and not {"rise_capacitance", "fall_capacitance"} <= values.keys():
            problems.append(f"pin {name} of the {corner} model has no capacitance")
            continue
        # An edge without its own figure takes the pin's capacitance, as Liberty reads it
        pins[name] = {edge: scale * float(values.get(f"{edge}_capacitance", values.get("capacitance")))
                      for edge in ("rise", "fall")}
    for name in [CLOCK] + LANES:
        if name not in pins and not any(f"pin {name} " in problem for problem in problems):
            problems.append(f"no pin {name} in the {corner} model {path}")
    return pins, problems


parser = argparse.ArgumentParser()
parser.add_argument("slow")
parser.add_argument("typical")
parser.add_argument("fast")
arguments = parser.parse_args()

failures = []
rows = []
for corner in ("slow", "typical", "fast"):
    pins, problems = read_pins(corner, getattr(arguments, corner))
    failures += problems
    if problems:
        rows.append(f"{corner:8} {'':5} {'missing':>8}")
        continue
    for edge in ("rise", "fall"):
        clock = pins[CLOCK][edge]
        lanes = {name: pins[name][edge] for name in LANES}
        farthest = max(lanes, key=lambda name: abs(lanes[name] - clock))
        difference = abs(lanes[farthest] - clock)
        verdict = "FAIL" if difference > BOUND + 1e-9 else "pass"
        rows.append(f"{corner:8} {edge:5} {clock:8.2f} {min(lanes.values()):12.2f} {max(lanes.values()):14.2f} "
                    f"{difference:19.2f}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{corner} {edge}: {CLOCK} shows {clock:.2f} fF, {difference:.2f} fF from {farthest}'s "
                            f"{lanes[farthest]:.2f} fF, over the {BOUND:g} fF bound")

print(f"Pin capacitance of {CLOCK} against the AFE lanes afe_data[0] to afe_data[5], fF")
print(f"{'corner':8} {'edge':5} {CLOCK:>8} {'lanes least':>12} {'lanes largest':>14} {'largest difference':>19}  verdict")
print("\n".join(rows))
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"check_pin_capacitance: {len(failures)} failures")
    sys.exit(1)
print(f"check_pin_capacitance: {CLOCK} within {BOUND:g} fF of every lane at every corner")
