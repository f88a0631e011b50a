#!/usr/bin/env python3
"""Patch of a functional ECO, from the points whose function changed and the new synthesis netlist.

Each changed point gets its fan-in cone from the new netlist, cut at register outputs, ports and macro outputs,
and at any net that already drives an unchanged point in the base (that net's function is in the layout).
The patch is written as Tcl lists, one a line, which flow/functional_eco.tcl reads:
  cell NAME MASTER              new gate or tie cell
  register NAME MASTER          new register, named as in the new netlist
  net NAME                      new net
  connect INSTANCE PIN SOURCE   a new cell's pin, or a changed pin of the base
  port NAME SOURCE              a changed output port
  remove INSTANCE               a register that the new netlist lacks
where SOURCE is one of
  {net NAME}                    a new net
  {output INSTANCE PIN}         the net of an output pin of the base (register or macro)
  {port NAME}                   an input port, as the layout buffers it
  {loads {INSTANCE PIN} ...}    the net at any of these unchanged pins of the base; the nearest serves
  {clock PORT}                  the nearest leaf net of that port's clock tree
"""
import argparse
import re
import sys


def liberty_cells(paths, macro):
    """Per cell: pin directions, clock pins, data pins, whether it holds state and whether it is a macro."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
        attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
        with open(path) as source:
            for line in source:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 1 or kind == "cell" and stack[-2][0] == "library":
                        cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "data": set(), "state": False,
                                                         "macro": macro})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["state"] = True
                    line = line[match.end():]
                match = attribute.match(line)
                if match and cell is not None and stack:
                    key, value = match.group(1), match.group(2).strip()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and key == "direction":
                        base = re.sub(r"\[.*$", "", name)
                        cell["pins"][base] = value
                    elif kind == "pin" and key == "clock" and value == "true":
                        cell["clocks"].add(name)
                    elif kind in ("ff", "latch") and key in ("next_state", "data_in"):
                        cell["data"].update(re.findall(r"[A-Za-z_]\w*", value))
                closing = line.count("}") - line.count("{")
                for _ in range(max(closing, 0)):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


def identifier(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path, design):
    """Ports {name: direction} and instances {name: (master, {pin: net})}, buses split to bits."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(design), text, re.S)
    if not module:
        sys.exit("netlist_diff: no module %s in %s" % (design, path))
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in match.group(4).split(","):
            name = identifier(name)
            if match.group(2) is None:
                ports[name] = match.group(1)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = match.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("netlist_diff: %s holds assign statements, which this reader does not take" % path)
    instances = {}
    statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        master, name = identifier(match.group(1)), identifier(match.group(2))
        if master in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?:,|$)", match.group(3).strip() + ",", re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [identifier(item) for item in value.strip("{} \n").split(",")]
                for index, item in enumerate(items):
                    pins["%s[%d]" % (pin, len(items) - 1 - index)] = item
            else:
                pins[pin] = identifier(value)
        instances[name] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="new synthesis netlist")
    parser.add_argument("differences", help="changed points, as tools' netlist_compare lists them")
    parser.add_argument("patch", help="patch to write")
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells")
    parser.add_argument("--macros", nargs="+", default=[], help="macros' Liberty")
    parser.add_argument("--prefix", default="eco", help="start of the names of new gates and nets")
    args = parser.parse_args()

    library = liberty_cells(args.liberty, False)
    library.update(liberty_cells(args.macros, True))
    ports, instances = read_netlist(args.netlist, args.design)
    for name, (master, _pins) in instances.items():
        if master not in library:
            sys.exit("netlist_diff: %s is a %s, which no library holds" % (name, master))

    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = library[master]["pins"].get(re.sub(r"\[.*$", "", pin))
            if direction is None:
                sys.exit("netlist_diff: %s has no pin %s" % (master, pin))
            if direction == "output":
                if net in drivers:
                    sys.exit("netlist_diff: net %s has two drivers" % net)
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def data_pin(register):
        master = instances[register][0]
        names = sorted(library[master]["data"] & set(instances[register][1]))
        if len(names) != 1:
            sys.exit("netlist_diff: no single data pin on %s (%s)" % (register, master))
        return names[0]

    # Points that changed, and the registers added or removed
    changed_pins = set()
    changed_ports = []
    added = []
    removed = []
    targets = []
    with open(args.differences) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            # a point that reads a new register is a changed point like any other
            if words[-4:] == ["reads", "a", "new", "register"]:
                words = words[:-4]
            kind = words[0]
            if kind == "pin" and len(words) == 3:
                changed_pins.add((words[1], words[2]))
                targets.append((words[1], words[2]))
            elif kind == "data" and len(words) == 2:
                if words[1] not in instances:
                    sys.exit("netlist_diff: register %s is not in the new netlist" % words[1])
                pin = data_pin(words[1])
                changed_pins.add((words[1], pin))
                targets.append((words[1], pin))
            elif kind == "port" and len(words) == 2:
                changed_ports.append(words[1])
            elif kind == "added" and len(words) == 2:
                added.append(words[1])
            elif kind == "removed" and len(words) == 2:
                removed.append(words[1])
            else:
                sys.exit("netlist_diff: line %d of %s not understood: %s" % (number, args.differences, line.strip()))
    added_set = set(added)
    for instance, pin in targets:
        if instance not in instances or pin not in instances[instance][1]:
            sys.exit("netlist_diff: changed pin %s/%s is not in the new netlist" % (instance, pin))

    # Unchanged points of the base: data pins of old registers, macro inputs and output ports
    def unchanged_point(instance, pin):
        if instance in added_set or (instance, pin) in changed_pins:
            return False
        master = instances[instance][0]
        cell = library[master]
        if cell["state"]:
            return pin in cell["data"]
        return cell["macro"]

    lines = []
    sources = {}
    made = set()

    def new_name(name):
        return "%s%s" % (args.prefix, name if name.startswith("_") else "_" + name)

    def source_of(net, root=False):
        if net in sources:
            return sources[net]
        if net in ports:
            if ports[net] != "input":
                sys.exit("netlist_diff: cone reaches output port %s" % net)
            return ["port", net]
        if net not in drivers:
            sys.exit("netlist_diff: net %s has no driver" % net)
        instance, pin = drivers[net]
        master = instances[instance][0]
        cell = library[master]
        if instance in added_set:
            make_register(instance)
            return sources[net]
        if cell["state"] or cell["macro"]:
            return ["output", instance, pin]
        constant = not any(direction == "input" for direction in cell["pins"].values())
        if not constant:
            reuse = [[load, load_pin] for load, load_pin in loads.get(net, []) if unchanged_point(load, load_pin)]
            if reuse:
                sources[net] = ["loads"] + reuse
                return sources[net]
        # A new gate, named after the new netlist's
        name = new_name(instance)
        lines.append(["cell", name, master])
        net_name = new_name(net)
        lines.append(["net", net_name])
        sources[net] = ["net", net_name]
        for cell_pin, cell_net in sorted(instances[instance][1].items()):
            if cell["pins"].get(cell_pin) == "output":
                if cell_net != net:
                    sys.exit("netlist_diff: gate %s drives two nets" % instance)
                lines.append(["connect", name, cell_pin, sources[net]])
            else:
                lines.append(["connect", name, cell_pin, source_of(cell_net)])
        return sources[net]

    def make_register(register):
        if register in made:
            return
        made.add(register)
        master, pins = instances[register]
        cell = library[master]
        lines.append(["register", register, master])
        for pin, net in sorted(pins.items()):
            if cell["pins"].get(pin) == "output":
                if net in ports:
                    sys.exit("netlist_diff: new register %s drives port %s" % (register, net))
                sources[net] = ["net", net]
                lines.append(["net", net])
        for pin, net in sorted(pins.items()):
            direction = cell["pins"].get(pin)
            if direction == "output":
                lines.append(["connect", register, pin, sources[net]])
            elif pin in cell["clocks"]:
                if net not in ports:
                    sys.exit("netlist_diff: clock of %s is not a port (%s)" % (register, net))
                lines.append(["connect", register, pin, ["clock", net]])
            else:
                lines.append(["connect", register, pin, source_of(net)])

    for register in added:
        if register not in instances:
            sys.exit("netlist_diff: added register %s is not in the new netlist" % register)
        make_register(register)
    for instance, pin in targets:
        lines.append(["connect", instance, pin, source_of(instances[instance][1][pin])])
    for port in changed_ports:
        lines.append(["port", port, source_of(port)])
    for register in removed:
        lines.append(["remove", register])

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        if re.search(r"[\s{}\\\[\]$\"]", item):
            return "{" + item + "}"
        return item

    with open(args.patch, "w") as target:
        for line in lines:
            target.write(" ".join(tcl(item) for item in line) + "\n")
    cells = sum(1 for line in lines if line[0] == "cell")
    print("netlist_diff: %d changed points, %d registers added, %d removed, %d new gates, %d base pins reconnected"
          % (len(targets) + len(changed_ports), len(added), len(removed), cells, len(targets)))


if __name__ == "__main__":
    main()
