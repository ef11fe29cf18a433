#!/usr/bin/env python3
"""Writes the metal-only patch of the counts' floor and revision 3, on the spare build's spares."""

import argparse
import itertools
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "mlo"))
import patch_netlist as second_channel  # noqa: E402

CONFIRMER = "u_window_confirmer."
REGISTERS = "u_control_registers."
BRIDGE = "u_register_bridge."
COUNTS = ("count", "count_2")
COUNT_BITS = 17
RISES = {"count": "hop_increment", "count_2": "hop_increment_2"}
LOW_FIELD_TOPS = (1, 2, 3)
# Setup slack that a net must have to take a new load: one more input and
# its wire cost a register's QN net or a gate of the smallest drive up to
# 40 ps, and a stronger gate's output less
LOAD_SLACK_PS = 30.0
REGISTER_LOAD_SLACK_PS = 60.0
# A rough gate delay with its wire, for ordering the decode tree, and the
# cost of a NOR2 that joins two bits, against a slack cost in ps
GATE_DELAY_PS = 50.0
NOR_COST = 5.0
# A load this far from its register, in um, is a far load
FAR_LOAD_UM = 15.0
# Spares that can make the low term alone: their inputs and function
TERM_GATES = {
    "nor": (("A", "B"), lambda a, b: ~(a | b)),
    "nand": (("A", "B"), lambda a, b: ~(a & b)),
    "and3": (("A", "B", "C"), lambda a, b, c: a & b & c),
    "or3": (("A", "B", "C"), lambda a, b, c: a | b | c),
    "and_or_invert": (("A1", "A2", "B"), lambda a, b, c: ~((a & b) | c)),
}
FALLS = {"count": "count_decrement", "count_2": "count_decrement_2"}
SPARE = re.compile(r"^spare_(g\d{3})_(\w+)$")
BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
WEAK_DRIVER = re.compile(r"(x1|xp\d+)_ASAP7")


def fail(message):
    print(f"FAIL metal patch: {message}")
    sys.exit(1)


def inputs(netlist, cell):
    master, pins = netlist.cells[cell]
    return {pin: net for pin, net in pins.items() if second_channel.DIRECTIONS[master].get(pin) == "INPUT"}


def output(netlist, cell):
    master, pins = netlist.cells[cell]
    found = [net for pin, net in pins.items() if second_channel.DIRECTIONS[master].get(pin) == "OUTPUT"]
    return found[0] if found else None


def driver_cell(netlist, net):
    if net not in netlist.driver:
        fail(f"net {net} has no driver")
    return netlist.driver[net][0]


