#!/usr/bin/env python3
"""Map every cell that the updated kit bans to an allowed replacement."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from update_kit import LIBERTY_GROUPS, KitError, group_end, liberty_cells, read_text  # noqa: E402

FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
MAX_INPUTS = 9
INVERTER = "INVx1_ASAP7_75t_{flavor}"


class MapError(Exception):
    pass


# Liberty functions
class Function:
    """Truth table of a Liberty function string over the given inputs, as a
    bit mask with one bit per input combination."""

    def __init__(self, text, inputs):
        self.text = text
        self.size = 1 << len(inputs)
        self.full = (1 << self.size) - 1
        self.variables = {}
        for index, name in enumerate(inputs):
            self.variables[name] = sum(1 << row for row in range(self.size) if row >> index & 1)
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        self.table = self.either()
        if self.position != len(self.tokens):
            self.fail("unexpected text")

    def fail(self, problem):
        raise MapError(f"function '{self.text}': {problem} at token {self.position + 1}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        value = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.both()
        return value

    def both(self):
        value = self.exclusive()
        # Liberty also takes a space between two terms as AND
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.exclusive()
        return value

    def exclusive(self):
        value = self.negated()
        while self.peek() == "^":
            self.take()
            value ^= self.negated()
        return value

    def negated(self):
        if self.peek() == "!":
            self.take()
            return self.full & ~self.negated()
        value = self.term()
        while self.peek() == "'":
            self.take()
            value = self.full & ~value
        return value

    def term(self):
        token = self.take()
        if token == "(":
            value = self.either()
            if self.take() != ")":
                self.fail("missing ')'")
            return value
        if token == "0":
            return 0
        if token == "1":
            return self.full
        if token in self.variables:
            return self.variables[token]
        self.fail(f"'{token}' is not an input" if token else "early end")


# Cells
class Cell:
    def __init__(self, name, body):
        self.name = name
        self.stem, self.flavor = re.match(r"(.*)_ASAP7_75t_(\w+)$", name).groups()
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        if area is None:
            raise MapError(f"{name}: no area")
        self.area = float(area.group(1))
        match = re.match(r"^(.*)x(p\d+|\d+(?:p\d+)?)f?$", self.stem)
        self.drive = float(match.group(2).replace("p", ".")) if match else None
        self.sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None

        self.inputs = []
        functions = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                self.inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1) if function else None
        self.inputs.sort()
        self.functions = functions
        self.tables = None
        if not self.sequential and functions and None not in functions.values() and len(self.inputs) <= MAX_INPUTS:
            self.tables = {pin: Function(text, self.inputs).table for pin, text in sorted(functions.items())}

    def pins(self):
        return tuple(self.inputs), tuple(sorted(self.functions))

    def complement(self):
        full = (1 << (1 << len(self.inputs))) - 1
        return {pin: full & ~table for pin, table in self.tables.items()}


def read_cells(lib_dir):
    cells = {}
    for flavor in FLAVORS:
        for group, ending in LIBERTY_GROUPS.items():
            path = lib_dir / f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{ending}"
            found = liberty_cells(read_text(path))
            if not found:
                raise MapError(f"{path}: no cell groups")
            for name, _, _, body in found:
                try:
                    cells[name] = Cell(name, body)
                except MapError as error:
                    raise MapError(f"{path.name}: {error}") from None
    return cells


def read_banned(path):
    if not path.is_file():
        raise MapError(f"no ban list at {path}")
    banned = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not re.match(r"^\w+_ASAP7_75t_\w+$", fields[0]):
            raise MapError(f"{path}:{number}: unread line '{line}'")
        banned[fields[0]] = fields[1]
    if not banned:
        raise MapError(f"{path} lists no cell")
    return banned


def read_dont_use(settings):
    match = re.search(r"(?m)^set dont_use \{([^}]*)\}", settings.read_text())
    if match is None:
        raise MapError(f"{settings}: no 'set dont_use {{...}}' line")
    return match.group(1).split()


# Choice
def closeness(banned, candidate):
    """Smallest drive at or above the banned cell's first, then the area
    nearest above; a cell whose drive cannot be read goes by area alone."""
    if banned.drive is not None and candidate.drive is not None:
        if candidate.drive >= banned.drive:
            drive = (0, candidate.drive - banned.drive)
        else:
            drive = (1, banned.drive - candidate.drive)
    else:
        drive = (0, 0.0)
    area = (0, candidate.area - banned.area) if candidate.area >= banned.area else (1, banned.area - candidate.area)
    return drive, area, candidate.name


def choose(banned, cells, allowed, tables):
    candidates = [cell for cell in cells.values()
                  if cell.name in allowed and cell.flavor == banned.flavor
                  and cell.tables is not None and cell.pins() == banned.pins() and cell.tables == tables]
    if not candidates:
        return None
    return min(candidates, key=lambda cell: closeness(banned, cell))


def build_map(cells, banned, dont_use):
    allowed = {name for name in cells
               if name not in banned and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)}
    mapping = {}
    unmapped = {}
    skipped = []
    for name in sorted(banned):
        if name not in cells:
            flavor = name.rsplit("_", 1)[-1]
            if flavor in FLAVORS.values():
                raise MapError(f"{name} is banned but not in the installed Liberty")
            skipped.append(name)
            continue
        cell = cells[name]
        if cell.sequential:
            raise MapError(f"{name} is banned and is a register, which the ECO must never change")
        if cell.tables is None:
            raise MapError(f"{name}: no truth table (outputs {cell.functions}, {len(cell.inputs)} inputs)")

        twin = choose(cell, cells, allowed, cell.tables)
        if twin is not None:
            mapping[name] = [twin]
            continue
        complement = choose(cell, cells, allowed, cell.complement())
        inverter = INVERTER.format(flavor=cell.flavor)
        if complement is not None and len(cell.functions) == 1:
            if inverter not in allowed:
                raise MapError(f"{name}: inverter {inverter} is not allowed")
            mapping[name] = [complement, cells[inverter]]
            continue
        unmapped[name] = "no allowed cell of the same or the complement function and pins"
    return mapping, unmapped, skipped


# Output
def write_map(path, mapping, unmapped, sources):
    lines = [f"# ECO replacements, written by eco/replacements.py from {sources}"]
    for name, cells in mapping.items():
        lines.append(f"set replacement({name}) {{{' '.join(cell.name for cell in cells)}}}")
    for name, reason in unmapped.items():
        lines.append(f"set unmapped({name}) {{{reason}}}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def print_table(cells, mapping, unmapped, skipped):
    print(f"{'banned cell':<30} {'area':>7}  {'kind':<18} {'replacement':<44} {'area':>7}")
    for name in sorted(set(mapping) | set(unmapped)):
        area = f"{cells[name].area:7.5f}"
        if name in mapping:
            chosen = mapping[name]
            kind = "same function" if len(chosen) == 1 else "complement + INV"
            total = sum(cell.area for cell in chosen)
            print(f"{name:<30} {area}  {kind:<18} {' + '.join(cell.name for cell in chosen):<44} {total:7.5f}")
        else:
            print(f"{name:<30} {area}  {'NONE':<18} {unmapped[name]}")
    twins = sum(len(chosen) == 1 for chosen in mapping.values())
    print(f"{len(mapping) + len(unmapped)} banned cells of the flow's flavors: {twins} same function, "
          f"{len(mapping) - twins} complement and inverter, {len(unmapped)} without a replacement")
    if skipped:
        print(f"{len(skipped)} banned cells of other flavors, which the flow does not read: {' '.join(skipped)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"),
                        help="installed, complete kit")
    parser.add_argument("--banned", default="build/kit/banned_cells.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", default="build/eco/replacements.tcl")
    arguments = parser.parse_args()

    lib_dir = Path(arguments.platform) / "lib/NLDM"
    cells = read_cells(lib_dir)
    banned = read_banned(Path(arguments.banned))
    dont_use = read_dont_use(Path(arguments.settings))
    mapping, unmapped, skipped = build_map(cells, banned, dont_use)
    write_map(Path(arguments.out), mapping, unmapped, f"{lib_dir} and {arguments.banned}")
    print_table(cells, mapping, unmapped, skipped)
    print(f"map in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (MapError, KitError) as error:
        print(f"FAIL replacements: {error}", file=sys.stderr)
        sys.exit(1)
