#!/usr/bin/env python3
"""Scan shift simulation of the routed dfs netlist through every scan chain."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
CHAINS = 16
MAX_CYCLES = 16384

CELL_NAME = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
BUFFERING = re.compile(r"(BUF|HB|INV|CKINV)\w*$")
INVERTING = re.compile(r"(INV|CKINV)\w*$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def base_cell(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def is_scan_flop(master):
    return base_cell(master).startswith("SDFH")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Netlist
#   Statements end at a semicolon outside an escaped name. Each statement
#   keeps its span in the text, so that the simulation copy can drop or
#   edit it.
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
TOKEN = re.compile(r"\s*(?:(\\\S+)\s|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S))")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
BLANK_REST = re.compile(r"\s*\Z")


def tokens(text):
    result = []
    position = 0
    text += " "
    while not BLANK_REST.match(text, position):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"netlist: cannot read '{text[position:position + 40].strip()}'")
        escaped, constant, word, number, symbol = match.groups()
        if escaped:
            name = escaped[1:]
            result.append(("name", name if SIMPLE_NAME.fullmatch(name) else escaped))
        elif constant:
            result.append(("constant", constant))
        elif word:
            result.append(("name", word))
        elif number:
            result.append(("number", number))
        else:
            result.append(("symbol", symbol))
        position = match.end()
    result.append(("end", ""))
    return result


def read_expression(items, index):
    """Nets of one connection: a name, a bit of a bus, a constant or a concatenation."""
    kind, value = items[index]
    if (kind, value) == ("symbol", "{"):
        nets = []
        index += 1
        while True:
            part, index = read_expression(items, index)
            nets += part
            if items[index] == ("symbol", ","):
                index += 1
            elif items[index] == ("symbol", "}"):
                return nets, index + 1
            else:
                fail(f"netlist: unexpected '{items[index][1]}' in a concatenation")
    if kind == "constant":
        return [value], index + 1
    if kind != "name":
        fail(f"netlist: unexpected '{value}' in a connection")
    index += 1
    if items[index] == ("symbol", "["):
        if items[index + 1][0] != "number" or items[index + 2] != ("symbol", "]"):
            fail(f"netlist: unsupported select on '{value}'")
        value = f"{value}[{items[index + 1][1]}]"
        index += 3
    return [value], index


class Netlist:
    def __init__(self, path, outputs_of):
        self.path = path
        self.text = path.read_text()
        self.outputs_of = outputs_of
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.spans = []
        self.parse()

    def parse(self):
        start = self.text.find("module ")
        end = self.text.rfind("endmodule")
        header = STATEMENT.match(self.text, start) if start >= 0 else None
        if header is None or end < header.end():
            fail(f"netlist: no complete module in {self.path}")
        position = header.end()
        while True:
            match = STATEMENT.match(self.text, position, end)
            if not match:
                if self.text[position:end].strip():
                    fail(f"netlist: unfinished statement '{self.text[position:end].strip()[:60]}'")
                break
            position = match.end()
            statement = match.group(0).strip()
            first = statement.split(None, 1)[0]
            if first in ("input", "output", "inout", "wire"):
                continue
            if PHYSICAL_ONLY.match(first):
                self.spans.append((match.start(), match.end(), None))
                continue
            if first in ("assign", "module", "endmodule") or not SIMPLE_NAME.fullmatch(first):
                fail(f"netlist: unsupported statement '{statement[:60]}'")
            try:
                name = self.add_instance(statement)
            except IndexError:
                fail(f"netlist: unfinished instance '{statement[:60]}'")
            self.spans.append((match.start(), match.end(), name))
        if not self.instances:
            fail(f"netlist: no instance in {self.path}")

    def add_instance(self, statement):
        items = tokens(statement)
        if items[0][0] != "name" or items[1][0] != "name" or items[2] != ("symbol", "("):
            fail(f"netlist: cannot read instance '{statement[:60]}'")
        master, name = items[0][1], items[1][1]
        pins = {}
        index = 3
        while items[index] != ("symbol", ")"):
            if items[index] != ("symbol", ".") or items[index + 1][0] != "name" or items[index + 2] != ("symbol", "("):
                fail(f"netlist: cannot read a connection of {name}")
            pin = items[index + 1][1]
            index += 3
            nets = []
            if items[index] != ("symbol", ")"):
                nets, index = read_expression(items, index)
            if items[index] != ("symbol", ")"):
                fail(f"netlist: cannot read pin {pin} of {name}")
            pins[pin] = nets
            index += 1
            if items[index] == ("symbol", ","):
                index += 1
        if items[index + 1:] != [("symbol", ";"), ("end", "")]:
            fail(f"netlist: text after the connections of {name}")
        if name in self.instances:
            fail(f"netlist: instance {name} appears twice")
        self.instances[name] = (master, pins)

        outputs = self.outputs_of.get(base_cell(master), set())
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    if net in self.drivers:
                        fail(f"netlist: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        return name

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def write_copy(self, path, cut=None):
        """The netlist without physical-only cells, and with one flop's SI tied low on request."""
        pieces = []
        position = 0
        for begin, end, name in self.spans:
            if name is not None and name != cut:
                continue
            pieces.append(self.text[position:begin])
            if name is not None:
                statement, count = re.subn(r"\.SI\s*\((?:\\\S*\s|[^()\\])*\)", ".SI(1'b0)", self.text[begin:end])
                if count != 1:
                    fail(f"cannot cut the SI connection of {name}")
                pieces.append(statement)
            position = end
        pieces.append(self.text[position:])
        path.write_text("".join(pieces))


