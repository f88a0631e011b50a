#!/usr/bin/env python3
"""Parasitics of the clock nets from one SPEF and of every other net from another, as one SPEF.

mix_spef.py ROUTED.def CLOCK.spef DATA.spef OUT.spef

The clock nets are the layout's nets marked USE CLOCK. Both files must hold the same nets. The output takes
DATA's header and name map, and CLOCK's blocks are renamed into that map."""
import re
import sys

routed, clock_path, data_path, target = sys.argv[1:5]


def fail(message):
    sys.exit(f"mix_spef: {message}")


nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", open(routed).read(), re.M | re.S)
if not nets:
    fail(f"no NETS in {routed}")
clock_nets = {entry.split()[1].replace("\\", "") for entry in re.split(r"\s;$", nets[1], flags=re.M)
              if entry.strip() and "+ USE CLOCK" in entry}
if not clock_nets:
    fail(f"no net of {routed} is marked USE CLOCK")


def read(path):
    """(text before the first net, {index: name}, {net name: its block})"""
    text = open(path).read()
    start = text.find("\n*D_NET ")
    if start < 0:
        fail(f"no *D_NET in {path}")
    head = text[:start + 1]
    names = dict(re.findall(r"^\*(\d+) (\S+)$", head, re.M))
    blocks = {}
    for block in re.split(r"(?m)^(?=\*D_NET )", text[start + 1:]):
        if not block.startswith("*D_NET "):
            continue
        key = block.split()[1]
        name = names.get(key[1:], key) if key.startswith("*") else key
        blocks[name.replace("\\", "")] = block
    return head, names, blocks


clock_head, clock_names, clock_blocks = read(clock_path)
data_head, data_names, data_blocks = read(data_path)
if set(clock_blocks) != set(data_blocks):
    fail(f"the two files hold different nets ({len(clock_blocks)} and {len(data_blocks)})")
index = {name: key for key, name in data_names.items()}


def rename(match):
    name = clock_names.get(match[1])
    if name is None or name not in index:
        fail(f"*{match[1]} of {clock_path} has no entry in {data_path}'s name map")
    return "*" + index[name]


taken = 0
with open(target, "w") as out:
    out.write(data_head)
    for name, block in data_blocks.items():
        if name in clock_nets:
            block = re.sub(r"\*(\d+)(?=[:\s])", rename, clock_blocks[name])
            taken += 1
        out.write(block)
missing = clock_nets - set(data_blocks)
print(f"mix_spef: {taken} clock nets from {clock_path}, {len(data_blocks) - taken} other nets from {data_path}"
      + (f"; {len(missing)} clock nets carry no parasitics in either" if missing else ""))
if taken == 0:
    fail("no clock net was taken")
