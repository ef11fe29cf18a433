#!/usr/bin/env python3
"""Build the updated ASAP7 kit from the installed one.

The late release bans every xp33 cell and every inverting AND-OR or OR-AND
cell of five or more inputs, in every Vt flavor, and raises the wire
capacitance per unit length of M1 to M7 by 12%. The output is a platform
folder laid out as the installed one, so that the flow and the checks take
it through PLATFORM_DIR: Liberty and cell LEF without the banned cells,
scaled extraction rules and layer RC, the ban list, and links to every
file that the update leaves alone. The banned cells' abstracts go into a
LEF of their own, so that a layout made before the ban can still be read on
the updated kit. Nothing that it expects may be missing.
"""

import argparse
import gzip
import os
import shutil
import re
import sys
from pathlib import Path

CAPACITANCE_FACTOR = 1.12
SCALED_LAYERS = [f"M{index}" for index in range(1, 8)]
FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
CORNERS = ["SS", "TT", "FF"]
LIBERTY_GROUPS = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SEQ": "220123.lib",
    "SIMPLE": "211120.lib.gz",
}
CELL_LEF = "asap7sc7p5t_28_{flavor}_1x_220121a.lef"
BANNED_LEF = "banned_cells.lef"
BAN_RULES = ["xp33 in the name", "inverting AND-OR or OR-AND of five or more inputs"]


class KitError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise KitError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=1) as handle:
            handle.write(text)
    else:
        path.write_text(text)