# Models
def cell_models(platform):
    folder = platform / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        fail(f"no RVT cell models in {folder}")
    return files


def cell_outputs(files):
    outputs = {}
    for path in files:
        for block in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", path.read_text(), re.M | re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?([\w\s,]+);", block.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[base_cell(block.group(1))] = names
    return outputs


def renamed_models(files, vt, work):
    """Copies of the RVT models under another Vt's names. The UDPs stay in the RVT files only."""
    copies = []
    for path in files:
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", path.read_text(), flags=re.M | re.S)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
        copy = work / "models" / path.name.replace("_RVT_", f"_{vt}VT_")
        copy.write_text(text)
        copies.append(copy)
    return copies


def macro_models(platform, work):
    # The memories stand in a file that the configuration includes
    config = tomllib.loads((ROOT / "signoff" / "dfs.toml").read_text())
    macros = list(config.get("macro", []))
    for included in config.get("include", []):
        macros += tomllib.loads((ROOT / included).read_text()).get("macro", [])
    if not macros:
        fail("signoff/dfs.toml and its included files list no [[macro]]")
    files = []
    for macro in macros:
        if macro.get("model"):
            for model in macro["model"]:
                if not (ROOT / model).is_file():
                    fail(f"missing memory model {ROOT / model}")
                files.append(ROOT / model)
            continue

        # The kit's fakeram ORs a write into the old word, so the copy stores it
        source = platform / "verilog" / f"{macro['name']}.v"
        if not source.is_file():
            fail(f"missing memory model {source}")
        text, count = re.subn(r"(<=\s*\(?wd_in\)?)\s*\|\s*\(?mem\[addr_in\]\)?\s*;", r"\1;", source.read_text())
        if count != 1:
            fail(f"could not correct the write of {macro['name']}")
        copy = work / "models" / source.name
        copy.write_text(text)
        files.append(copy)
    return files


