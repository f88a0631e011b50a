# A placed DEF read with the kit's LEFs, the kinds of its cells and the units they belong to
import collections
import re


class LayoutError(Exception):
    pass


# Units by top-level instance, in the order of the data flow
UNITS = [
    ("Capture front end, receive FIFO", ("u_afe_capture", "u_rx_fifo"), 0xE41A1C),
    ("Receive and transmit decimators", ("u_rx_decimator", "u_tx_decimator"), 0xFF7F00),
    ("Transmit history and channel", ("u_tx_history",), 0x377EB8),
    ("Interpolator", ("u_interpolator",), 0x984EA3),
    ("Drift tracker", ("u_drift_tracker",), 0x4DAF4A),
    ("Correlator, three-level history", ("u_coarse_correlator",), 0x17BECF),
    ("Sequencer and registers", ("u_sequencer", "u_csr"), 0xA65628),
    ("APB slave", ("u_apb_slave",), 0xF781BF),
]
UNIT_OF_INSTANCE = {instance: index for index, (_, instances, _) in enumerate(UNITS) for instance in instances}
INSTANCES = [instance for _, instances, _ in UNITS for instance in instances]

# Synchronizers of the top level itself
TOP_LEVEL = {"u_core_reset", "u_rx_reset", "u_apb_reset", "u_apb_core_reset", "u_core_up_apb", "u_rx_reset_core",
             "u_rx_reset_catch"}

# Cells that the flow adds, by the names it gives them. The trees' wide nets are split by buffers named after
# the net, which is never hierarchical.
CLOCK_TREE = re.compile(r"^(clkbuf_|[^.]*_split_\d+$)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
HOLD = re.compile(r"^(eco_)?hold\d+$")
BUFFERS = re.compile(r"^(eco_)?(hold|rebuffer|fanout|input|output|load_slew|max_cap)\d|_port_buffer\d+$")
LOGIC = re.compile(r"^(_\d+_|eco_\d+_|(remap|clone)\d+)$")
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^(spare|eco)_([a-z]+[0-9]*)_([a-z][a-z0-9]*)_([0-9]+)(_tie)?$")
LENT = re.compile(r"^eco_[a-z]+[0-9]*_[a-z][a-z0-9]*_[0-9]+(_tie)?$")
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap)")

# Pins that carry clock, reset or scan, which the attribution never follows
CONTROL_PINS = {"CLK", "A_CLK", "B_CLK", "RESET_B", "SET_B", "SCD", "SCE", "GCLK"}


def unescape(name):
    return name.replace("\\", "")


# Kit LEFs: size, class and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise LayoutError("no MACRO in the LEFs")
    return masters


class Layout:
    """Outline, components, regions and the connections of every net of one DEF"""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.scale = None
        self.die = []
        self.components = {}
        self.status = {}
        self.regions = {}
        self.blockages = []
        self.connections = collections.defaultdict(list)
        self.net_of = {}
        self.ports = collections.defaultdict(list)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.clock_nets = set()
        self.macro_pins = {}
        self._read()

    def _read(self):
        section = None
        net = None
        in_connections = False
        with open(self.path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.scale = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                        self.die = list(zip(numbers[0::2], numbers[1::2]))
                    elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not match:
                        raise LayoutError(f"unplaced or unparsed component: {line.strip()}")
                    if words[2] not in self.masters:
                        raise LayoutError(f"{words[1]} is a {words[2]}, which no LEF holds")
                    self.components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
                    self.status[words[1]] = match.group(1)
                elif section == "REGIONS" and words[0] == "-":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line.split("+")[0])]
                    self.regions[words[1]] = numbers[:4]
                elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    self.blockages.append(numbers[:4])
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1]
                        in_connections = True
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                    if in_connections:
                        head = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                            self._connect(net, instance, pin)
                        if len(head) > 1:
                            in_connections = False
                            if "USE CLOCK" in line:
                                self.clock_nets.add(net)
                    elif "USE CLOCK" in line:
                        self.clock_nets.add(net)

        if self.scale is None or len(self.die) < 4 or not self.components:
            raise LayoutError(f"{self.path} has no units, outline or components")
        if not self.drivers:
            raise LayoutError(f"{self.path} has no nets to attribute logic by")

    def _connect(self, net, instance, pin):
        if instance == "PIN":
            self.ports[net].append(pin)
            return
        if instance not in self.components:
            raise LayoutError(f"net {net} reaches {instance}, which is not a component")
        master = self.masters[self.components[instance][0]]
        self.connections[net].append((instance, pin))
        self.net_of[instance, pin] = net
        direction = master["pins"].get(pin)
        if master["block"]:
            self.macro_pins[instance, pin] = net
        if direction == "OUTPUT":
            self.drivers[net] = instance
        elif direction == "INPUT" and pin not in CONTROL_PINS:
            self.loads[net].append(instance)

    def um(self, value):
        return value / self.scale

    def box(self, instance):
        master, x, y, orient = self.components[instance]
        size_x, size_y = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        return self.um(x), self.um(y), self.um(x) + size_x, self.um(y) + size_y

    def centre(self, instance):
        left, bottom, right, top = self.box(instance)
        return (left + right) / 2, (bottom + top) / 2

    def direction(self, instance, pin):
        return self.masters[self.components[instance][0]]["pins"].get(pin)


