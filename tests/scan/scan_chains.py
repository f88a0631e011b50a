#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist from scan_in[i] to scan_out[i] and writes their lengths."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"scan_chains: {message}")


# Liberty

def read_liberty(paths):
    """{cell: {"pins": {pin: (direction, function)}, "kind": "ff" | "latch" | None}} of the given files"""
    cells = {}
    token = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:]|[^\s{}();:"]+')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        words = []
        cell = pin = None
        for item in token.findall(text):
            if item == "{":
                head = words[0] if words else ""
                argument = words[2].strip('"') if len(words) > 2 and words[1] == "(" else ""
                stack.append(head)
                if head == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, {"pins": {}, "kind": None})
                elif head in ("pin", "bus") and len(stack) == 3 and cell is not None:
                    pin = argument
                    cell["pins"].setdefault(pin, [None, None])
                elif head in ("ff", "latch") and len(stack) == 3 and cell is not None:
                    cell["kind"] = head
                words = []
            elif item == "}":
                if not stack:
                    fail(f"unbalanced braces in {path}")
                closed = stack.pop()
                if closed == "cell" and len(stack) == 1:
                    cell = None
                elif closed in ("pin", "bus") and len(stack) == 2:
                    pin = None
                words = []
            elif item == ";":
                if len(stack) == 3 and cell is not None and pin is not None and len(words) >= 3 and words[1] == ":":
                    if words[0] == "direction":
                        cell["pins"][pin][0] = words[2].strip('"')
                    elif words[0] == "function":
                        cell["pins"][pin][1] = words[2].strip('"')
                words = []
            else:
                words.append(item)
        if stack:
            fail(f"unbalanced braces in {path}")
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def single_input_role(cell):
    """'buffer' or 'inverter' for a cell whose one output is its one input or its complement"""
    inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
        return None
    function = outputs[0][1].replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'"):
        return "inverter"
    return None


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"(?:{IDENTIFIER}\s*(?:\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+)"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return re.sub(r"\s+", "", text)