# Chains
def trace_forward(netlist, net):
    """Scan inputs reached from a net through buffers and inverters, with the inverters passed."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > 4096:
            fail(f"buffer tree behind {net} too large")
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            cell = base_cell(master)
            if is_scan_flop(master) and pin == "SI":
                reached.append((name, inversions))
            elif BUFFERING.match(cell) and pin == "A" and netlist.pin_net(name, "Y"):
                pending.append((netlist.pin_net(name, "Y"), inversions + bool(INVERTING.match(cell))))
    return reached


def trace_back(netlist, net):
    """The driver of a net behind buffers and inverters: (driver or None, net, inverters)."""
    inversions = 0
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, net, inversions
        cell = base_cell(netlist.master(driver[0]))
        if not BUFFERING.match(cell):
            return driver, net, inversions
        inversions += bool(INVERTING.match(cell))
        net = netlist.pin_net(driver[0], "A")
    fail(f"buffer chain too long before {net}")


def clock_port(netlist, net, memo):
    path = []
    port = None
    for _ in range(64):
        if net in memo:
            port = memo[net]
            break
        path.append(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            port = net
            break
        cell = base_cell(netlist.master(driver[0]))
        if cell.startswith("ICG"):
            net = netlist.pin_net(driver[0], "CLK")
        elif BUFFERING.match(cell):
            net = netlist.pin_net(driver[0], "A")
        else:
            port = "/".join(driver)
            break
    for visited in path:
        memo[visited] = port
    return str(port)


def trace_chain(netlist, index, clock_memo):
    """The flops of one chain in shift order, from scan_in to the gate of scan_out."""
    out_port = f"scan_out[{index}]"
    driver, _, _ = trace_back(netlist, out_port)
    if driver is None or not base_cell(netlist.master(driver[0])).startswith("AND2"):
        fail(f"{out_port} is not driven by an AND2 gate")
    gate = driver[0]

    # The gate's chain input is the one that is not scan_en
    chain_inputs = []
    for pin in ("A", "B"):
        source, net, inversions = trace_back(netlist, netlist.pin_net(gate, pin))
        if not (source is None and net == "scan_en" and inversions % 2 == 0):
            chain_inputs.append(netlist.pin_net(gate, pin))
    if len(chain_inputs) != 1:
        fail(f"the gate of {out_port} does not take scan_en on one input and the chain on the other")
    source, _, inversions = trace_back(netlist, chain_inputs[0])
    if source is None or not is_scan_flop(netlist.master(source[0])) or source[1] != "QN":
        fail(f"the gate of {out_port} is not fed from a scan flop's QN")
    last = source[0]

    # Forward from scan_in, one scan input at a time
    flops = []
    net = f"scan_in[{index}]"
    while True:
        reached = trace_forward(netlist, net)
        if flops and flops[-1] == last:
            if reached:
                fail(f"chain goes on past its last flop {plain(last)}")
            break
        if len(reached) != 1:
            where = plain(flops[-1]) if flops else f"scan_in[{index}]"
            fail(f"chain breaks after {where}: {len(reached)} scan inputs reached")
        name, passed = reached[0]
        if name in flops:
            fail(f"chain loops back to {plain(name)}")
        flops.append(name)
        inversions += passed
        net = netlist.pin_net(name, "QN")
        if net is None:
            fail(f"{plain(name)} has no QN net")

    clocks = sorted({clock_port(netlist, netlist.pin_net(name, "CLK"), clock_memo) for name in flops})
    return {"flops": flops, "inverters": inversions, "clocks": clocks}


REPORT_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")
REPORT_FOOTER = "synchronizer first stages kept off chain ends:"


def read_report(path):
    chains = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(REPORT_FOOTER):
            continue
        match = REPORT_LINE.match(line)
        if not match:
            fail(f"chain report: cannot read '{line}'")
        chains[int(match.group(1))] = {
            "clock": match.group(2),
            "length": int(match.group(3)),
            "first": match.group(4).replace("\\", ""),
            "last": match.group(5).replace("\\", ""),
        }
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chain report: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


def trace_all(netlist, report):
    """Chains from the wiring, each with the problems found against the report."""
    clock_memo = {}
    traced = {}
    problems = {index: [] for index in range(CHAINS)}
    for index in range(CHAINS):
        try:
            chain = trace_chain(netlist, index, clock_memo)
        except Failure as error:
            problems[index].append(f"trace: {error}")
            continue
        traced[index] = chain
        expected = report[index]
        if len(chain["flops"]) != expected["length"]:
            problems[index].append(f"traced {len(chain['flops'])} flops, report {expected['length']}")
        if plain(chain["flops"][0]) != expected["first"] or plain(chain["flops"][-1]) != expected["last"]:
            problems[index].append("first or last flop differs from the report")
        if chain["clocks"] != [expected["clock"]]:
            problems[index].append(f"clocked from {', '.join(chain['clocks'])}, report {expected['clock']}")
        if chain["inverters"] % 2:
            problems[index].append(f"odd number of inverters ({chain['inverters']}) on the scan path")
    return traced, problems


# Simulation
def simulator_command(template, file_list, plusargs):
    fields = {"{files}": [str(file_list)], "{top}": ["scan_shift_tb"], "{plusargs}": plusargs}
    for field in fields:
        if field not in template:
            fail(f"SIM_GATE_RUN has no {field}")
    return [word for part in shlex.split(template) for word in fields.get(part, [part])]


def run_simulation(command, work, timeout):
    log_path = work / "sim.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start, log_path.read_text(errors="replace")


CHAIN_LINE = re.compile(r"CHAIN (\d+) length (\d+) inverted ([01]) checked (\d+) mismatches (\d+) "
                        r"unknowns (\d+) first_bad (-?\d+)$")
STREAM_LINE = re.compile(r"STREAM (\d+) (in|out) ([01x]*)$")
RESULT_FIELDS = ("length", "inverted", "checked", "mismatches", "unknowns", "first_bad")


def read_log(log):
    results = {}
    streams = {}
    verdicts = []
    for line in log.splitlines():
        line = line.strip()
        if line.startswith("CHAIN "):
            match = CHAIN_LINE.match(line)
            if not match:
                fail(f"simulation log: cannot read '{line[:80]}'")
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(RESULT_FIELDS, values[1:]))
        elif line.startswith("STREAM "):
            match = STREAM_LINE.match(line)
            if not match:
                fail(f"simulation log: cannot read '{line[:40]}'")
            streams[(int(match.group(1)), match.group(2))] = match.group(3)
        elif line.startswith("SCAN SHIFT "):
            verdicts.append(line)
    return results, streams, verdicts


def diagnose(applied, observed, length):
    """What a failing chain gives back: unknowns, a constant, or the pattern after another delay."""
    tail = observed[length:]
    if set(tail) == {"x"}:
        return "unknown throughout"
    if len(set(tail)) == 1:
        return f"stuck at {tail[0]}"

    # Bit k of each number is cycle k
    cycles = len(observed)
    every = (1 << cycles) - 1
    sent = int(applied[::-1], 2)
    known = int(observed[::-1].replace("0", "1").replace("x", "0"), 2)
    ones = int(observed[::-1].replace("x", "0"), 2)
    for lag in range(1, cycles):
        window = known & ~((1 << lag) - 1)
        if window.bit_count() < 32:
            break
        shifted = (sent << lag) & every
        for invert in (0, every):
            if ((shifted ^ invert) ^ ones) & window == 0:
                return f"pattern comes out after {lag} cycles{', inverted' if invert else ''}"
    return "no delayed copy of the pattern"


# Run
def shift(args):
    template = os.environ.get("SIM_GATE_RUN", "").strip()
    if not template:
        fail("SIM_GATE_RUN is not set (make scan-sim passes it from tools/tools.mk)")
    if os.environ.get("PLATFORM_DIR"):
        platform = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        fail("neither PLATFORM_DIR nor FLOW_HOME is set")
    for path in (args.netlist, args.chains, TESTBENCH):
        if not path.is_file():
            fail(f"missing file {path}")
    if args.break_chain is not None and not 0 <= args.break_chain < CHAINS:
        fail(f"--break-chain takes 0 to {CHAINS - 1}")
    if args.margin < 1:
        fail("--margin must be at least 1")

    # Inputs, copied first because the layout is rebuilt from time to time
    work = args.work.resolve()
    (work / "models").mkdir(parents=True, exist_ok=True)
    netlist_copy = work / "routed.v"
    report_copy = work / "scan_chains.rpt"
    netlist_copy.write_bytes(args.netlist.read_bytes())
    report_copy.write_bytes(args.chains.read_bytes())

    cells = cell_models(platform)
    netlist = Netlist(netlist_copy, cell_outputs(cells))
    report = read_report(report_copy)
    traced, problems = trace_all(netlist, report)
    scan_flops = sum(is_scan_flop(master) for master, _ in netlist.instances.values())
    chained = sum(len(chain["flops"]) for chain in traced.values())

    # A chain that could not be traced is simulated at its reported length
    lengths = [len(traced[index]["flops"]) if index in traced else report[index]["length"] for index in range(CHAINS)]
    cycles = max(lengths) + args.margin
    if cycles > MAX_CYCLES:
        fail(f"{cycles} cycles is more than the testbench holds ({MAX_CYCLES})")

    # Simulation copy
    #   In the break mode the expected chains are those of the netlist as
    #   given, and only the copy that is simulated is cut.
    cut = None
    if args.break_chain is not None:
        if args.break_chain not in traced:
            fail(f"chain {args.break_chain} could not be traced, so it cannot be cut")
        flops = traced[args.break_chain]["flops"]
        cut = flops[len(flops) // 2]
        print(f"cut: chain {args.break_chain} at flop {len(flops) // 2} of {len(flops)} ({plain(cut)}), SI tied low")
    simulated = work / "dfs_sim.v"
    netlist.write_copy(simulated, cut)

    files = list(cells)
    vts = {CELL_NAME.match(master).group(2) for master, _ in netlist.instances.values() if CELL_NAME.match(master)}
    for vt in sorted(vts - {"R"}):
        files += renamed_models(cells, vt, work)
    files += macro_models(platform, work)
    files += [simulated, TESTBENCH]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
    plusargs += [f"+length_{index}={length}" for index, length in enumerate(lengths)]
    command = simulator_command(template, file_list, plusargs)
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        status, seconds, log = run_simulation(command, work, args.timeout)
    except OSError as error:
        fail(f"simulator did not start: {error}")
    results, streams, verdicts = read_log(log)

    # Whole-run problems
    general = []
    if status is None:
        general.append(f"simulation timed out after {args.timeout} s")
    elif status != 0:
        general.append(f"simulator exit {status}")
    if not verdicts:
        general.append("no verdict line from the testbench")
    if scan_flops != chained:
        general.append(f"{scan_flops - chained} of {scan_flops} scan flops are on no traced chain")
    if status != 0 or not verdicts:
        for line in log.splitlines()[-15:]:
            print(f"    | {line}")

    # Chains
    failed = 0
    for index, length in enumerate(lengths):
        found = list(problems[index])
        result = results.get(index)
        if result is None:
            found.append("no result from the simulation")
        else:
            if result["length"] != length or result["checked"] != cycles - length:
                found.append(f"simulation checked {result['checked']} cycles at length {result['length']}")
            if result["mismatches"] or result["unknowns"]:
                found.append(f"{result['mismatches']} mismatches and {result['unknowns']} unknowns in "
                             f"{result['checked']} bits, first at cycle {result['first_bad']}")
                if (index, "in") in streams and (index, "out") in streams:
                    found.append(diagnose(streams[(index, "in")], streams[(index, "out")], length))
        heading = f"chain {index:2d} {report[index]['clock']:<7s} {length:5d} flops, " \
                  f"{'inverting' if length % 2 else 'non-inverting'}"
        if found:
            failed += 1
            print(f"FAIL {heading}: {'; '.join(found)}")
        else:
            print(f"PASS {heading}, {result['checked']} bits out after the flush")

    tb_pass = bool(verdicts) and all(line.startswith("SCAN SHIFT PASS") for line in verdicts)
    if verdicts and not tb_pass and not failed:
        general.append(f"testbench: {verdicts[-1]}")
    for problem in general:
        print(f"FAIL {problem}")

    verdict = tb_pass and not failed and not general
    summary = (f"{CHAINS - failed} of {CHAINS} chains, {chained} of {scan_flops} scan flops on traced chains, "
               f"{cycles} cycles, seed {args.seed}, simulation {seconds:.0f} s")
    return verdict, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/layout/final.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/flow/reports/scan_chains.rpt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_sim")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    parser.add_argument("--timeout", type=int, default=300, help="seconds the simulation may take")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="simulate a copy with chain N cut in the middle (its SI tied low)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        verdict, summary = shift(args)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        verdict, summary = False, "could not run"
    print(f"SCAN SHIFT {'PASS' if verdict else 'FAIL'}: {summary}, {time.monotonic() - start:.0f} s in all")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
