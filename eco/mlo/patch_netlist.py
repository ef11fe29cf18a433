#!/usr/bin/env python3
"""Writes the second channel's netlist patch, as odb commands, for the kit-ECO database."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# Confirmer copies
#   Each new register is a copy of its twin's scan flop, and its next state
#   the twin's fan-in cone with the sources below replaced. Only the gates
#   and buffers between a replaced source and the register are copied.
CONFIRMER = "u_window_confirmer."
REGISTERS = "u_control_registers."
BRIDGE = "u_register_bridge."


def bits(name, count, suffix="$_DFF_P_"):
    return [f"{name}[{index}]{suffix}" for index in range(count)]


CONFIRMER_SOURCES = dict(
    zip(bits(CONFIRMER + "channel_low", 10) + bits(CONFIRMER + "channel_high", 10),
        bits(REGISTERS + "channel_low_2", 10) + bits(REGISTERS + "channel_high_2", 10)))
CONFIRMER_TWINS = {
    CONFIRMER + "hop_in_channel$_DFFE_PP_": CONFIRMER + "hop_in_channel_2$_DFFE_PP_",
    CONFIRMER + "hop_increment$_DFF_P_": CONFIRMER + "hop_increment_2$_DFF_P_",
    CONFIRMER + "confirm_event$_DFF_P_": CONFIRMER + "confirm_event_2$_DFF_P_",
}
CONFIRMER_TWINS.update(zip(bits(CONFIRMER + "clear_decrement", 4), bits(CONFIRMER + "clear_decrement_2", 4)))
CONFIRMER_TWINS.update(zip(bits(CONFIRMER + "count_decrement", 4), bits(CONFIRMER + "count_decrement_2", 4)))
CONFIRMER_TWINS.update(zip(bits(CONFIRMER + "count", 17), bits(CONFIRMER + "count_2", 17)))
CONFIRMER_SOURCES.update(CONFIRMER_TWINS)
COUNT_GATE = CONFIRMER + "u_count_gate.u_icg"
COUNT_2_GATE = CONFIRMER + "u_count_2_gate.u_icg"

# STATUS.confirmed_2 is confirmed's copy, on the second event and bit 4
STATUS_TWINS = {REGISTERS + "confirmed$_DFF_P_": REGISTERS + "confirmed_2$_DFF_P_"}
STATUS_SOURCES = dict(STATUS_TWINS)
STATUS_SOURCES[CONFIRMER + "confirm_event$_DFF_P_"] = CONFIRMER + "confirm_event_2$_DFF_P_"
STATUS_SOURCES[BRIDGE + "access_wdata[0]$_DFFE_PP_"] = BRIDGE + "access_wdata[4]$_DFFE_PP_"

# CHANNEL_2, written by the glue, beside the confirmer
CHANNEL_2 = bits(REGISTERS + "channel_low_2", 10) + bits(REGISTERS + "channel_high_2", 10)
CHANNEL_2_GATE = REGISTERS + "u_channel_2_gate.u_icg"
CHANNEL_2_FLOP = "SDFHx1_ASAP7_75t_R"

# A clock gate of the kit drives its registers through tree buffers. The
# second count's gate gets the two levels that the tree builder gave the
# first count's, so that both counts see the same latency.
GATE_TRUNK_BUFFER = "BUFx4_ASAP7_75t_L"
GATE_BUFFER = "BUFx8_ASAP7_75t_L"
GLUE_INPUT_BUFFER = "BUFx2_ASAP7_75t_R"
GLUE_FANOUT_BUFFER = "BUFx4_ASAP7_75t_R"
GLUE_INPUT_INVERTER = "INVx1_ASAP7_75t_R"

# The bridge's address flops drive the register block's decode, and were
# already its slowest starts on the updated kit (SDFHx1, about 15 fF). Every
# new tap on their nets reroutes them, so they are sized up in place, to
# SDFHx3 where the two sites to their right are free and else to SDFHx2
# where one is.
STRONGER = ("SDFHx1", "SDFHx3", "SDFHx2")

# The core reset is the OR of the synchronizer's two kept arms, which the
# netlist also holds as a NOR
RESET_ARMS = ("u_core_reset.pin_reset", "u_core_reset.synchronized_reset")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(SDFH|DFF|ICG|DHL|DLL)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"FAIL mlo patch: {message}")
    sys.exit(1)


# Verilog netlist
#   Statements end at a semicolon outside an escaped name.
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*;\s*\Z", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME}|\{{[^}}]*\}}|[^)]*?)\s*\)", re.S)
ASSIGN = re.compile(rf"\s*assign\s+({NAME})\s*=\s*({NAME}|1'b[01])\s*;\s*\Z", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = set()
        self.assigns = []
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        for statement in STATEMENT.findall(body):
            head = statement.split(None, 1)[0] if statement.strip() else ""
            if head in ("input", "output", "inout"):
                declaration = statement.split(None, 1)[1].rstrip(";")
                width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
                names = [plain(name) for name in (width.group(3) if width else declaration).split(",")]
                for name in names:
                    if width:
                        high, low = sorted((int(width.group(1)), int(width.group(2))), reverse=True)
                        self.ports.update(f"{name}[{index}]" for index in range(low, high + 1))
                    else:
                        self.ports.add(name)
                continue
            if head in ("wire", "endmodule", ""):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.assigns.append((plain(match.group(1)), plain(match.group(2))))
                continue
            match = INSTANCE.match(statement)
            if not match:
                if statement.strip().startswith("endmodule"):
                    continue
                fail(f"unread netlist statement in {path}: {statement.strip()[:80]}")
            master, name, body_text = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body_text):
                net = net.strip()
                if net.startswith("{"):
                    continue
                if net:
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (master, pins)
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            pin_directions = directions.get(master)
            for pin, net in pins.items():
                direction = pin_directions.get(pin) if pin_directions else None
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.sinks[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        try:
            return self.cells[name][1][pin]
        except KeyError:
            fail(f"the netlist has no pin {name}/{pin}")


WIDTHS = {}
MASTERS = {}


def read_directions(lef_paths):
    directions = {}
    master = pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "SIZE" and master:
                WIDTHS[master] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_placement(def_path):
    """Placed components, and the rows' gaps that fill cells hold."""
    places = {}
    fill = defaultdict(list)
    inside = False
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    blocked = []
    blockage = re.compile(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            match = blockage.search(line)
            if match:
                blocked.append(tuple(int(value) for value in match.groups()))
                continue
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside:
                match = component.search(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
                    MASTERS[match.group(1)] = match.group(2)
                    if PHYSICAL.match(match.group(2)) and match.group(2).startswith("FILLER"):
                        fill[places[name][1]].append((places[name][0], WIDTHS[match.group(2)]))
    if not places:
        fail(f"no placed components in {def_path}")
    # Fill also stands in the macros' channels, which are blocked for cells
    if not blocked:
        fail(f"no placement blockages in {def_path}")
    gaps = {}
    for y, pieces in fill.items():
        merged = []
        for x, width in sorted(pieces):
            if merged and merged[-1][1] == x:
                merged[-1][1] = x + width
            else:
                merged.append([x, x + width])
        for x0, y0, x1, y1 in blocked:
            if not y0 <= y < y1:
                continue
            cut = []
            for low, high in merged:
                cut += [piece for piece in ([low, min(high, x0)], [max(low, x1), high]) if piece[1] > piece[0]]
            merged = cut
        gaps[y] = merged
    return places, gaps


def claim_sites(gaps, points, width, reach=80000):
    """The free place nearest to any of the points that fits a width, taken out of the gaps."""
    best = None
    for point in points:
        for y in gaps:
            distance_y = abs(y - point[1])
            if distance_y > reach or (best and distance_y >= best[0]):
                continue
            for index, (low, high) in enumerate(gaps[y]):
                if high - low < width:
                    continue
                x = min(max(point[0], low), high - width)
                distance = distance_y + abs(x - point[0])
                if best is None or distance < best[0]:
                    best = (distance, y, index, x)
    if best is None:
        return points[0]
    _, y, index, x = best
    low, high = gaps[y][index]
    pieces = [piece for piece in ([low, x], [x + width, high]) if piece[1] > piece[0]]
    gaps[y][index:index + 1] = pieces
    return (x, y)


class Patch:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.instances = {}
        self.order = []
        self.nets = []
        self.reconnect = []
        self.flop_output = {}
        self.count = 0

    def new_net(self):
        self.count += 1
        name = f"mlo_net_{self.count}"
        self.nets.append(name)
        return name

    def add(self, name, master, pins, place, kind):
        if name in self.instances or name in self.netlist.cells:
            fail(f"instance {name} exists already")
        self.instances[name] = {"master": master, "pins": dict(pins), "place": place, "kind": kind}
        self.order.append(name)

    def output_of(self, flop):
        if flop not in self.flop_output:
            self.flop_output[flop] = self.new_net()
        return self.flop_output[flop]


class ConeCopy:
    """Copies of fan-in cones with some register sources replaced."""

    def __init__(self, patch, sources, prefix):
        self.patch = patch
        self.netlist = patch.netlist
        self.sources = sources
        self.prefix = prefix
        self.needs_memo = {}
        self.copy_memo = {}
        self.copied = 0

    def needs(self, net):
        if net in self.needs_memo:
            return self.needs_memo[net]
        self.needs_memo[net] = False
        driver = self.netlist.driver.get(net)
        result = False
        if driver:
            name, _ = driver
            master = self.netlist.master(name)
            if name in self.sources:
                result = True
            elif not REGISTER.match(master) and master in DIRECTIONS and not master.startswith("fakeram"):
                result = any(self.needs(input_net) for input_net in self.inputs(name).values())
        self.needs_memo[net] = result
        return result

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        return {pin: net for pin, net in pins.items() if DIRECTIONS[master].get(pin) == "INPUT"}

    def copy(self, net):
        if not self.needs(net):
            return net
        if net in self.copy_memo:
            return self.copy_memo[net]
        name, pin = self.netlist.driver[net]
        master = self.netlist.master(name)
        if name in self.sources:
            replacement = self.sources[name]
            if replacement in self.netlist.cells:
                result = self.netlist.pin(replacement, "QN")
            else:
                result = self.patch.output_of(replacement)
        else:
            # A cell with two outputs (a full adder) is copied once for both
            pins = {input_pin: self.copy(input_net) for input_pin, input_net in self.inputs(name).items()}
            for output_pin, output_net in self.netlist.cells[name][1].items():
                if DIRECTIONS[master].get(output_pin) == "OUTPUT":
                    pins[output_pin] = self.patch.new_net()
                    self.copy_memo[output_net] = pins[output_pin]
            self.copied += 1
            self.patch.add(f"{self.prefix}_{self.copied}", master, pins, self.patch.places[name], "copy")
            result = pins[pin]
        self.copy_memo[net] = result
        return result


def read_functions(lib_paths):
    """Each cell output's Liberty function, as a Python expression."""
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell \((\S+)\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin \((\S+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell:
                    functions[(cell, pin)] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    if not functions:
        fail("no cell functions in the libraries")
    return functions


def find_decode(netlist, functions, address_nets, low):
    """A net of the netlist that is 1 exactly when the address bits from low up are 0.

    Every net within eight cells of the address flops whose cone reads the
    address alone is evaluated over all 65,536 addresses, so a net that is
    found is exact. Its complement serves too."""
    width = len(address_nets)
    size = 1 << width
    every = (1 << size) - 1
    bit_values = []
    for index in range(width):
        pattern = 0
        for address in range(size):
            if (address >> index) & 1:
                pattern |= 1 << address
        bit_values.append(pattern)
    values = {net: every & ~bit_values[index] for index, net in enumerate(address_nets)}
    unknown = set()

    def value(net, depth=0):
        if net in values:
            return values[net]
        if net in unknown or depth > 12 or net not in netlist.driver:
            unknown.add(net)
            return None
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        function = functions.get((master, pin))
        if function is None:
            unknown.add(net)
            return None
        inputs = {}
        for input_pin, input_net in pins.items():
            if DIRECTIONS[master].get(input_pin) == "INPUT":
                input_value = value(input_net, depth + 1)
                if input_value is None:
                    unknown.add(net)
                    return None
                inputs[input_pin] = input_value
        values[net] = eval(function, {}, inputs) & every
        return values[net]

    target = every
    for index in range(low, width):
        target &= every & ~bit_values[index]
    frontier = list(address_nets)
    seen = set(frontier)
    found = []
    for _ in range(8):
        following = []
        for net in frontier:
            for sink, _ in netlist.sinks.get(net, []):
                master = netlist.master(sink)
                for pin, output in netlist.cells[sink][1].items():
                    if DIRECTIONS[master].get(pin) == "OUTPUT" and output not in seen:
                        seen.add(output)
                        following.append(output)
                        result = value(output)
                        if result == target:
                            found.append((output, True))
                        elif result == every & ~target:
                            found.append((output, False))
        frontier = following
    if not found:
        fail(f"no net decodes the address bits from {low} up as 0")
    return sorted(found)[0]


def equivalent_nets(netlist, root):
    """The root net and every net that buffers alone make of it."""
    found = [root]
    queue = [root]
    while queue:
        net = queue.pop()
        for name, _ in netlist.sinks.get(net, []):
            if BUFFER.match(netlist.master(name)):
                output = [n for p, n in netlist.cells[name][1].items()
                          if DIRECTIONS[netlist.master(name)].get(p) == "OUTPUT"]
                for out in output:
                    found.append(out)
                    queue.append(out)
    return found


def nearest_net(netlist, places, nets, point):
    def distance(net):
        driver = netlist.driver.get(net)
        if not driver or driver[0] not in places:
            return float("inf")
        x, y = places[driver[0]]
        return abs(x - point[0]) + abs(y - point[1])
    return min(nets, key=distance)


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    chains = []
    footer = []
    pattern = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")
    for line in lines:
        match = pattern.match(line)
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2), "length": int(match.group(3)),
                           "first": match.group(4).replace("\\", ""), "last": match.group(5).replace("\\", "")})
        elif line.strip():
            footer.append(line)
    if len(chains) != 16:
        fail(f"{path} lists {len(chains)} chains, not 16")
    return chains, footer


def trace_chain(netlist, first, last):
    """Flops of one chain, from its first flop along QN to the next SI."""
    chain = [first]
    seen = {first}
    current = first
    while current != last:
        net = netlist.pin(current, "QN")
        following = None
        queue = [net]
        visited = set()
        while queue and following is None:
            here = queue.pop()
            if here in visited:
                continue
            visited.add(here)
            for name, pin in netlist.sinks.get(here, []):
                master = netlist.master(name)
                if FLOP.match(master) and pin == "SI":
                    following = name
                    break
                if BUFFER.match(master) or re.match(r"^(INV)\w*_ASAP7", master):
                    queue.extend(n for p, n in netlist.cells[name][1].items()
                                 if DIRECTIONS[master].get(p) == "OUTPUT")
        if following is None or following in seen:
            fail(f"scan chain from {first} breaks after {current}")
        chain.append(following)
        seen.add(following)
        current = following
    return chain


def main():
    global DIRECTIONS
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--glue", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="the updated kit's Liberty, for cell functions")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-cells", required=True, help="the start's cells, fill aside, one a line")
    args = parser.parse_args()

    DIRECTIONS = read_directions(args.lef)
    netlist = Netlist(args.netlist, DIRECTIONS)
    places, gaps = read_placement(args.def_path)
    patch = Patch(netlist, places)
    report = []

    for name in list(CONFIRMER_TWINS) + list(STATUS_TWINS) + [COUNT_GATE, REGISTERS + "config_error$_DFF_P_"]:
        if name not in netlist.cells:
            fail(f"the netlist has no {name}")

    # Confirmer copies, then STATUS.confirmed_2
    def copy_flops(twins, sources, prefix, clocks):
        cones = ConeCopy(patch, sources, prefix)
        for twin, name in twins.items():
            master = netlist.master(twin)
            pins = {"D": cones.copy(netlist.pin(twin, "D")), "SE": netlist.pin(twin, "SE"),
                    "CLK": clocks.get(name, netlist.pin(twin, "CLK")), "QN": patch.output_of(name)}
            patch.add(name, master, pins, places[twin], "register")
        return cones

    count_2_gated = patch.new_net()
    count_2_clock = patch.new_net()
    clocks = {name: count_2_clock for twin, name in CONFIRMER_TWINS.items() if ".count[" in twin}
    confirmer = copy_flops(CONFIRMER_TWINS, CONFIRMER_SOURCES, "mlo_confirmer", clocks)
    gate_pins = {"CLK": netlist.pin(COUNT_GATE, "CLK"), "SE": netlist.pin(COUNT_GATE, "SE"),
                 "ENA": confirmer.copy(netlist.pin(COUNT_GATE, "ENA")), "GCLK": count_2_gated}
    patch.add(COUNT_2_GATE, netlist.master(COUNT_GATE), gate_pins, places[COUNT_GATE], "clock gate")
    count_flops = [places[twin] for twin in CONFIRMER_TWINS if ".count[" in twin]
    middle = (sum(x for x, _ in count_flops) // len(count_flops), sum(y for _, y in count_flops) // len(count_flops))
    count_2_trunk = patch.new_net()
    patch.add("clkbuf_mlo_count_2_trunk", GATE_TRUNK_BUFFER, {"A": count_2_gated, "Y": count_2_trunk},
              places[COUNT_GATE], "clock buffer")
    patch.add("clkbuf_mlo_count_2", GATE_BUFFER, {"A": count_2_trunk, "Y": count_2_clock}, middle, "clock buffer")
    status = copy_flops(STATUS_TWINS, STATUS_SOURCES, "mlo_status", {})
    report.append(f"confirmer copies: {len(CONFIRMER_TWINS)} flops, 1 clock gate, {confirmer.copied} gates")
    report.append(f"status copy: {len(STATUS_TWINS)} flop, {status.copied} gates")

    # CHANNEL_2 beside the confirmer. Its clock gate stands beside CHANNEL's
    # on the same net, so that the write decode stays in the register block,
    # and its tree buffer carries the gated clock across.
    beside = places[COUNT_GATE]
    channel_gate = REGISTERS + "u_channel_gate.u_icg"
    channel_2_gated = patch.new_net()
    channel_2_clock = patch.new_net()
    channel_2_enable = patch.new_net()
    patch.add(CHANNEL_2_GATE, netlist.master(channel_gate),
              {"CLK": netlist.pin(channel_gate, "CLK"), "SE": netlist.pin(channel_gate, "SE"),
               "ENA": channel_2_enable, "GCLK": channel_2_gated}, places[channel_gate], "clock gate")
    patch.add("clkbuf_mlo_channel_2", GATE_BUFFER, {"A": channel_2_gated, "Y": channel_2_clock}, beside,
              "clock buffer")
    channel_2_data = {}
    for name in CHANNEL_2:
        channel_2_data[name] = patch.new_net()
        patch.add(name, CHANNEL_2_FLOP, {"D": channel_2_data[name], "SE": netlist.pin(COUNT_GATE, "SE"),
                                         "CLK": channel_2_clock, "QN": patch.output_of(name)}, beside, "register")

    # Glue ports on the database's nets
    register_point = places[REGISTERS + "config_error$_DFF_P_"]
    joins = [name for name, _ in netlist.sinks.get(RESET_ARMS[0], [])
             if any(sink == name for sink, _ in netlist.sinks.get(RESET_ARMS[1], []))
             and re.match(r"^NOR2", netlist.master(name))]
    if len(joins) != 1:
        fail(f"no single NOR of {RESET_ARMS[0]} and {RESET_ARMS[1]}: {joins}")
    (reset_root,) = [net for pin, net in netlist.cells[joins[0]][1].items()
                     if DIRECTIONS[netlist.master(joins[0])].get(pin) == "OUTPUT"]
    reset = nearest_net(netlist, places, equivalent_nets(netlist, reset_root), register_point)
    ports = {"reset_n": reset, "access_valid_n": netlist.pin(BRIDGE + "access_valid$_DFF_P_", "QN"),
             "access_write_n": netlist.pin(BRIDGE + "access_write$_DFFE_PP_", "QN"),
             "run_n": netlist.pin(REGISTERS + "run$_DFFE_PP_", "QN"),
             "confirmed_2_n": patch.output_of(REGISTERS + "confirmed_2$_DFF_P_"),
             "confirm_event_2_n": patch.output_of(CONFIRMER + "confirm_event_2$_DFF_P_"),
             "channel_2_enable": channel_2_enable}
    # The address: its low five bits, and the register block's own decode of
    #   the bits from 4 up, which spares the glue eleven taps on nets that
    #   the register block times on
    address = [netlist.pin(f"{BRIDGE}access_address[{index}]$_DFFE_PP_", "QN") for index in range(16)]
    for index in range(5):
        ports[f"access_address_n[{index}]"] = address[index]
    decode, decode_true = find_decode(netlist, read_functions(args.lib), address, 4)
    report.append(f"address bits 15 to 4 at 0: net {decode} of {netlist.driver[decode][0]}"
                  f"{'' if decode_true else ', complemented'}")
    for index in range(26):
        ports[f"access_wdata_n[{index}]"] = netlist.pin(f"{BRIDGE}access_wdata[{index}]$_DFFE_PP_", "QN")
    for index in range(10):
        ports[f"channel_low_2_n[{index}]"] = patch.output_of(CHANNEL_2[index])
        ports[f"channel_high_2_n[{index}]"] = patch.output_of(CHANNEL_2[10 + index])
        ports[f"channel_low_2_d[{index}]"] = channel_2_data[CHANNEL_2[index]]
        ports[f"channel_high_2_d[{index}]"] = channel_2_data[CHANNEL_2[10 + index]]
    for index in range(17):
        ports[f"count_2_n[{index}]"] = patch.output_of(f"{CONFIRMER}count_2[{index}]$_DFF_P_")

    # Existing inputs that the glue takes over
    taken = [(f"{REGISTERS}register_value[{index}]$_DFFE_PP_", "D", f"register_value_d_old[{index}]",
              f"register_value_d[{index}]") for index in range(26)]
    taken += [(REGISTERS + "config_error$_DFF_P_", "D", "config_error_d_old", "config_error_d"),
              ("u_output_pipeline.confirm_stage[0]$_DFF_P_", "D", "confirm_stage_d_old", "confirm_stage_d"),
              (CONFIRMER + "u_confirmations_gate.u_icg", "ENA", "confirmations_enable_old", "confirmations_enable")]
    for name, pin, old_port, new_port in taken:
        ports[old_port] = netlist.pin(name, pin)
        ports[new_port] = patch.new_net()
        patch.reconnect.append((name, pin, ports[new_port]))

    # The glue reads the bridge's fields and the register block's state
    # through a buffer of its own beside each driver, so that its wires do
    # not load nets that existing paths time on
    glue = Netlist(args.glue, DIRECTIONS)
    ports["address_high_zero"] = decode
    isolated = 0
    for port, net in list(ports.items()):
        if port.split("[")[0].endswith("_old") or net not in netlist.driver:
            continue
        driver = netlist.driver[net][0]
        ports[port] = patch.new_net()
        isolated += 1
        readers = len(glue.sinks.get(port, []))
        master = GLUE_INPUT_BUFFER if readers <= 4 else GLUE_FANOUT_BUFFER
        if port == "address_high_zero" and not decode_true:
            master = GLUE_INPUT_INVERTER
        patch.add(f"mlo_glue_input_{isolated}", master, {"A": net, "Y": ports[port]}, places[driver],
                  "input buffer")
    report.append(f"glue inputs buffered beside their drivers: {isolated}")
    missing = sorted(port for port in glue.ports if port not in ports)
    unused = sorted(port for port in ports if port not in glue.ports and not port.startswith(("access_", "count_2_n")))
    if missing:
        fail(f"glue ports without a net: {missing}")
    if unused:
        fail(f"nets for ports that the glue does not have: {unused}")
    glue_nets = {}

    def glue_net(net):
        for left, right in glue.assigns:
            if left == net:
                net = right
        if net in ports:
            return ports[net]
        if net in ("1'b0", "1'b1"):
            fail(f"the glue has a constant {net}; tie it in the glue module")
        if net not in glue_nets:
            glue_nets[net] = patch.new_net()
        return glue_nets[net]

    for left, right in glue.assigns:
        if left in ports and right in ports:
            fail(f"glue port {left} is wired straight to {right}")
    glue_cells = []
    for name, (master, pins) in glue.cells.items():
        if master not in DIRECTIONS:
            fail(f"glue cell {name} is a {master}, which the kit does not have")
        new_name = "mlo_glue_" + re.sub(r"\W", "_", name).strip("_")
        patch.add(new_name, master, {pin: glue_net(net) for pin, net in pins.items()}, None, "glue")
        glue_cells.append(new_name)
    report.append(f"glue: {len(glue_cells)} cells")

    # Places: copies at their twins, glue at the middle of its drivers
    #   The glue reads the bridge's fields, which reach much of the register
    #   block. Kept beside its drivers, it loads those nets with short wires,
    #   and its own outputs carry the new values across, where repair can
    #   buffer them. The last gate before an existing flop stands beside it,
    #   since the flop's old data arrives late.
    known = dict(places)
    for name, instance in patch.instances.items():
        if instance["place"] is not None:
            known[name] = instance["place"]
    drivers = {}
    for name, instance in patch.instances.items():
        for pin, net in instance["pins"].items():
            if DIRECTIONS[instance["master"]].get(pin) == "OUTPUT":
                drivers[net] = name
    for net, (name, _) in netlist.driver.items():
        drivers.setdefault(net, name)
    for name in glue_cells:
        known[name] = register_point
    # A glue cell that drives an existing flop's pin stands beside that flop
    sink_of = {net: name for name, pin, net in patch.reconnect}
    anchored = set()
    for name in glue_cells:
        instance = patch.instances[name]
        for pin, net in instance["pins"].items():
            if DIRECTIONS[instance["master"]].get(pin) == "OUTPUT" and net in sink_of:
                known[name] = places[sink_of[net]]
                anchored.add(name)
    for _ in range(30):
        for name in glue_cells:
            if name in anchored:
                continue
            instance = patch.instances[name]
            points = [known[drivers[net]] for pin, net in instance["pins"].items()
                      if DIRECTIONS[instance["master"]].get(pin) == "INPUT" and drivers.get(net) in known]
            if points:
                known[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for name in glue_cells:
        patch.instances[name]["place"] = known[name]

    # Address flops sized up in place
    resized = []
    for index in range(16):
        name = f"{BRIDGE}access_address[{index}]$_DFFE_PP_"
        master = netlist.master(name)
        if not master.startswith(STRONGER[0] + "_"):
            continue
        x, y = places[name]
        right = x + WIDTHS[master]
        for size in STRONGER[1:]:
            stronger = master.replace(STRONGER[0], size, 1)
            extra = WIDTHS[stronger] - WIDTHS[master]
            gap = next((gap for gap in gaps.get(y, []) if gap[0] == right and gap[1] - gap[0] >= extra), None)
            if gap:
                gap[0] += extra
                resized.append((name, stronger))
                break
    report.append(f"address flops sized up in place: {len(resized)} of 16")

    # Free sites: each new cell takes the gap nearest to its place, input
    #   buffers first, so that legalization has little left to move
    #   An input buffer may stand beside any pin of the net that it taps,
    #   which adds the least wire to that net.
    ordered = sorted(patch.order, key=lambda name: patch.instances[name]["kind"] != "input buffer")
    for name in ordered:
        instance = patch.instances[name]
        points = [instance["place"]]
        if instance["kind"] == "input buffer":
            tapped = instance["pins"]["A"]
            points += [places[sink] for sink, _ in netlist.sinks.get(tapped, []) if sink in places]
        instance["place"] = claim_sites(gaps, points, WIDTHS[instance["master"]])

    # Scan: each new flop goes into the chain ahead of the nearest chained flop
    chains, footer = read_chains(args.chains)
    members = {}
    for chain in chains:
        if chain["clock"] != "clk":
            continue
        for position, flop in enumerate(trace_chain(netlist, chain["first"], chain["last"])):
            members[flop] = chain["index"]
    ahead = defaultdict(list)
    new_flops = [name for name in patch.order if patch.instances[name]["kind"] == "register"]
    for name in new_flops:
        x, y = patch.instances[name]["place"]
        nearest = min(members, key=lambda flop: abs(places[flop][0] - x) + abs(places[flop][1] - y))
        ahead[nearest].append(name)
    for flop, names in ahead.items():
        source = netlist.pin(flop, "SI")
        for name in names:
            patch.instances[name]["pins"]["SI"] = source
            source = patch.instances[name]["pins"]["QN"]
        patch.reconnect.append((flop, "SI", source))
        chain = chains[members[flop]]
        chain["length"] += len(names)
        if chain["first"] == flop:
            chain["first"] = names[0]
    lengths = [chain["length"] for chain in chains if chain["clock"] == "clk"]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths)
    report.append(f"scan: {len(new_flops)} flops into {len(set(members[f] for f in ahead))} chains, "
                  f"clk chains {min(lengths)} to {max(lengths)} flops, at most {100 * spread:.1f}% from the mean")
    if spread > 0.10:
        fail(f"clk chains {100 * spread:.1f}% from their mean, over 10%")
    with open(args.chains_out, "w") as out:
        for chain in chains:
            out.write(f"chain {chain['index']:2d}  {chain['clock']:<7s} {chain['length']:5d} flops  "
                      f"first {chain['first']}  last {chain['last']}\n")
        for line in footer:
            out.write(line + "\n")

    # Odb commands
    #   The database holds the netlist's names with their brackets escaped,
    #   as DEF writes them; a new register named otherwise would be read back
    #   from DEF as a bus bit of another name.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    kinds = defaultdict(int)
    for instance in patch.instances.values():
        kinds[instance["kind"]] += 1
    report.append("cells added: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                  + f", {len(patch.instances)} in all")
    report.append(f"nets added: {len(patch.nets)}, existing pins moved to new nets: {len(patch.reconnect)}")
    with open(args.out, "w") as out:
        out.write("# Written by eco/mlo/patch_netlist.py\n")
        for net in patch.nets:
            out.write(f"patch_net {{{net}}}\n")
        for name in patch.order:
            instance = patch.instances[name]
            x, y = instance["place"]
            out.write(f"patch_cell {{{escaped(name)}}} {instance['master']} {x} {y} {{{instance['kind']}}}\n")
            for pin, net in sorted(instance["pins"].items()):
                out.write(f"patch_pin {{{escaped(name)}}} {pin} {{{net}}}\n")
        for name, pin, net in patch.reconnect:
            out.write(f"patch_pin {{{escaped(name)}}} {pin} {{{net}}}\n")
        for name, master in resized:
            out.write(f"patch_size {{{escaped(name)}}} {master}\n")
    Path(args.start_cells).write_text("".join(f"{name}\n" for name, master in MASTERS.items()
                                              if not master.startswith("FILLER")))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


DIRECTIONS = {}

if __name__ == "__main__":
    main()
