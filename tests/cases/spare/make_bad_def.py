#!/usr/bin/env python3
"""Writes a bad copy of a good spare DEF for one case of bad_inputs.sh.

    make_bad_def.py CASE GOOD.def BAD.def --group group.tsv --ban-list banned.txt --lef A.lef [B.lef ...]

Prints the FAIL item the check must report (or 'exit 2' for an unreadable
copy) on its last line. The DEF is read with the check's own reader and
then copied line by line with the case's edits; counts in the COMPONENTS
and NETS headers are kept right, so that only the planted fault is wrong.
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "eco/spare"))
import check_spares as cs  # noqa: E402

# case: (FAIL item expected, what the case does)
CASES = {
    "output_net": ("spare outputs", "a spare's output added to an ordinary net"),
    "tie_high_net": ("spare outputs", "a tie_high's H added to an ordinary net"),
    "input_moved": ("spare inputs", "a spare input moved from its tie net to an ordinary net"),
    "foreign_on_tie": ("tie nets", "an ordinary cell's input added to a group's tie net"),
    "spare_removed": ("groups", "one spare of a group removed, with its pins"),
    "renamed": ("naming", "a spare renamed outside the scheme"),
    "far": ("distance", "every group within reach + 1 um of a corner cell deleted"),
    "halo": ("macro halo", "a spare moved against a macro's edge"),
    "slvt": ("slvt", "a spare made SLVT"),
    "banned": ("banned", "a spare made a banned cell"),
    "overlap": ("spare overlap", "a spare moved onto an ordinary cell"),
    "off_site": ("rows", "a spare moved by half a site"),
    "unplaced": ("placed", "a spare made UNPLACED"),
    "truncated": ("exit 2", "the DEF cut in the middle of its NETS section"),
    "garbled": ("exit 2", "a component line without its cell and ';'"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("good", type=Path)
    parser.add_argument("bad", type=Path)
    parser.add_argument("--group", type=Path, required=True)
    parser.add_argument("--ban-list", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=25.0)
    arguments = parser.parse_args()
    case = arguments.case

    if case == "truncated":
        truncate(arguments.good, arguments.bad)
        print(CASES[case][0])
        return

    group = cs.read_group(arguments.group)
    banned = cs.read_ban_list(arguments.ban_list)
    macros, _ = cs.read_lefs(arguments.lef)
    design = cs.read_def(arguments.good)
    units = design.units
    sizes = {name: (round(m.width * units), round(m.height * units)) for name, m in macros.items()}
    index_of = {name: i for i, name in enumerate(design.names)
                if name.startswith("spare_") or not design.cells[i].startswith("FILLER")}
    spare_kinds = [kind for kind, _ in group if not kind.startswith("tie")]
    numbers = sorted({int(m.group(1)) for m in (cs.SPARE_NAME.match(n) for n in index_of) if m})
    if not numbers:
        sys.exit("make_bad_def: the good DEF has no spare group")
    first = numbers[0]

    def spare(kind, number=first):
        return f"spare_g{number:03d}_{kind}"

    def pins_of(name, role):
        macro = macros[design.cells[index_of[name]]]
        return [pin for pin in macro.pins if cs.pin_kind(macro, pin) == role]

    def box(name):
        return cs.cell_box(design, sizes, index_of[name])

    ordinary = [i for i, cell in enumerate(design.cells)
                if not cell.startswith(("FILLER", "TAPCELL", "fakeram")) and not design.names[i].startswith("spare_")
                and design.xs[i] is not None and cell in sizes]
    edit = Edits()

    if case == "output_net":
        name = spare(spare_kinds[0])
        edit.add_pin = (name, pins_of(name, "output")[0])
    elif case == "tie_high_net":
        edit.add_pin = (spare("tie_high"), "H")
    elif case == "input_moved":
        name = spare(spare_kinds[min(3, len(spare_kinds) - 1)])
        pin = pins_of(name, "input")[0]
        edit.remove_pins.add((name, pin))
        edit.add_pin = (name, pin)
    elif case == "foreign_on_tie":
        cell = next(i for i in ordinary if any(cs.pin_kind(macros[design.cells[i]], p) == "input"
                                               for p in macros[design.cells[i]].pins))
        macro = macros[design.cells[cell]]
        pin = next(p for p in macro.pins if cs.pin_kind(macro, p) == "input")
        edit.add_to_net = (spare("tie_low"), "L", escape(design.names[cell]), pin)
    elif case == "spare_removed":
        edit.drop.add(spare(spare_kinds[len(spare_kinds) // 2]))
    elif case == "renamed":
        old = spare(spare_kinds[4 % len(spare_kinds)])
        edit.rename = (old, old.replace("spare_", "spare_x", 1) + "_2")
    elif case == "far":
        # The ordinary cell nearest the lower left corner; every group whose centre is within
        # reach + 1 um of it goes, so that it is farther than the reach from every group left
        corner = min(ordinary, key=lambda i: design.xs[i] + design.ys[i])
        b = cs.cell_box(design, sizes, corner)
        cx, cy = (b[0] + b[2]) / 2 / units, (b[1] + b[3]) / 2 / units
        for number in numbers:
            members = [n for n in index_of if n.startswith(f"spare_g{number:03d}_")]
            boxes = [box(n) for n in members if box(n)]
            gx = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / units
            gy = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / units
            if math.hypot(gx - cx, gy - cy) <= arguments.reach + 1.0:
                edit.drop.update(members)
        print(f"far: {design.names[corner]} at ({cx:.3f}, {cy:.3f}) um; "
              f"{len(edit.drop) // len(group)} of {len(numbers)} groups deleted")
    elif case == "halo":
        name = spare(spare_kinds[0])
        width = box(name)[2] - box(name)[0]
        macro = next(i for i, cell in enumerate(design.cells) if cell.startswith("fakeram"))
        mb = cs.cell_box(design, sizes, macro)
        rows = cs.Rows(design.rows, {}, units, box(name)[3] - box(name)[1])
        core = rows.core
        x = mb[2] if mb[2] + width <= core[2] else mb[0] - width
        ys = sorted(y for y in rows.by_y if mb[1] <= y and y + rows.row_height <= mb[3])
        y = ys[len(ys) // 2] if ys else mb[1]
        orient = rows.by_y[y][0][3] if y in rows.by_y else design.orients[index_of[name]]
        edit.move[name] = f"PLACED ( {x} {y} ) {orient}"
    elif case in ("slvt", "banned"):
        name = spare(spare_kinds[min(3, len(spare_kinds) - 1)])
        cell = design.cells[index_of[name]]
        if case == "slvt":
            new = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_SL", cell)
            if new == cell:
                new = cell + "_ASAP7_75t_SL"
        else:
            # A banned cell with the same pins if the LEF has one, else the banned name
            # sharing the longest start with the spare's cell
            def score(candidate):
                same = candidate in macros and set(macros[candidate].pins) == set(macros[cell].pins)
                common = len(next((p for p in reversed([candidate[:k] for k in range(len(candidate) + 1)])
                                   if cell.startswith(p)), ""))
                return (same, candidate.endswith(cell[-5:]), common)
            new = max(sorted(banned), key=score)
        print(f"{case}: {name} {cell} -> {new}")
        edit.recell[name] = new
    elif case == "overlap":
        name = spare(spare_kinds[0])
        sb = box(name)
        target = min(ordinary, key=lambda i: (design.xs[i] - sb[0]) ** 2 + (design.ys[i] - sb[1]) ** 2)
        edit.move[name] = f"PLACED ( {design.xs[target]} {design.ys[target]} ) {design.orients[target]}"
        print(f"overlap: {name} onto {design.names[target]}")
    elif case == "off_site":
        name = spare(spare_kinds[0])
        sb = box(name)
        edit.move[name] = f"PLACED ( {sb[0] + 27} {sb[1]} ) {design.orients[index_of[name]]}"
    elif case == "unplaced":
        edit.move[spare(spare_kinds[0])] = "UNPLACED"
    elif case == "garbled":
        edit.garble = spare(spare_kinds[0])
    edit.write(arguments.good, arguments.bad)
    print(CASES[case][0])


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Edits:
    def __init__(self):
        self.drop = set()  # instances removed, with their pins
        self.remove_pins = set()  # (instance, pin) taken off every net
        self.add_pin = None  # (instance, pin) added to the first net without spare pins
        self.add_to_net = None  # (instance, pin, new instance, new pin): added to the net of instance pin
        self.rename = None  # (old, new)
        self.recell = {}  # instance -> new cell
        self.move = {}  # instance -> new placement text
        self.garble = None  # instance whose line loses its cell and ';'

    def component(self, lines):
        text = " ".join(line.strip() for line in lines)
        name = cs.unescape(text.split()[1])
        if name in self.drop:
            return None
        if name == self.garble:
            return ["    - " + name + " + PLACED ( 0 0 ) N\n"]
        if name in self.recell or name in self.move or (self.rename and name == self.rename[0]):
            tokens = text.split()
            cell = self.recell.get(name, tokens[2])
            placement = self.move.get(name)
            if placement is None:
                match = re.search(r"\+ (PLACED|FIXED|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                placement = " ".join(match.groups()[:1]) + f" ( {match.group(2)} {match.group(3)} ) {match.group(4)}"
            if self.rename and name == self.rename[0]:
                name = self.rename[1]
            return [f"    - {name} {cell} + {placement} ;\n"]
        return lines

    def net(self, lines):
        """The net's lines after the edits, or None to drop the net."""
        text = "".join(lines)
        if "spare_" not in text and not self.add_pin_pending:
            return lines
        # Connections end at the first '+' outside parentheses or at the ';'
        tokens = text.split()
        connections = []
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                connections.append(tokens[position + 1:close])
                position = close + 1
            else:
                break
        rest = tokens[position:]
        name = tokens[1]
        kept = []
        changed = False
        for connection in connections:
            instance = cs.unescape(connection[0])
            if instance in self.drop or (instance, connection[1]) in self.remove_pins:
                changed = True
                continue
            if self.rename and instance == self.rename[0]:
                connection = [self.rename[1]] + connection[1:]
                changed = True
            kept.append(connection)
        if self.add_to_net and any(cs.unescape(c[0]) == self.add_to_net[0] and c[1] == self.add_to_net[1]
                                   for c in connections):
            kept.append([self.add_to_net[2], self.add_to_net[3]])
            changed = True
        if self.add_pin_pending and "spare_" not in text and connections:
            kept.insert(0, list(self.add_pin))
            self.add_pin_pending = False
            changed = True
        if not changed:
            return lines
        if not kept:
            self.dropped_nets += 1
            return None
        body = " ".join(f"( {' '.join(c)} )" for c in kept)
        # Routing is not needed by the check: the edited net keeps its USE only
        return [f"    - {name} {body} + USE SIGNAL ;\n"]

    def write(self, good, bad):
        self.add_pin_pending = self.add_pin is not None
        self.dropped_nets = 0
        section = None
        pending = []
        headers = []  # (offset, section, statements written)
        with open(good) as source, open(bad, "w") as target:
            for line in source:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                        section = words[0]
                        written = 0
                        offset = target.tell()
                        target.write(f"{section} {'':12} ;\n")  # the count goes in at the end
                        continue
                    target.write(line)
                    continue
                if not pending and (not stripped or stripped.startswith("#")):
                    target.write(line)
                    continue
                if not pending and stripped.startswith("END " + section):
                    headers.append((offset, section, written))
                    section = None
                    target.write(line)
                    continue
                pending.append(line)
                if not stripped.endswith(";"):
                    continue
                lines, pending = pending, []
                result = self.component(lines) if section == "COMPONENTS" else self.net(lines)
                if result:
                    target.writelines(result)
                    written += 1
            for offset, name, written in headers:
                target.seek(offset)
                target.write(f"{name} {written:<12} ;")
        if self.add_pin_pending:
            sys.exit("make_bad_def: no net without a spare pin to add a pin to")


def truncate(good, bad):
    """The first half of the file, up to a line in its NETS section."""
    with open(good) as source, open(bad, "w") as target:
        in_nets = False
        seen = 0
        nets_lines = 0
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets:
                nets_lines += 1
        source.seek(0)
        in_nets = False
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets:
                seen += 1
                if seen >= nets_lines // 2:
                    target.write(line[: len(line) // 2])  # ends in the middle of a line
                    break
            target.write(line)


if __name__ == "__main__":
    main()