def link_rest(source, target, skip=None):
    """Link every entry of source that target does not hold yet. Cell
    Liberty that the update did not write is left out, since it would still
    hold the banned cells."""
    for entry in sorted(source.iterdir()):
        if skip and re.match(skip, entry.name):
            continue
        if not (target / entry.name).exists():
            (target / entry.name).symlink_to(entry.resolve())


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            raise KitError("unbalanced braces in a Liberty group")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def liberty_cells(text):
    """(name, start, end, body) of each cell group."""
    cells = []
    for match in re.finditer(r'(?m)^[ \t]*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        end = group_end(text, match.end())
        line_start = text.rfind("\n", 0, match.start()) + 1
        cells.append((match.group(1), line_start, end, text[match.end():end]))
    return cells


def input_pins(body):
    pins = []
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        pin_body = body[match.end():group_end(body, match.end())]
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
        if direction and direction.group(1) == "input":
            pins.append(match.group(1))
    return pins


def output_functions(body):
    functions = []
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        pin_body = body[match.end():group_end(body, match.end())]
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
        if function and direction and direction.group(1) == "output":
            functions.append(function.group(1))
    return functions


def is_inverting_and_or(functions, inputs):
    """An AOI, OAI or other inverting complex gate: its one output, written as
    a sum of products, has both operators and every literal complemented."""
    if len(functions) != 1:
        return False
    function = functions[0]
    literals = re.findall(r"(!?)\s*\b([A-Za-z]\w*)\b", function)
    if not literals or any(name not in inputs for _, name in literals):
        return False
    return "*" in function and "+" in function and all(bang for bang, _ in literals)


def ban_reason(name, body):
    if "xp33" in name:
        return BAN_RULES[0]
    inputs = input_pins(body)
    if len(inputs) >= 5 and is_inverting_and_or(output_functions(body), inputs):
        return f"{BAN_RULES[1]} ({len(inputs)} inputs)"
    return None


def update_liberty(source, target):
    text = read_text(source)
    cells = liberty_cells(text)
    if not cells:
        raise KitError(f"{source}: no cell groups")
    kept = []
    removed = {}
    position = 0
    for name, start, end, body in cells:
        reason = ban_reason(name, body)
        if reason is None:
            continue
        removed[name] = reason
        kept.append(text[position:start])
        position = end
        if position < len(text) and text[position] == "\n":
            position += 1
    kept.append(text[position:])
    header = f"/* Updated kit: written by eco/update_kit.py, {len(removed)} banned cells removed */\n"
    write_text(target, header + "".join(kept))
    return removed, len(cells)


def update_lef(source, target, banned):
    text = read_text(source)
    removed = []
    abstracts = []
    pieces = []
    position = 0
    for match in re.finditer(r"(?m)^MACRO\s+(\S+)\s*$", text):
        name = match.group(1)
        if name not in banned:
            continue
        end = re.compile(rf"(?m)^END\s+{re.escape(name)}\s*$").search(text, match.end())
        if end is None:
            raise KitError(f"{source}: MACRO {name} has no END")
        pieces.append(text[position:match.start()])
        abstracts.append(text[match.start():end.end()] + "\n")
        position = end.end() + 1
        removed.append(name)
    pieces.append(text[position:])
    target.write_text("# Updated kit: written by eco/update_kit.py, banned cells removed\n" + "".join(pieces))
    return removed, abstracts


def update_rules(source, target):
    """Coupling and fringe columns of every M1 to M7 table; resistance stays."""
    lines = read_text(source).splitlines()
    layer_count = next((int(line.split()[1]) for line in lines if line.startswith("LayerCount")), None)
    if layer_count is None:
        raise KitError(f"{source}: no LayerCount")
    scaled = {layer: 0 for layer in SCALED_LAYERS}
    metal = None
    resistance_table = False
    out = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["Metal"]:
            metal = f"M{fields[1]}"
            resistance_table = fields[2] == "RESOVER"
        elif fields[:2] == ["END", "DIST"]:
            pass
        elif len(fields) == 4 and metal in scaled and not resistance_table:
            try:
                values = [float(field) for field in fields]
            except ValueError:
                raise KitError(f"{source}: unread line '{line}'") from None
            values[1] *= CAPACITANCE_FACTOR
            values[2] *= CAPACITANCE_FACTOR
            line = " ".join([fields[0], f"{values[1]:g}", f"{values[2]:g}", fields[3]])
            scaled[metal] += 1
        out.append(line)
    missing = [layer for layer, count in scaled.items() if count == 0]
    if missing:
        raise KitError(f"{source}: no capacitance table for {', '.join(missing)}")
    target.write_text("\n".join(out) + "\n")
    return scaled, layer_count


def update_layer_rc(source, target):
    """set_layer_rc of M1 to M7 and the averaged signal and clock wires."""
    lines = read_text(source).splitlines()
    expected = [f"-layer {layer}" for layer in SCALED_LAYERS] + ["-signal", "-clock"]
    found = {key: 0 for key in expected}
    out = [f"# Updated kit: written by eco/update_kit.py, M1 to M7 capacitance x {CAPACITANCE_FACTOR}"]
    for line in lines:
        key = next((key for key in expected if re.search(rf"{key}\b", line)), None)
        if key and line.lstrip().startswith(("set_layer_rc", "set_wire_rc")):
            match = re.search(r"-capacitance\s+(\S+)", line)
            if match is None:
                raise KitError(f"{source}: no capacitance in '{line}'")
            value = float(match.group(1)) * CAPACITANCE_FACTOR
            line = line[:match.start(1)] + f"{value:.5E}" + line[match.end(1):]
            found[key] += 1
        out.append(line)
    missing = [key for key, count in found.items() if count != 1]
    if missing:
        raise KitError(f"{source}: expected one line each for {', '.join(missing)}")
    target.write_text("\n".join(out) + "\n")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    out = Path(arguments.out)
    if not (platform / "lib/NLDM").is_dir() or not (platform / "lef").is_dir():
        raise KitError(f"{platform} is not an ASAP7 platform folder")
    if out.exists():
        shutil.rmtree(out)
    for folder in ("lib/NLDM", "lef"):
        (out / folder).mkdir(parents=True)

    # Liberty: each group, flavor and corner
    banned = {}
    for flavor in FLAVORS:
        reasons_seen = set()
        for group, ending in LIBERTY_GROUPS.items():
            for corner in CORNERS:
                source = platform / "lib/NLDM" / f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{ending}"
                target = out / "lib/NLDM" / source.name
                removed, total = update_liberty(source, target)
                print(f"liberty {target.name}: {len(removed)} of {total} cells removed: {' '.join(sorted(removed)) or 'none'}")
                for name, reason in removed.items():
                    banned[name] = reason
                    reasons_seen.add(reason.split(" (")[0])
        for rule in BAN_RULES:
            if rule not in reasons_seen:
                raise KitError(f"{flavor}: no cell matched the rule '{rule}'")

    # Cell LEF
    banned_abstracts = []
    for flavor, suffix in FLAVORS.items():
        source = platform / "lef" / CELL_LEF.format(flavor=suffix)
        removed, abstracts = update_lef(source, out / "lef" / source.name, banned)
        banned_abstracts += abstracts
        expected = sorted(name for name in banned if name.endswith(f"_ASAP7_75t_{suffix}"))
        if sorted(removed) != expected:
            missing = sorted(set(expected) - set(removed))
            raise KitError(f"{source.name}: banned cells without a MACRO: {' '.join(missing)}")
        print(f"lef {source.name}: {len(removed)} cells removed")

    # Abstracts of the banned cells, for reading layouts made before the ban;
    # the cell LEF that it follows defines the site
    header = "# Updated kit: written by eco/update_kit.py, the banned cells' abstracts\n"
    header += 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n'
    (out / "lef" / BANNED_LEF).write_text(header + "\n".join(banned_abstracts) + "\nEND LIBRARY\n")
    print(f"lef {BANNED_LEF}: {len(banned_abstracts)} banned cells' abstracts")

    # Extraction rules and the flow's layer RC
    tables, layer_count = update_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    for index in range(1, layer_count + 1):
        layer = f"M{index}"
        factor = CAPACITANCE_FACTOR if layer in tables else 1.0
        print(f"rules {layer}: capacitance x {factor:.2f}" + (f" ({tables[layer]} table rows)" if layer in tables else ""))
    update_layer_rc(platform / "setRC.tcl", out / "setRC.tcl")
    for layer in SCALED_LAYERS:
        print(f"layer rc {layer}: capacitance x {CAPACITANCE_FACTOR:.2f}")
    print(f"layer rc signal and clock wires: capacitance x {CAPACITANCE_FACTOR:.2f}; M8, M9 and vias unchanged")

    # Everything else as installed
    link_rest(platform / "lib/NLDM", out / "lib/NLDM", skip=r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_")
    link_rest(platform / "lib", out / "lib")
    link_rest(platform / "lef", out / "lef")
    link_rest(platform, out)

    # Ban list
    with open(out / "banned_cells.txt", "w") as handle:
        handle.write("# Cells banned by the updated kit; written by eco/update_kit.py\n")
        for name in sorted(banned):
            handle.write(f"{name}\t{banned[name]}\n")
    print(f"ban list: {len(banned)} cells in {out / 'banned_cells.txt'}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"FAIL update_kit: {error}", file=sys.stderr)
        sys.exit(1)
