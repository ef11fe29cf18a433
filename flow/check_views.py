#!/usr/bin/env python3
"""Check that each hand-off view of the routed dfs block was written and is whole."""

import argparse
import hashlib
import mmap
import os
import re
import shutil
import subprocess
import sys

TOP = "dfs"
MODES = ("func", "shift")

# Kit corners: operating conditions name, voltage (V), temperature (C)
CORNERS = {
    "SS": ("PVT_0P63V_100C", 0.63, 100.0),
    "TT": ("PVT_0P7V_25C", 0.70, 25.0),
    "FF": ("PVT_0P77V_0C", 0.77, 0.0),
}

# Clock periods (ps) of each mode
PERIODS = {
    "func": {"clk": 694.0, "reg_clk": 4000.0},
    "shift": {"clk": 10000.0, "reg_clk": 10000.0},
}

# Arcs that each port must have in each mode's model, as (related clock,
# timing types). Scan ports are held in func and the functional ports in
# shift, so those have no arcs there, and s_axis_tdata[15:12] (the sign
# extension) is never read.
CLOCK_PINS = ("min_clock_tree_path", "max_clock_tree_path", "minimum_period")
CAPTURE = ("setup_rising", "hold_rising")
LAUNCH = ("rising_edge",)
ARCS = {
    "func": [
        (r"clk", None, CLOCK_PINS),
        (r"reg_clk", None, CLOCK_PINS),
        (r"s_axis_(tdata\[([0-9]|1[01])\]|tuser|tvalid)", "clk", CAPTURE),
        (r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])", "reg_clk", CAPTURE),
        (r"m_axis_(tdata\[\d+\]|tvalid)|radar_confirmed", "clk", LAUNCH),
        (r"reg_(ack|rdata\[\d+\])", "reg_clk", LAUNCH),
        (r"rst_n", "clk", ("setup_rising",)),
        (r"reg_rst_n", "reg_clk", ("setup_rising",)),
    ],
    "shift": [
        (r"clk", None, CLOCK_PINS),
        (r"reg_clk", None, CLOCK_PINS),
        (r"scan_in\[([0-9]|1[0-4])\]", "clk", CAPTURE),
        (r"scan_in\[15\]", "reg_clk", CAPTURE),
        (r"scan_out\[([0-9]|1[0-4])\]", "clk", LAUNCH),
        (r"scan_out\[15\]", "reg_clk", LAUNCH),
    ],
}

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYER = "M9"
SPEF_NET_TOLERANCE = 0.01