# Kinds of cells
def cell_kinds(layout):
    kind = {}
    for instance, (master, _, _, _) in layout.components.items():
        top_instance = unescape(instance).split(".")[0]
        if layout.masters[master]["block"]:
            kind[instance] = "macro"
        elif SPARE.match(instance):
            kind[instance] = "spare"
        elif LEFT_OUT.match(master):
            kind[instance] = "left out"
        elif master.startswith("sg13g2_antenna"):
            kind[instance] = "diode"
        elif master.startswith("sg13g2_tie"):
            kind[instance] = "tie"
        # Spares that a metal change has used are logic from then on
        elif LENT.match(instance):
            kind[instance] = "logic"
        elif CLOCK_TREE.match(instance):
            kind[instance] = "clock tree"
        elif BUFFERS.search(instance):
            kind[instance] = "buffer"
        elif instance.startswith("scan_lockup_"):
            kind[instance] = "scan lockup"
        elif top_instance in TOP_LEVEL:
            kind[instance] = "top level"
        elif top_instance in UNIT_OF_INSTANCE:
            kind[instance] = "named"
        # Logic of synthesis, gates that timing repair remapped or cloned, and those of the functional ECO
        elif LOGIC.match(instance):
            kind[instance] = "logic"
        elif top_instance.startswith("u_"):
            raise LayoutError(f"{unescape(instance)} belongs to {top_instance}, which no unit lists")
        else:
            raise LayoutError(f"no kind for {unescape(instance)} ({master})")
    return kind


Attribution = collections.namedtuple("Attribution",
                                     "unit inputs backward backward_rounds forward forward_rounds unattributed")


# Synthesis keeps names only for registers, clock gates and macros, so the rest of the logic takes the instance
# of the registers its output cone reaches first. Buffers pass the walk on and stay neutral.
def attribute(layout, kind):
    unit = {instance: unescape(instance).split(".")[0] for instance in layout.components if kind[instance] == "named"}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net_name, driver in layout.drivers.items():
        if net_name in layout.clock_nets:
            continue
        outputs[driver].append(net_name)
        for load in layout.loads[net_name]:
            inputs[load].append(net_name)
    walked = {"logic", "buffer"}

    def spread(frontier, neighbours):
        rounds = 0
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                for other in neighbours(instance):
                    if kind[other] in walked and other not in unit:
                        votes[other][unit[instance]] += 1
            for other, counts in votes.items():
                unit[other] = min(counts, key=lambda name: (-counts[name], INSTANCES.index(name)))
            frontier = list(votes)
            rounds += 1
        return rounds

    seeds = list(unit)
    backward_rounds = spread(seeds, lambda instance: [layout.drivers[net_name] for net_name in inputs[instance]])
    backward = sum(1 for instance in layout.components if kind[instance] == "logic" and instance in unit)
    forward_rounds = spread([instance for instance in layout.components if instance in unit],
                            lambda instance: [load for net_name in outputs[instance]
                                              for load in layout.loads[net_name]])
    forward = sum(1 for instance in layout.components if kind[instance] == "logic" and instance in unit) - backward
    unattributed = [instance for instance in layout.components if kind[instance] == "logic" and instance not in unit]
    return Attribution(unit, inputs, backward, backward_rounds, forward, forward_rounds, unattributed)


# Spare cells and their ties by group, with the cells that metal changes have used (eco_GROUP_KIND_N and their
# ties), and the spare names that do not read as spare_GROUP_KIND_N
def spare_groups(layout):
    groups = collections.defaultdict(lambda: {"spares": [], "ties": [], "lent": [], "lent ties": []})
    unparsed = []
    for instance in layout.components:
        match = SPARE_NAME.match(instance)
        if match and match.group(1) == "eco":
            groups[match.group(2)]["lent ties" if match.group(5) else "lent"].append(instance)
        elif not SPARE.match(instance):
            continue
        elif not match:
            unparsed.append(instance)
        else:
            groups[match.group(2)]["ties" if match.group(5) else "spares"].append(instance)
    return groups, unparsed


# Buffers of the clock trees and the clock gates, spares apart
def clock_cells(layout, kind):
    return [instance for instance, (master, _, _, _) in layout.components.items()
            if kind[instance] == "clock tree" or kind[instance] != "spare" and CLOCK_GATE.match(master)]


# The middle of the box around a group's spare and used cells, ties left out, so that the centre stays put as a
# metal change uses cells and cuts or reuses their ties
def group_centre(layout, cells):
    boxes = [layout.box(instance) for instance in cells]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
