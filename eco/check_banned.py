#!/usr/bin/env python3
"""Cells of the updated kit's ban list in a netlist, and in its DEF if one is given."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"  # escaped names run to the next whitespace
# A statement that starts CELL INSTANCE ( : an instance of a cell or module
INSTANCE = re.compile(rf"(?:^|;)\s*({NAME})\s+(?:#\s*\([^;]*?\)\s*)?({NAME})\s*(?:\[[^\]]*\]\s*)?\(")
COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"module", "macromodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "endmodule"}
SHOWN = 5  # instance names shown per banned cell


class ScanError(Exception):
    pass


def read_ban_list(path):
    if not path.is_file():
        raise ScanError(f"ban list {path} is missing")
    banned = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"([A-Za-z_]\w*)\t(\S.*)", line)
        if match is None:
            raise ScanError(f"ban list {path} line {number} not understood: '{line}'")
        banned[match.group(1)] = match.group(2)
    if not banned:
        raise ScanError(f"ban list {path} names no cell")
    return banned


def verilog_instances(path):
    """(cell, instance) of each instance in a structural Verilog netlist."""
    if not path.is_file():
        raise ScanError(f"netlist {path} is missing")
    text = COMMENT.sub(lambda match: match.group(1) or " ", path.read_text())
    return [(cell, name[1:] if name.startswith("\\") else name)
            for cell, name in (match.groups() for match in INSTANCE.finditer(text)) if cell not in KEYWORDS]


def def_components(path):
    """(cell, instance) of each component in a DEF's COMPONENTS section."""
    if not path.is_file():
        raise ScanError(f"DEF {path} is missing")
    components = []
    declared = None
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                declared = int(match.group(1)) if match else None
            elif line.lstrip().startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(2), re.sub(r"\\(.)", r"\1", match.group(1))))
    if declared is None or len(components) != declared:
        raise ScanError(f"DEF {path}: read {len(components)} components, the COMPONENTS section declares {declared}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ban-list", type=Path, required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("def_file", type=Path, nargs="?", metavar="def")
    arguments = parser.parse_args()

    banned = read_ban_list(arguments.ban_list)
    sources = [(arguments.netlist, verilog_instances(arguments.netlist), "instances")]
    if arguments.def_file:
        sources.append((arguments.def_file, def_components(arguments.def_file), "components"))

    everything = set()  # (cell, instance) over all files, a DEF's component once with its netlist instance
    for path, instances, noun in sources:
        if not instances:
            raise ScanError(f"no instance read from {path}")
        everything |= set(instances)
        counts = Counter(cell for cell, _ in instances)
        print(f"{path}: {len(instances)} {noun} of {len(counts)} cell types")
        for cell in sorted(set(counts) & set(banned)):
            names = [name for kind, name in instances if kind == cell]
            more = " ..." if len(names) > SHOWN else ""
            print(f"  banned {cell} ({banned[cell]}): {counts[cell]} {noun}: {' '.join(names[:SHOWN])}{more}")

    bad = [(cell, name) for cell, name in everything if cell in banned]
    if bad:
        print(f"FAIL banned cells: {len(bad)} instances of {len({cell for cell, _ in bad})} banned cells")
        return 1
    print(f"PASS banned cells: none of {len(banned)} banned cells among {len({name for _, name in everything})} "
          f"instances of {len({cell for cell, _ in everything})} cell types")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL banned cells: {error}")
        sys.exit(1)