class Fail(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise Fail(f"{path} is empty")
    return path


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# ---------------------------------------------------------------- layout

def read_layout(layout_dir):
    """Die size (um), signal pins with direction, and component count from the routed DEF."""
    path = need(os.path.join(layout_dir, "final.def"))
    units = die = components = None
    pins = {}
    in_pins = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                components = int(line.split()[1])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if match:
                    name = match.group(1)
                    pins[name] = {"special": "+ SPECIAL" in line}
                if name and "+ DIRECTION" in line:
                    pins[name]["direction"] = re.search(r"\+ DIRECTION (\w+)", line).group(1)
    if units is None or die is None or components is None or not pins:
        raise Fail(f"{path}: no UNITS, DIEAREA, COMPONENTS or PINS section")
    x0, y0, x1, y1 = die
    size = ((x1 - x0) / units, (y1 - y0) / units)
    signals = {n: p["direction"].lower() for n, p in pins.items() if not p["special"]}
    return {"size": size, "pins": signals, "components": components, "gds": os.path.join(layout_dir, "final.gds")}


def check_source(views, layout_dir):
    """The views were written from the layout that is there now."""
    path = need(os.path.join(views, "layout.sha256"))
    recorded = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise Fail(f"{path}: unparsed line {line.strip()!r}")
            recorded[os.path.basename(words[1])] = words[0]
    if "final.def" not in recorded:
        raise Fail(f"{path}: no final.def")
    digest = hashlib.sha256()
    with open(need(os.path.join(layout_dir, "final.def")), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded["final.def"]:
        raise Fail(f"views written from final.def {recorded['final.def'][:12]}, the layout's is {digest.hexdigest()[:12]}")
    return f"written from final.def {recorded['final.def'][:12]}"


# ---------------------------------------------------------------- netlist

def read_netlist(path):
    """Ports (bit names with direction), net count and instance count of the top module."""
    need(path)
    ports = {}
    nets = 0
    instances = 0
    in_top = False
    ended = False
    declaration = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {TOP} ") or line.startswith(f"module {TOP}("):
                in_top = True
                continue
            if not in_top:
                continue
            if line.startswith("endmodule"):
                ended = True
                break
            match = declaration.match(line)
            if match:
                kind, msb, lsb, name = match.groups()
                width = bits(name, int(msb) if msb else None, int(lsb) if lsb else None)
                if kind == "wire":
                    nets += len(width)
                else:
                    for bit in width:
                        ports[bit] = kind
                continue
            if instance.match(line) and not line.lstrip().startswith("assign"):
                instances += 1
    if not in_top:
        raise Fail(f"{path}: no module {TOP}")
    if not ended:
        raise Fail(f"{path}: module {TOP} has no endmodule (cut short?)")
    return {"ports": ports, "nets": nets + len(ports), "instances": instances}


def check_netlists(views, layout):
    plain = read_netlist(os.path.join(views, f"{TOP}.v"))
    powered = read_netlist(os.path.join(views, f"{TOP}_pg.v"))
    signals = {n: d for n, d in powered["ports"].items() if n not in ("VDD", "VSS")}
    for label, netlist in (("netlist", plain["ports"]), ("power-aware netlist", signals)):
        if netlist != layout["pins"]:
            missing = sorted(set(layout["pins"]) - set(netlist))[:5]
            extra = sorted(set(netlist) - set(layout["pins"]))[:5]
            raise Fail(f"{label} ports differ from the layout's pins (missing {missing}, extra {extra})")
    if powered["ports"].get("VDD") != "inout" or powered["ports"].get("VSS") != "inout":
        raise Fail(f"{TOP}_pg.v has no VDD and VSS ports")
    if powered["instances"] != layout["components"]:
        raise Fail(f"{TOP}_pg.v has {powered['instances']} instances, the layout {layout['components']}")
    if not 0 < plain["instances"] < powered["instances"]:
        raise Fail(f"{TOP}.v has {plain['instances']} instances, against {powered['instances']} with fill and taps")
    return (f"{len(plain['ports'])} port bits as in the layout, {plain['nets']} nets, "
            f"{plain['instances']} cells ({powered['instances']} with fill and taps)"), plain


# ---------------------------------------------------------------- GDS

def check_gds(views, layout):
    path = need(os.path.join(views, f"{TOP}.gds"))
    size = os.path.getsize(path)
    if os.path.isfile(layout["gds"]) and size != os.path.getsize(layout["gds"]):
        raise Fail(f"{path} is {size} bytes, the layout's GDS {os.path.getsize(layout['gds'])}")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise Fail(f"{path}: no GDSII HEADER record")
        if data[-4:] != b"\x00\x04\x04\x00":
            raise Fail(f"{path}: does not end with ENDLIB (cut short?)")
        name = TOP.encode()
        if len(name) % 2:
            name += b"\x00"
        record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            raise Fail(f"{path}: no structure {TOP}")
    return f"{size / 1e6:.1f} MB, structure {TOP}, ends with ENDLIB"


# ---------------------------------------------------------------- LEF

LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
                  "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
                  "LAYER", "RECT", "POLYGON", "OBS", "PROPERTY"}


def check_lef(views, layout, ports):
    path = need(os.path.join(views, f"{TOP}.lef"))
    macros = {}
    macro = pin = None
    in_port = False
    layer = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword not in LEF_STATEMENTS and not keyword.startswith("ANTENNA"):
                raise Fail(f"{path}:{number}: unparsed statement {keyword}")
            if keyword == "MACRO":
                macro = macros.setdefault(words[1], {"pins": {}, "size": None})
            elif keyword == "SIZE" and macro is not None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and macro is not None:
                pin = macro["pins"].setdefault(words[1], {"layers": set()})
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1].lower()
            elif keyword == "PORT":
                in_port = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and in_port and pin is not None:
                pin["layers"].add(layer)
            elif keyword == "OBS":
                pin = None
            elif keyword == "END":
                if len(words) == 1:
                    in_port = False
                elif words[1] == "LIBRARY":
                    ended = True
                elif pin is not None and words[1] in macro["pins"]:
                    pin = None
    if not ended:
        raise Fail(f"{path}: no END LIBRARY (cut short?)")
    if TOP not in macros:
        raise Fail(f"{path}: no MACRO {TOP}")
    macro = macros[TOP]
    width, height = layout["size"]
    if macro["size"] is None or abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        raise Fail(f"{path}: SIZE {macro['size']} is not the die, {width} x {height} um")
    for name, direction in ports.items():
        pin = macro["pins"].get(name)
        if pin is None:
            raise Fail(f"{path}: no PIN {name}")
        if pin.get("direction") != direction:
            raise Fail(f"{path}: PIN {name} is {pin.get('direction')}, the netlist has {direction}")
        if not pin["layers"] or not pin["layers"] <= SIGNAL_LAYERS:
            raise Fail(f"{path}: PIN {name} on {sorted(pin['layers'])}, outside M1 to M7")
    for name, use in (("VDD", "power"), ("VSS", "ground")):
        pin = macro["pins"].get(name)
        if pin is None or pin.get("use") != use or pin["layers"] != {SUPPLY_LAYER}:
            raise Fail(f"{path}: {name} is not a {use} pin on {SUPPLY_LAYER} alone")
    extra = set(macro["pins"]) - set(ports) - {"VDD", "VSS"}
    if extra:
        raise Fail(f"{path}: pins that the netlist lacks: {sorted(extra)[:5]}")
    return f"MACRO {TOP} {width} x {height} um, {len(ports)} signal pins, VDD and VSS on {SUPPLY_LAYER}"


# ---------------------------------------------------------------- Liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<gargs>(?:"[^"]*"|[^)"])*)\)\s*\{'
    r'|(?P<end>\})\s*;?'
    r'|(?P<cname>[A-Za-z_]\w*)\s*\((?P<cargs>(?:"[^"]*"|[^)"])*)\)\s*;'
    r'|(?P<sname>[A-Za-z_]\w*)\s*:\s*(?P<svalue>(?:"[^"]*"|[^;"\n])*?)\s*;'
    r')')


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = {"type": None, "name": None, "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Fail(f"{path}:{line}: unparsed text {text[position:position + 40].strip()!r}")
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "name": match.group("gargs").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("end"):
            if len(stack) == 1:
                raise Fail(f"{path}: a closing brace too many")
            stack.pop()
        elif match.group("cname"):
            stack[-1]["attrs"].setdefault(match.group("cname"), match.group("cargs"))
        else:
            stack[-1]["attrs"][match.group("sname")] = match.group("svalue").strip('"')
    if len(stack) != 1 or len(root["groups"]) != 1 or root["groups"][0]["type"] != "library":
        raise Fail(f"{path}: not one whole library group (cut short?)")
    return root["groups"][0]


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["name"]] = group
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    member["attrs"].setdefault("direction", group["attrs"].get("direction"))
                    pins[member["name"]] = member
    return pins