class Netlist:
    """Instances of one flat module and the connections of their pins."""

    def __init__(self, path, top):
        self.text = open(path).read()
        body = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        head = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", body)
        if not head:
            fail(f"no module {top} in {path}")
        end = body.find("endmodule", head.end())
        if end < 0:
            fail(f"module {top} has no end")
        header_end = body.find(";", head.end())
        self.instances = {}
        self.ports = set()
        self.assigns = []
        position = header_end + 1
        for statement in body[header_end + 1:end].split(";"):
            start = position
            position += len(statement) + 1
            words = statement.strip()
            if not words:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)$", words, re.S)
            if declaration:
                if declaration.group(1) != "wire":
                    self.ports.update(net_name(name) for name in declaration.group(3).split(","))
                continue
            assignment = re.match(rf"assign\s+({NET})\s*=\s*({NET})$", words, re.S)
            if assignment:
                self.assigns.append((net_name(assignment.group(1)), net_name(assignment.group(2))))
                continue
            instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", words, re.S)
            if not instance:
                fail(f"unparsed statement in {path}: {words[:120]}")
            pins = {}
            raw = {}
            connections = instance.group(3)
            connection = rf"\.(\w+)\s*\(\s*(\{{[^{{}}]*\}}|{NET})?\s*\)"
            for pin in re.finditer(connection, connections):
                value = pin.group(2)
                if value is None:
                    continue
                raw[pin.group(1)] = value
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value[1:-1].split(",")]
                    if not all(re.fullmatch(NET, bit) or re.fullmatch(NET, "\\" + bit) for bit in bits):
                        fail(f"unparsed concatenation on {net_name(instance.group(2))}.{pin.group(1)}")
                    pins[pin.group(1)] = bits
                else:
                    pins[pin.group(1)] = net_name(value)
            leftover = re.sub(connection, "", connections).replace(",", "").strip()
            if leftover:
                fail(f"unparsed connection of {net_name(instance.group(2))}: {leftover[:120]}")
            name = net_name(instance.group(2))
            self.instances[name] = {"master": instance.group(1), "pins": pins, "raw": raw,
                                    "span": (start, position - 1)}
        self.loads = {}
        self.drivers = {}

    def connect(self, cells):
        """Sorts every pin into loads and drivers by the Liberty directions."""
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                fail(f"no Liberty view of {instance['master']} ({name})")
            for pin, nets in instance["pins"].items():
                if pin not in cell["pins"] or cell["pins"][pin][0] is None:
                    fail(f"{instance['master']} has no pin {pin} with a direction")
                for net in nets if isinstance(nets, list) else [nets]:
                    if cell["pins"][pin][0] == "output":
                        if net in self.drivers:
                            fail(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers[target] = ("assign", source)


def trace(netlist, cells, chains):
    """[{"flops": [...], "latches": [...], "inversions": n}] from scan_in[i] to scan_out[i]"""
    roles = {name: single_input_role(cell) for name, cell in cells.items()}

    def is_scan_flop(master):
        cell = cells[master]
        return cell["kind"] == "ff" and "SCD" in cell["pins"] and "SCE" in cell["pins"] and "Q" in cell["pins"]

    def is_latch(master):
        cell = cells[master]
        return cell["kind"] == "latch" and "D" in cell["pins"] and "Q" in cell["pins"]

    def output_net(instance):
        outputs = [net for pin, net in netlist.instances[instance]["pins"].items()
                   if cells[netlist.instances[instance]["master"]]["pins"][pin][0] == "output"]
        return outputs[0] if outputs else None

    def next_elements(net, end):
        """Chain elements that a net reaches through buffers and inverters: [(instance, kind, inversions)]"""
        found = []
        reached_end = False
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                reached_end = True
            for instance, pin in netlist.loads.get(current, []):
                if instance == "assign":
                    pending.append((pin, inversions))
                    continue
                master = netlist.instances[instance]["master"]
                role = roles.get(master)
                if is_scan_flop(master) and pin == "SCD":
                    found.append((instance, "flop", inversions))
                elif is_latch(master) and pin == "D":
                    found.append((instance, "latch", inversions))
                elif role is not None and output_net(instance) is not None:
                    pending.append((output_net(instance), inversions + (role == "inverter")))
        return found, reached_end

    result = []
    used = set()
    for chain in range(chains):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in netlist.loads:
            fail(f"port {start} drives nothing")
        flops, latches, inversions = [], [], 0
        net = start
        while True:
            found, reached_end = next_elements(net, end)
            if len(found) > 1:
                fail(f"chain {chain}: {net} reaches {len(found)} scan inputs: "
                     + ", ".join(name for name, _, _ in found[:4]))
            if not found:
                if not reached_end:
                    fail(f"chain {chain} stops at {net} after {len(flops)} flops, short of {end}")
                break
            instance, kind, count = found[0]
            if reached_end:
                fail(f"chain {chain}: {end} is taken from {net}, ahead of {instance}")
            if instance in used:
                fail(f"chain {chain} passes {instance} a second time")
            used.add(instance)
            inversions += count
            (flops if kind == "flop" else latches).append(instance)
            net = netlist.instances[instance]["pins"].get("Q")
            if net is None:
                fail(f"chain {chain}: {instance} has no Q")
        if not flops:
            fail(f"chain {chain} holds no flop")
        result.append({"flops": flops, "latches": latches, "inversions": inversions})
    return result


def flow_report_lengths(path):
    """{chain: flops} from the stitching lines of a layout log"""
    lengths = {}
    for line in open(path):
        match = re.match(r"scan: chain (\d+), (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="layout log whose stitching lines the lengths must match")
    parser.add_argument("--out", required=True, help="chain list, one line a chain")
    parser.add_argument("--plusargs", required=True, help="the lengths as the testbench's plusargs")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, arguments.top)
    netlist.connect(cells)
    chains = trace(netlist, cells, arguments.chains)

    with open(arguments.out, "w") as out:
        for index, chain in enumerate(chains):
            line = (f"chain {index} flops {len(chain['flops'])} latches {len(chain['latches'])} "
                    f"inversions {chain['inversions']} first {chain['flops'][0]} last {chain['flops'][-1]}")
            out.write(line + "\n")
            print(f"scan_chains: {line}")
    with open(arguments.plusargs, "w") as out:
        out.write(" ".join(f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)) + "\n")

    # Spare flops stay off the chains until a metal change stitches one in; every other flop must be on one
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    flops = [name for name, instance in netlist.instances.items() if cells[instance["master"]]["kind"] == "ff"]
    spares = [name for name in flops if name.lstrip("\\").startswith("spare_")]
    chained = sum(len(chain["flops"]) for chain in chains)
    print(f"scan_chains: {chained} of {len(flops) - len(spares)} flops on {len(chains)} chains, "
          f"{len(spares)} spare flops beside them")
    if any(name in on_chains for name in spares):
        fail("a spare flop is on a chain")
    if chained != len(flops) - len(spares):
        fail(f"{len(flops) - len(spares) - chained} flops are on no chain")

    if arguments.report:
        expected = flow_report_lengths(arguments.report)
        if sorted(expected) != list(range(arguments.chains)):
            fail(f"{arguments.report} lists chains {sorted(expected)}, not 0 to {arguments.chains - 1}")
        for index, chain in enumerate(chains):
            if expected[index] != len(chain["flops"]):
                fail(f"chain {index} has {len(chain['flops'])} flops, the layout log says {expected[index]}")
        print(f"scan_chains: lengths agree with {arguments.report}")


if __name__ == "__main__":
    main()
