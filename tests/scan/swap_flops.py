#!/usr/bin/env python3
"""Writes a copy of a netlist in which two flops of one chain trade places: the falling-edge flop at the chain's
head and a rising-edge flop from its middle. The chain keeps its length, but a falling-edge flop behind a rising-edge
one passes its bit on within half a cycle, so the chain shows its pattern two shifts early and the scan shift check
must fail on it."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def clock_inverted(netlist, roles, instance):
    """True where an odd number of inverters lies between the flop's clock pin and a port. A clock gate passes
    its clock's edge unchanged, so the walk goes on from its clock input."""
    net = netlist.instances[instance]["pins"].get("CLK")
    inversions = 0
    for _ in range(64):
        if net is None:
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            return inversions % 2 == 1 if net in netlist.ports else None
        name, _ = driver
        if name == "assign":
            net = driver[1]
            continue
        if re.match(r"sg13g2_s?lgcp_", netlist.instances[name]["master"]):
            net = netlist.instances[name]["pins"].get("CLK")
            continue
        role = roles.get(netlist.instances[name]["master"])
        if role is None:
            return None
        inversions += role == "inverter"
        inputs = [value for pin, value in netlist.instances[name]["pins"].items() if pin != driver[1]]
        net = inputs[0] if len(inputs) == 1 else None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = scan_chains.read_liberty(arguments.liberty)
    netlist = scan_chains.Netlist(arguments.netlist, arguments.top)
    netlist.connect(cells)
    chains = scan_chains.trace(netlist, cells, arguments.chains)
    roles = {name: scan_chains.single_input_role(cell) for name, cell in cells.items()}

    # A chain that starts on a falling-edge flop, and a rising-edge flop near its middle
    choice = None
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        if len(flops) < 8 or not clock_inverted(netlist, roles, flops[0]):
            continue
        for position in range(len(flops) // 2, len(flops) - 2):
            if clock_inverted(netlist, roles, flops[position]) is False:
                choice = (index, 0, position)
                break
        if choice:
            break
    if choice is None:
        sys.exit("swap_flops: no chain starts on a falling-edge flop")
    index, first, second = choice
    flops = chains[index]["flops"]

    # Scan data nets into each of the two flops and into the flop behind each
    def scan_net(position):
        return netlist.instances[flops[position]]["raw"]["SCD"]

    rewiring = {
        flops[first]: scan_net(second),
        flops[second]: scan_net(first),
        flops[first + 1]: scan_net(second + 1),
        flops[second + 1]: scan_net(first + 1),
    }

    text = netlist.text
    for instance in sorted(rewiring, key=lambda name: -netlist.instances[name]["span"][0]):
        start, end = netlist.instances[instance]["span"]
        statement = text[start:end]
        changed, count = re.subn(r"\.SCD\s*\(\s*" + re.escape(netlist.instances[instance]["raw"]["SCD"]) + r"\s*\)",
                                 lambda _: f".SCD({rewiring[instance].rstrip()} )", statement)
        if count != 1:
            sys.exit(f"swap_flops: found no scan input on {instance}")
        text = text[:start] + changed + text[end:]
    open(arguments.out, "w").write(text)
    print(f"swap_flops: chain {index}: {flops[first]} (position {first}) and {flops[second]} "
          f"(position {second}) swapped")


if __name__ == "__main__":
    main()