def arcs_of(pin):
    return {(timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"))
            for timing in pin["groups"] if timing["type"] == "timing"}


def check_liberty(views, mode, corner, ports):
    name = f"{TOP}_{mode}_{corner}"
    path = need(os.path.join(views, f"{name}.lib"))
    library = parse_liberty(path)
    if library["name"] != name:
        raise Fail(f"{path}: library {library['name']}, not {name}")
    conditions, voltage, temperature = CORNERS[corner]
    attrs = library["attrs"]
    try:
        nominal = (float(attrs["nom_voltage"]), float(attrs["nom_temperature"]))
    except (KeyError, ValueError):
        raise Fail(f"{path}: no nom_voltage or nom_temperature")
    if abs(nominal[0] - voltage) > 1e-6 or abs(nominal[1] - temperature) > 1e-6:
        raise Fail(f"{path}: nominal {nominal[0]} V, {nominal[1]} C, not the {corner} corner's {voltage} V, {temperature} C")
    groups = [g for g in library["groups"] if g["type"] == "operating_conditions"]
    if attrs.get("default_operating_conditions") != conditions or [g["name"] for g in groups] != [conditions]:
        raise Fail(f"{path}: operating conditions {[g['name'] for g in groups]}, not {conditions}")
    cells = [g for g in library["groups"] if g["type"] == "cell"]
    if [c["name"] for c in cells] != [TOP]:
        raise Fail(f"{path}: cells {[c['name'] for c in cells]}, not {TOP} alone")
    pins = liberty_pins(cells[0])
    for port, direction in ports.items():
        if port not in pins:
            raise Fail(f"{path}: no pin {port}")
        if pins[port]["attrs"].get("direction") != direction:
            raise Fail(f"{path}: pin {port} is {pins[port]['attrs'].get('direction')}, not {direction}")
    extra = set(pins) - set(ports)
    if extra:
        raise Fail(f"{path}: pins that the netlist lacks: {sorted(extra)[:5]}")
    checked = 0
    for pattern, clock, kinds in ARCS[mode]:
        matched = [port for port in ports if re.fullmatch(pattern, port)]
        if not matched:
            raise Fail(f"{path}: no port matches {pattern}")
        for port in matched:
            have = arcs_of(pins[port])
            if clock is None:
                have = {(None, kind) for _, kind in have}
            for kind in kinds:
                if (clock, kind) not in have:
                    raise Fail(f"{path}: pin {port} has no {kind} arc" + (f" to {clock}" if clock else ""))
            checked += 1
    pattern = next(pattern for pattern, _, kinds in ARCS[mode] if kinds == LAUNCH)
    port = sorted(port for port in ports if re.fullmatch(pattern, port))[0]
    delays = {"clk minimum period": table_values(pins["clk"], "minimum_period"),
              f"{port} clock-to-output": table_values(pins[port], "rising_edge", ("cell_rise", "cell_fall"))}
    return f"{corner} ({conditions}), {len(pins)} pins, arcs on {checked} clocked ports", delays


def table_values(pin, timing_type, tables=None):
    """The largest value in a pin's tables of one timing type (ps)."""
    values = []
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attrs"].get("timing_type") == timing_type:
            for table in timing["groups"]:
                if tables is None or table["type"] in tables:
                    values += [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table["attrs"].get("values", ""))]
    if not values:
        raise Fail(f"no {timing_type} table")
    return max(values)