class Evaluator:
    """Exhaustive values of nets over a few source nets, as bit patterns."""

    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        size = 1 << len(sources)
        self.every = (1 << size) - 1
        self.values = {}
        for index, net in enumerate(sources):
            # Ones in the upper half of every block of 2^(index + 1) values
            half = 1 << index
            block = ((1 << half) - 1) << half
            self.values[net] = self.every // ((1 << (2 * half)) - 1) * block
        self.unknown = set()

    def value(self, net, depth=0):
        if net in self.values:
            return self.values[net]
        if net in self.unknown or depth > 14 or net not in self.netlist.driver:
            self.unknown.add(net)
            return None
        cell, pin = self.netlist.driver[net]
        master = self.netlist.master(cell)
        function = self.functions.get((master, pin))
        if function is None or master.startswith(("SDF", "DFF", "ICG")):
            self.unknown.add(net)
            return None
        arguments = {}
        for input_pin, input_net in inputs(self.netlist, cell).items():
            result = self.value(input_net, depth + 1)
            if result is None:
                self.unknown.add(net)
                return None
            arguments[input_pin] = result
        self.values[net] = eval(function, {}, arguments) & self.every
        return self.values[net]

    def pattern(self, function):
        """The pattern of a function of the source values, given as a Python callable."""
        size = self.every.bit_length()
        bits = bytearray(size // 8 + 1)
        for value in range(size):
            if function(value):
                bits[value >> 3] |= 1 << (value & 7)
        return int.from_bytes(bits, "little")


def nets_after(netlist, sources, depth):
    """Nets driven by gates within depth of the source nets."""
    frontier = list(sources)
    seen = set(frontier)
    found = []
    for _ in range(depth):
        following = []
        for net in frontier:
            for cell, _ in netlist.sinks.get(net, []):
                out = output(netlist, cell)
                if out and out not in seen:
                    seen.add(out)
                    following.append(out)
                    found.append(out)
        frontier = following
    return found


class Spares:
    """Free spares by kind, each taken by the nearest to a point."""

    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.free = {}
        self.tie = {}
        for name in netlist.cells:
            match = SPARE.match(name)
            if not match:
                continue
            group, kind = match.groups()
            if kind == "tie_low":
                self.tie[group] = output(netlist, name)
                continue
            if kind == "tie_high":
                continue
            if output(netlist, name) is not None:
                continue
            self.free.setdefault(kind, []).append(name)
        if not self.free:
            fail("the netlist holds no free spare")
        self.used = []

    def take(self, kind, point):
        candidates = self.free.get(kind, [])
        if not candidates:
            fail(f"no free spare of kind {kind}")
        name = min(candidates, key=lambda cell: math.dist(self.places[cell], point))
        candidates.remove(name)
        self.used.append((name, math.dist(self.places[name], point) / 1000))
        return name

    def tie_low(self, cell):
        return self.tie[SPARE.match(cell).group(1)]


class Patch:
    def __init__(self, netlist, places, spares):
        self.netlist = netlist
        self.places = places
        self.spares = spares
        self.commands = []
        self.touched = set()
        self.new_nets = 0
        self.new_drivers = {}
        self.candidates = set()
        self.slacks = None
        self.arrivals = {}

    def arrival(self, net):
        return self.arrivals.get(net, math.inf)

    def inverses(self, net):
        """Nets that existing inverters make of this one, or this one of."""
        found = []
        cell = driver_cell(self.netlist, net)
        if INVERTER.match(self.netlist.master(cell)):
            found.append(list(inputs(self.netlist, cell).values())[0])
        for sink, _ in self.netlist.sinks.get(net, []):
            if INVERTER.match(self.netlist.master(sink)):
                found.append(output(self.netlist, sink))
        return found

    def inverse(self, net):
        """The earliest existing inverse of a net, or a spare inverter's output."""
        found = [other for other in self.inverses(net) if self.slack(other) >= LOAD_SLACK_PS]
        if found:
            return min(found, key=lambda other: (self.arrival(other), other))
        inverted = self.net(f"metal_{net}_inverted")
        self.gate("inverter", ("A",), [net], inverted)
        self.arrivals[inverted] = self.arrival(net) + GATE_DELAY_PS
        return inverted

    def slack(self, net):
        """Setup slack at the net's driver, from the start's timing; none known counts as none."""
        if self.slacks is None:
            return math.inf
        return self.slacks.get(net, -math.inf)

    def point(self, nets, loads=()):
        """The middle of the drivers of some nets and of some cells, or the driver of a net
        with little slack, so that its new wire stays short."""
        tight = [net for net in nets if net not in self.new_drivers and self.slack(net) < REGISTER_LOAD_SLACK_PS]
        if tight:
            return self.places[driver_cell(self.netlist, min(tight, key=self.slack))]
        points = [self.places[self.new_drivers.get(net) or driver_cell(self.netlist, net)] for net in nets]
        points += [self.places[cell] for cell in loads]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def net(self, name):
        self.commands.append(f"metal_net {name}")
        self.new_nets += 1
        return name

    def pin(self, cell, pin, net):
        old = self.netlist.cells[cell][1].get(pin)
        if old:
            self.touched.add(old)
        self.touched.add(net)
        self.commands.append(f"metal_pin {cell} {pin} {net}")

    def gate(self, kind, pins, input_nets, output_net, loads=(), near=None):
        """A spare of a kind with its inputs on nets and its output on a net.

        Inputs not named stay on the group's low tie."""
        point = self.point([near]) if near else self.point(input_nets, loads)
        cell = self.spares.take(kind, point)
        for pin, net in zip(pins, input_nets):
            self.pin(cell, pin, net)
        master = self.netlist.master(cell)
        out_pin = [p for p, d in second_channel.DIRECTIONS[master].items() if d == "OUTPUT"][0]
        self.pin(cell, out_pin, output_net)
        self.new_drivers[output_net] = cell
        self.touched.add(self.spares.tie_low(cell))
        return cell


def count_floor(netlist, functions, patch, count, report):
    """The count's keep net replaced by one that also falls when the count would go below 0."""
    flops = [f"{CONFIRMER}{count}[{bit}]$_DFF_P_" for bit in range(COUNT_BITS)]
    for flop in flops:
        if flop not in netlist.cells:
            fail(f"no register {flop}")
    qn = [netlist.pin(flop, "QN") for flop in flops]
    last = [driver_cell(netlist, netlist.pin(flop, "D")) for flop in flops]

    # keep: the one net that every bit's last gate reads
    common = None
    for cell in last:
        nets = set(inputs(netlist, cell).values())
        common = nets if common is None else common & nets
    if len(common) != 1:
        fail(f"{count}: the last gates share {len(common)} nets, not one")
    keep = common.pop()
    keep_pins = [(cell, pin) for cell in last for pin, net in inputs(netlist, cell).items() if net == keep]

    # clear: keep's source, through buffers and one inverter
    net = keep
    while True:
        cell = driver_cell(netlist, net)
        master = netlist.master(cell)
        (only,) = inputs(netlist, cell).values()
        if BUFFER.match(master):
            net = only
        elif INVERTER.match(master):
            clear = only
            break
        else:
            fail(f"{count}: keep net {keep} is driven through {master}, not buffers and an inverter")

    relieved_lines = []

    # Far loads of short registers: a register's QN net that is short of
    # slack and also runs to a far load (the register block's read-back of
    # the count, 30 um west) gives that load to a spare buffer beside the
    # register, which takes most of the net's wire off the weak QN driver
    for flop, net in zip(flops, qn):
        patch.candidates.add(net)
        if patch.slacks is None or patch.slack(net) >= REGISTER_LOAD_SLACK_PS:
            continue
        origin = patch.places[flop]
        far = [(cell, pin) for cell, pin in netlist.sinks.get(net, [])
               if math.dist(patch.places[cell], origin) / 1000 > FAR_LOAD_UM]
        if not far:
            continue
        relieved = patch.net(f"metal_{net}_far")
        patch.gate("buffer", ("A",), [net], relieved, loads=[flop])
        for cell, pin in far:
            patch.pin(cell, pin, relieved)
        relieved_lines.append(f"  {net} of {flop}: {len(far)} far loads behind a buffer")

    # Zero decodes of the count bits 2 to 16 that the netlist holds, found by
    # evaluating every nearby net over its count bits
    zero_bits = list(range(2, COUNT_BITS))
    evaluator = Evaluator(netlist, functions, [qn[bit] for bit in zero_bits])
    patterns = {bit: evaluator.values[qn[bit]] for bit in zero_bits}
    found = []
    for net in nets_after(netlist, [qn[bit] for bit in zero_bits], 8):
        value = evaluator.value(net)
        if value is None:
            continue
        bits = [bit for bit in zero_bits if value & ~patterns[bit] & evaluator.every == 0]
        expected = evaluator.every
        for bit in bits:
            expected &= patterns[bit]
        if len(bits) >= 2 and value == expected:
            found.append((len(bits), net, bits))
    # The cover: each bit from a decode, from its QN net, or from an
    # inverter of its QN net (a 1 when the bit is 1, joined in pairs by
    # NOR2). A new load on a net short of slack costs it, a register's QN
    # net most, since its driver is weak, so the cover with the least cost is
    # taken, trying every set of disjoint decodes.
    for bit in zero_bits:
        patch.candidates.add(qn[bit])
        patch.candidates.update(patch.inverses(qn[bit]))
    patch.candidates.update(net for _, net, _ in found)

    def cost(net, register):
        weak = register or WEAK_DRIVER.search(netlist.master(driver_cell(netlist, net)))
        floor = REGISTER_LOAD_SLACK_PS if weak else LOAD_SLACK_PS
        return max(0.0, floor - patch.slack(net)) * (3 if weak else 1)

    best = None
    decodes = [(net, bits) for _, net, bits in found]
    for size in range(len(decodes) + 1):
        for chosen in itertools.combinations(decodes, size):
            taken = [bit for _, bits in chosen for bit in bits]
            if len(taken) != len(set(taken)):
                continue
            total = sum(cost(net, False) for net, _ in chosen)
            singles = []
            for bit in zero_bits:
                if bit in taken:
                    continue
                ways = [(cost(qn[bit], True), qn[bit], True)]
                ways += [(cost(net, False) + NOR_COST, net, False) for net in patch.inverses(qn[bit])]
                way = min(ways, key=lambda item: (item[0], item[1]))
                total += way[0]
                singles.append((way[1], bit, way[2]))
            inputs_count = len(chosen) + sum(1 for _, _, positive in singles if positive) \
                + (sum(1 for _, _, positive in singles if not positive) + 1) // 2
            key = (total, inputs_count)
            if best is None or key < best[0]:
                best = (key, chosen, singles)
    _, chosen, singles = best
    literals = list(chosen) + [(net, [bit]) for net, bit, positive in singles if positive]
    ones = [(net, bit) for net, bit, positive in singles if not positive]

    # The low term: with the bits above a low field at 0, the count goes
    # below 0 when the field with the rise is less than the falls. The
    # netlist holds no net for it, so one spare makes it from nets near the
    # low bits, found by evaluating each such net over the field's registers.
    # The field grows until a spare of some kind gives the term from nets
    # with enough setup slack, since the nearest nets lie on the adder's
    # longest paths and a new load there would cost them their slack.
    rise = netlist.pin(f"{CONFIRMER}{RISES[count]}$_DFF_P_", "QN")
    falls = [netlist.pin(f"{CONFIRMER}{FALLS[count]}[{bank}]$_DFF_P_", "QN") for bank in range(4)]
    term = None
    for top in LOW_FIELD_TOPS:
        sources = qn[:top + 1] + [rise] + falls
        low = Evaluator(netlist, functions, sources)

        def below(value, top=top):
            registers = ~value & ((1 << (top + 6)) - 1)
            field = (registers & ((1 << (top + 1)) - 1)) + (registers >> (top + 1) & 1)
            return field < bin(registers >> (top + 2)).count("1")

        target = low.pattern(below)
        known = sorted(net for net in nets_after(netlist, sources, 10) if low.value(net) is not None)
        known += sources
        patch.candidates.update(known)
        for net in known:
            patch.candidates.update(patch.inverses(net))
        usable = [net for net in known if patch.slack(net) >= LOAD_SLACK_PS]
        for kind, (pins, function) in TERM_GATES.items():
            for nets in itertools.permutations(usable, len(pins)):
                if function(*[low.value(net) for net in nets]) & low.every == target:
                    worst = min(patch.slack(net) for net in nets)
                    if term is None or worst > term[3]:
                        term = (kind, pins, nets, worst, top)
        if term and patch.slacks is not None:
            break
    if patch.slacks is None:
        patch.candidates.add(clear)
        return
    if term is None:
        fail(f"{count}: no spare gives the low term from nets with {LOAD_SLACK_PS} ps of slack")
    kind, pins, term_nets, worst, top = term

    # Proof: the decode and the term together equal the fall below 0 for
    # every value of the count, the rise and the falls
    check = Evaluator(netlist, functions, qn + [rise] + falls)
    product = TERM_GATES[kind][1](*[check.value(net) for net in term_nets]) & check.every
    for net, _ in literals:
        product &= check.value(net)
    for net, _ in ones:
        product &= ~check.value(net)

    def falls_below(value):
        registers = ~value & ((1 << (COUNT_BITS + 5)) - 1)
        total = (registers & ((1 << COUNT_BITS) - 1)) + (registers >> COUNT_BITS & 1)
        return total < bin(registers >> (COUNT_BITS + 1)).count("1")

    if product != check.pattern(falls_below):
        fail(f"{count}: the decode and the low term do not give the fall below 0")

    # The decode as a tree of AND3 in which the earliest nets are joined
    # first, so that the latest pass the fewest gates. A NOR term, ~a & ~b,
    # joins the tree with the inverse of its earlier net, and the inverse of
    # its later one goes to the last gate.
    tree = [net for net, _ in literals]
    for pair in range(0, len(ones), 2):
        nets = [net for net, _ in ones[pair:pair + 2]]
        bits = [bit for _, bit in ones[pair:pair + 2]]
        out = patch.net(f"metal_{count}_zero_of_{'_'.join(str(bit) for bit in bits)}")
        patch.gate("nor", ("A", "B"), nets, out)
        patch.arrivals[out] = max(patch.arrival(net) for net in nets) + GATE_DELAY_PS
        literals.append((out, bits))
        tree.append(out)
    if kind == "nor":
        early, late = sorted(term_nets, key=lambda net: (patch.arrival(net), net))
        tree.append(patch.inverse(early))
        last_input = patch.inverse(late)
    else:
        last_input = patch.net(f"metal_{count}_fewer")
        patch.gate(kind, pins, list(term_nets), last_input)
    ready = {net: patch.arrival(net) for net in tree}
    index = 0
    while len(tree) > 1:
        tree.sort(key=lambda net: (ready[net], net))
        group, tree = tree[:3], tree[3:]
        index += 1
        out = patch.net(f"metal_{count}_zero_{index}")
        # A two-input AND takes its earlier net on two pins. The high tie
        # stays unloaded, since sign-off counts a tie cell that gains its
        # first pin as an added cell.
        patch.gate("and3", ("A", "B", "C"), group + group[:1] * (3 - len(group)), out)
        ready[out] = max(ready[net] for net in group) + GATE_DELAY_PS
        tree.append(out)
    zero = tree[0]

    # For each half of the count's last gates, split by place, an AOI21 of
    # the decode, the last input and clear, and a buffer that drives the
    # half, so that no gate drives all 21 pins and their wire. The AOI21s
    # stand by the last input's driver, whose net arrives latest.
    cells_by_x = sorted({cell for cell, _ in keep_pins}, key=lambda cell: (patch.places[cell], cell))
    west = set(cells_by_x[:len(cells_by_x) // 2])
    halves = ([item for item in keep_pins if item[0] in west], [item for item in keep_pins if item[0] not in west])
    for half, pins_of_half in enumerate(halves, start=1):
        loads = [cell for cell, _ in pins_of_half]
        keep_unbuffered = patch.net(f"metal_{count}_keep_unbuffered_{half}")
        patch.gate("and_or_invert", ("A1", "A2", "B"), [zero, last_input, clear], keep_unbuffered, near=last_input)
        keep_new = patch.net(f"metal_{count}_keep_{half}")
        patch.gate("strong_buffer", ("A",), [keep_unbuffered], keep_new, loads=loads)
        for cell, pin in pins_of_half:
            patch.pin(cell, pin, keep_new)

    report.append(f"{count}: keep {keep} at {len(keep_pins)} pins, clear {clear}")
    report.append(f"  low term of bits {top}..0: {kind} of {', '.join(term_nets)}, worst slack {worst:.1f} ps")
    for net, bits in literals:
        report.append(f"  zero of bits {', '.join(str(bit) for bit in bits)}: {net}")
    report.extend(relieved_lines)


def revision(netlist, functions, patch, report):
    """ID bit 0 set again at address 0, joined to the term of bit 0 that carries the new read values."""
    valid = netlist.pin(f"{BRIDGE}access_valid$_DFF_P_", "QN")
    address = [netlist.pin(f"{BRIDGE}access_address[{index}]$_DFFE_PP_", "QN") for index in range(5)]
    evaluator = Evaluator(netlist, functions, [valid] + address)
    # The sources are QN nets, so a read of address 0 has QN 0 for valid and
    # QN 1 for each address bit
    target = evaluator.pattern(lambda value: value == 0b111110)
    hits = [net for net in nets_after(netlist, [valid] + address, 8) if evaluator.value(net) == target]
    if not hits:
        fail("no net decodes an ID read")

    flop = f"{REGISTERS}register_value[0]$_DFFE_PP_"
    cell = driver_cell(netlist, netlist.pin(flop, "D"))
    hit = min(hits, key=lambda net: (math.dist(patch.places[driver_cell(netlist, net)], patch.places[cell]), net))
    if not netlist.master(cell).startswith("AO21"):
        fail(f"{flop} is loaded by {netlist.master(cell)}, not by an AO21")
    term = inputs(netlist, cell)["B"]
    joined = patch.net("metal_id_bit_0")
    patch.gate("or3", ("A", "B"), [term, hit], joined, loads=[cell])
    patch.pin(cell, "B", joined)
    report.append(f"ID: read decode {hit}, joined to {term} at {cell}/B")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--candidates", help="write the nets whose slack the patch needs, and stop")
    parser.add_argument("--slacks", help="setup slack and arrival of those nets at SS, one net a line")
    parser.add_argument("--out")
    parser.add_argument("--nets-out")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    if bool(arguments.candidates) == bool(arguments.slacks):
        fail("give either --candidates or --slacks")
    if arguments.slacks and not (arguments.out and arguments.nets_out and arguments.report):
        fail("--slacks needs --out, --nets-out and --report")

    second_channel.DIRECTIONS.update(second_channel.read_directions(arguments.lef))
    functions = second_channel.read_functions(arguments.lib)
    netlist = second_channel.Netlist(arguments.netlist, second_channel.DIRECTIONS)
    places, _ = second_channel.read_placement(arguments.def_path)
    spares = Spares(netlist, places)
    patch = Patch(netlist, places, spares)

    report = []
    if arguments.candidates:
        for count in COUNTS:
            count_floor(netlist, functions, patch, count, report)
        lines = [f"{net} {'/'.join(netlist.driver[net])}" for net in sorted(patch.candidates)]
        Path(arguments.candidates).write_text("\n".join(lines) + "\n")
        print(f"{len(lines)} nets whose slack the patch needs")
        return

    patch.slacks = {}
    for line in Path(arguments.slacks).read_text().splitlines():
        net, slack, arrival = line.split()
        patch.slacks[net] = float(slack)
        patch.arrivals[net] = float(arrival)
    for count in COUNTS:
        count_floor(netlist, functions, patch, count, report)
    revision(netlist, functions, patch, report)

    report.append(f"spares used {len(spares.used)}, new nets {patch.new_nets}, nets touched {len(patch.touched)}")
    for name, distance in spares.used:
        report.append(f"  {name} ({netlist.master(name)}), {distance:.1f} um from its point")
    Path(arguments.out).write_text("\n".join(patch.commands) + "\n")
    Path(arguments.nets_out).write_text("\n".join(sorted(patch.touched)) + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