# ---------------------------------------------------------------- SPEF

def check_spef(views, corner, nets):
    path = need(os.path.join(views, f"{TOP}_{corner}.spef"))
    design = None
    starts = ends = 0
    last = ""
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            raise Fail(f"{path}: no *SPEF header")
        for line in handle:
            if line.startswith("*D_NET"):
                starts += 1
            elif line.startswith("*END"):
                ends += 1
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            if line.strip():
                last = line.strip()
    if design != TOP:
        raise Fail(f"{path}: *DESIGN {design}, not {TOP}")
    if starts != ends or last != "*END":
        raise Fail(f"{path}: {starts} *D_NET against {ends} *END, last line {last!r} (cut short?)")
    if abs(starts - nets) > SPEF_NET_TOLERANCE * nets:
        raise Fail(f"{path}: {starts} nets, the netlist {nets} (more than {SPEF_NET_TOLERANCE:.0%} apart)")
    return f"{starts} nets, the netlist {nets}"


# ---------------------------------------------------------------- SDC

SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_case_analysis", "set_load", "set_driving_cell",
                "set_input_transition", "set_timing_derate", "set_max_transition", "set_max_capacitance",
                "set_max_fanout", "set_disable_timing", "set_units", "set_wire_load_mode"}


def check_sdc(views, mode):
    path = need(os.path.join(views, f"{TOP}_{mode}.sdc"))
    text = open(path).read().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            raise Fail(f"{path}: unknown command {words[0]} on statement {number}")
        commands.append(line)
    periods = {}
    for line in commands:
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{?(\S+?)\}?\]", line)
        if match:
            periods[match.group(1)] = (float(match.group(2)), match.group(3))
    for clock, period in PERIODS[mode].items():
        if clock not in periods:
            raise Fail(f"{path}: no clock {clock}")
        if abs(periods[clock][0] - period) > 1e-3 or periods[clock][1] != clock:
            raise Fail(f"{path}: clock {clock} is {periods[clock][0]} ps on {periods[clock][1]}, not {period} ps on {clock}")
        if not any(re.match(rf"set_propagated_clock \[get_clocks \{{?{clock}\}}?\]", line) for line in commands):
            raise Fail(f"{path}: clock {clock} is not propagated")
    if any("-library" in line for line in commands if line.startswith("set_driving_cell")):
        raise Fail(f"{path}: set_driving_cell names a library")
    delays = sum(line.startswith(("set_input_delay", "set_output_delay")) for line in commands)
    if not delays:
        raise Fail(f"{path}: no port delays")
    return f"clocks " + ", ".join(f"{c} {p:g} ps" for c, (p, _) in sorted(periods.items())) + f", {delays} port delays"


# ---------------------------------------------------------------- all

def run_checks(views, layout_dir):
    results = []

    def record(label, check, *args):
        try:
            message = check(*args)
            extra = None
            if isinstance(message, tuple):
                message, extra = message
            results.append(("PASS", label, message))
            return extra
        except Fail as error:
            results.append(("FAIL", label, str(error)))
        except (OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
            results.append(("FAIL", label, f"{type(error).__name__}: {error}"))
        return None

    def layout_check():
        found = read_layout(layout_dir)
        return f"die {found['size'][0]:g} x {found['size'][1]:g} um, {len(found['pins'])} signal pins", found
    layout = record("layout", layout_check)
    if layout is None:
        return results
    record("source", check_source, views, layout_dir)
    netlist = record("netlist", check_netlists, views, layout)
    ports = netlist["ports"] if netlist else layout["pins"]
    nets = netlist["nets"] if netlist else None
    record("gds", check_gds, views, layout)
    record("lef", check_lef, views, layout, ports)

    delays = {}
    for mode in MODES:
        for corner in CORNERS:
            delays[mode, corner] = record(f"liberty {mode} {corner}", check_liberty, views, mode, corner, ports)
    for mode in MODES:
        found = [delays[mode, c] for c in CORNERS]
        if None in found:
            continue

        # A model written with another corner loaded takes some of its values
        def order(found=found):
            told = []
            for name in found[0]:
                slow, typical, fast = (values[name] for values in found)
                if not slow > typical > fast:
                    raise Fail(f"{name} SS {slow:g}, TT {typical:g}, FF {fast:g} ps: "
                               "a model holds another corner's values")
                told.append(f"{name} {slow:g}, {typical:g} and {fast:g} ps")
            return "; ".join(told) + " at SS, TT and FF"
        record(f"liberty {mode} corners", order)

    for corner in CORNERS:
        if nets is None:
            results.append(("FAIL", f"spef {corner}", "no netlist net count to compare with"))
            continue
        record(f"spef {corner}", check_spef, views, corner, nets)
    for mode in MODES:
        record(f"sdc {mode}", check_sdc, views, mode)
    return results


# ---------------------------------------------------------------- self-test

def self_test(views, layout_dir, script):
    """Break one view at a time in a copy and see that the check fails on it."""
    base = os.path.join(views, "selftest")
    shutil.rmtree(base, ignore_errors=True)

    def liberty_without_pin(text):
        start = text.index('    pin("reg_we") {')
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[:start] + text[index + 1:]
        raise Fail("pin reg_we not found")

    period = re.compile(r'(timing_type : minimum_period;.*?values\(")([^"]+)', re.S)

    def slow_period(text):
        slow = period.search(open(os.path.join(views, f"{TOP}_func_SS.lib")).read()).group(2)
        return period.sub(lambda match: match.group(1) + slow, text)

    cases = [
        ("liberty_pin_removed", f"{TOP}_func_SS.lib", liberty_without_pin, "liberty func SS"),
        ("liberty_wrong_corner", f"{TOP}_func_FF.lib",
         lambda text: open(os.path.join(views, f"{TOP}_func_SS.lib")).read().replace("dfs_func_SS", "dfs_func_FF"),
         "liberty func FF"),
        ("liberty_slow_period", f"{TOP}_func_FF.lib", slow_period, "liberty func corners"),
        ("lef_size", f"{TOP}.lef", lambda text: re.sub(r"SIZE \S+", "SIZE 350.0", text, count=1), "lef"),
        ("spef_cut", f"{TOP}_TT.spef", lambda text: text[: len(text) // 2], "spef TT"),
        ("sdc_clock_missing", f"{TOP}_shift.sdc",
         lambda text: re.sub(r"(?m)^create_clock -name reg_clk .*\n", "", text), "sdc shift"),
        ("gds_missing", f"{TOP}.gds", None, "gds"),
        ("stale_views", "layout.sha256", lambda text: re.sub(r"^[0-9a-f]{64}", "0" * 64, text, flags=re.M), "source"),
    ]
    failed = 0
    for case, target, change, label in cases:
        folder = os.path.join(base, case)
        os.makedirs(folder)
        for name in os.listdir(views):
            source = os.path.join(views, name)
            if os.path.isfile(source) and name != target:
                os.symlink(os.path.abspath(source), os.path.join(folder, name))
        if change is not None:
            with open(os.path.join(views, target)) as handle:
                text = handle.read()
            with open(os.path.join(folder, target), "w") as handle:
                handle.write(change(text))
        run = subprocess.run([sys.executable, script, folder, "--layout", layout_dir],
                             capture_output=True, text=True, timeout=600)
        lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        caught = run.returncode != 0 and any(line.startswith(f"FAIL {label}:") for line in lines)
        print(f"{'PASS' if caught else 'FAIL'} self-test {case}: exit {run.returncode}")
        for line in lines:
            print(f"    {line}")
        if caught:
            shutil.rmtree(folder)
        failed += not caught
    if not failed:
        shutil.rmtree(base)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views (build/views)")
    parser.add_argument("--layout", default="build/layout", help="routed layout folder, for the die, pins and GDS")
    parser.add_argument("--self-test", action="store_true",
                        help="break copies of the views one at a time and expect a FAIL for each")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.views, args.layout, os.path.abspath(__file__))
    results = run_checks(args.views, args.layout)
    for verdict, label, message in results:
        print(f"{verdict} {label}: {message}")
    failed = sum(verdict == "FAIL" for verdict, _, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is never a pass
        print(f"FAIL check_views: {type(error).__name__}: {error}")
        sys.exit(2)
