#!/usr/bin/env python3
"""Writes a small synthetic DEF with spare groups laid out and tied as in the spare plan.

A die of 60 x 30.78 um with rows of asap7sc7p5t sites, one fakeram_256x64
turned by 90 degrees (W) with a PLACEMENT blockage 1 um around it and the
rows cut at its box, end taps on every row stretch, a few hundred ordinary
cells of the ASAP7 R library on random nets (some names escaped, some
connections over two lines, some nets routed), four complete spare groups
whose inputs are tied to their group's tie_low, an inclusive region, and
fill in every free site. The file is meant to pass eco/spare/check_spares.py
with --min-spares 30 --max-spares 50 and the default reach and halo.

    make_small_def.py OUT.def [--group eco/spare/group.tsv] [--lef A.lef ...] [--seed 1]
"""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
KIT_LEF_DIRS = [ROOT / "build/kit/lef", Path("/var/cache/rel11-build/kit/lef")]
LEF_NAMES = ["asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef"]

UNITS = 1000
SITE_W, ROW_H = 54, 270
CORE_X0, CORE_Y0 = 1080, 1080
SITES = 1070  # core x1 = 58,860
ROWS = 106  # core y1 = 29,700
DIE = (0, 0, 60000, 30780)
MACRO_CELL = "fakeram_256x64"
MACRO_AT = (CORE_X0 + 258 * SITE_W, CORE_Y0 + 40 * ROW_H)  # (15,012, 11,880), orientation W
HALO = 1000
ORDINARY = ["INVx1", "INVx2", "BUFx2", "NAND2xp5", "NOR2x1", "AO21x1", "AND2x2", "OR2x2",
            "XOR2x1", "DFFHQNx1"]
ORDINARY_COUNT = 320
# Group places: (row index, site index of the group's first cell)
GROUP_PLACES = [(12, 60), (80, 40), (14, 470), (30, 880)]
MAX_DISTANCE = 22.0  # um; the check's default reach is 25


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "MACRO" and len(words) == 2:
                    name, pin = words[1], None
                    macros[name] = {"size": None, "pins": {}}
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                continue
            if words[0] == "SIZE":
                macros[name]["size"] = (round(float(words[1]) * UNITS), round(float(words[3]) * UNITS))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = None
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    return macros


def read_group(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        kind, cell = line.split("\t")
        if kind != "kind":
            rows.append((kind, cell))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    parser.add_argument("--group", type=Path, default=ROOT / "eco/spare/group.tsv")
    parser.add_argument("--lef", type=Path, nargs="+")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    lefs = arguments.lef
    if not lefs:
        for folder in KIT_LEF_DIRS:
            if all((folder / name).is_file() for name in LEF_NAMES):
                lefs = [folder / name for name in LEF_NAMES]
                break
        else:
            sys.exit("make_small_def: no kit LEF found; give --lef")
    macros = read_lef(lefs)
    group = read_group(arguments.group)
    rng = random.Random(arguments.seed)

    def size(cell):
        return macros[cell]["size"]

    def pins(cell, direction):
        return [pin for pin, d in macros[cell]["pins"].items() if d == direction]

    r = "_ASAP7_75t_R"
    # Macro, turned by 90 degrees: its box swaps width and height
    macro_w, macro_h = size(MACRO_CELL)
    mx0, my0 = MACRO_AT
    mx1, my1 = mx0 + macro_h, my0 + macro_w
    blockage = (mx0 - HALO, my0 - HALO, mx1 + HALO, my1 + HALO)

    # Rows, cut at the macro's box
    rows = []  # (name, y, orient, first site, site count)
    for k in range(ROWS):
        y = CORE_Y0 + k * ROW_H
        orient = "N" if k % 2 == 0 else "FS"
        if y < my1 and y + ROW_H > my0:
            left = (mx0 - CORE_X0) // SITE_W
            right = -(-(mx1 - CORE_X0) // SITE_W)
            rows.append((f"ROW_{k}_1", y, orient, 0, left))
            if right < SITES:
                rows.append((f"ROW_{k}_2", y, orient, right, SITES - right))
        else:
            rows.append((f"ROW_{k}", y, orient, 0, SITES))

    free = {}  # (row index in rows) -> bytearray of free sites, by site index from the core's x0
    for index, (_, y, _, first, count) in enumerate(rows):
        sites = bytearray(SITES)
        for s in range(first, first + count):
            x = CORE_X0 + s * SITE_W
            blocked = (x < blockage[2] and x + SITE_W > blockage[0] and y < blockage[3] and y + ROW_H > blockage[1])
            sites[s] = 0 if blocked else 1
        free[index] = sites
    components = []  # (name, cell, x, y, orient, status)

    def take(row, site, cell, name, status="PLACED"):
        width = size(cell)[0] // SITE_W
        sites = free[row]
        if site < 0 or site + width > SITES or not all(sites[site:site + width]):
            return False
        for s in range(site, site + width):
            sites[s] = 0
        _, y, orient, _, _ = rows[row]
        components.append((name, cell, CORE_X0 + site * SITE_W, y, orient, status))
        return True

    # End taps on every row stretch
    tap = "TAPCELL" + r
    for index, (name, y, orient, first, count) in enumerate(rows):
        free_sites = [s for s in range(first, first + count) if free[index][s]]
        if len(free_sites) >= 4:
            take(index, free_sites[0], tap, f"PHY_EDGE_{name}_Left")
            take(index, free_sites[-1] - size(tap)[0] // SITE_W + 1, tap, f"PHY_EDGE_{name}_Right")

    # Spare groups, each on one row
    row_of = {}
    for index, (name, y, orient, first, count) in enumerate(rows):
        if first == 0:
            row_of[(y - CORE_Y0) // ROW_H] = index
    groups = []
    for number, (row_k, site) in enumerate(GROUP_PLACES, 1):
        row = row_of[row_k]
        members = []
        for kind, cell in group:
            name = f"spare_g{number:03d}_{kind}"
            if not take(row, site, cell, name, "FIXED" if number % 2 else "PLACED"):
                sys.exit(f"make_small_def: no room for {name}")
            site += size(cell)[0] // SITE_W
            members.append((name, kind, cell))
        groups.append(members)

    # Ordinary cells, at random free places
    ordinary = []
    attempts = 0
    while len(ordinary) < ORDINARY_COUNT:
        attempts += 1
        if attempts > 100000:
            sys.exit("make_small_def: no room for the ordinary cells")
        cell = rng.choice(ORDINARY) + r
        row = rng.randrange(len(rows))
        site = rng.randrange(SITES)
        number = len(ordinary)
        if cell.startswith("DFF"):
            name = f"u_core.state\\[{number}\\]$_DFF_P_"
        elif number % 7 == 0:
            name = f"u_core.g_lane\\[{number % 4}\\].u_{number}"
        else:
            name = f"_{number:06d}_"
        if take(row, site, cell, name):
            ordinary.append((name, cell))

    # Distances, as the check measures them
    boxes = {c[0]: (c[2], c[3], c[2] + size(c[1])[0], c[3] + size(c[1])[1]) for c in components}
    centres = []
    for members in groups:
        b = [boxes[name] for name, _, _ in members]
        centres.append(((min(x[0] for x in b) + max(x[2] for x in b)) / 2 / UNITS,
                        (min(x[1] for x in b) + max(x[3] for x in b)) / 2 / UNITS))
    worst = 0.0
    for name, cell in ordinary:
        x0, y0, x1, y1 = boxes[name]
        cx, cy = (x0 + x1) / 2 / UNITS, (y0 + y1) / 2 / UNITS
        worst = max(worst, min(math.hypot(cx - gx, cy - gy) for gx, gy in centres))
    if worst > MAX_DISTANCE:
        sys.exit(f"make_small_def: a cell is {worst:.1f} um from every group; move the groups")

    # Fill every free site
    filler, filler_half = "FILLER" + r, "FILLERxp5" + r
    fill = 0
    for index, (name, y, orient, first, count) in enumerate(rows):
        sites = free[index]
        s = first
        while s < first + count:
            if not sites[s]:
                s += 1
                continue
            cell = filler if s + 1 < first + count and sites[s + 1] else filler_half
            take(index, s, cell, f"FILLER_{index}_{s}")
            fill += 1
            s += size(cell)[0] // SITE_W

    # Nets among the ordinary cells
    nets = []  # (name, [(instance, pin)], routed)
    inputs = [(name, pin) for name, cell in ordinary for pin in pins(cell, "INPUT")]
    rng.shuffle(inputs)
    drivers = [(name, pin) for name, cell in ordinary for pin in pins(cell, "OUTPUT")]
    cursor = 0
    io = ["in_data[0]", "in_data[1]", "out_valid"]
    for number, driver in enumerate(drivers):
        loads = inputs[cursor:cursor + rng.randint(1, 3)]
        cursor += len(loads)
        name = f"u_core.data\\[{number}\\]" if number % 5 == 0 else f"_{number + 100000:06d}_"
        nets.append((name, [driver] + loads, number % 3 != 0))
    for pin_name in io[:2]:
        loads = inputs[cursor:cursor + 2]
        cursor += len(loads)
        nets.append((pin_name.replace("[", "\\[").replace("]", "\\]"), [("PIN", pin_name)] + loads, True))
    nets.append(("out_valid", [("PIN", "out_valid"), drivers[0]], False))
    for members in groups:
        tie_low = next(name for name, kind, _ in members if kind == "tie_low")
        connections = [(tie_low, "L")] + [(name, pin) for name, kind, cell in members
                                          if not kind.startswith("tie") for pin in pins(cell, "INPUT")]
        nets.append((tie_low.replace("_tie_low", "_tie_net"), connections, True))

    # Write
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_small ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;"]
    for name, y, orient, first, count in rows:
        lines.append(f"ROW {name} asap7sc7p5t {CORE_X0 + first * SITE_W} {y} {orient} DO {count} BY 1 "
                     f"STEP {SITE_W} 0 ;")
    lines.append(f"TRACKS X 9 DO 1111 STEP 54 LAYER M1 ;")
    lines.append(f"GCELLGRID X 0 DO 20 STEP 3000 ;")
    lines += ["REGIONS 1 ;", "    - capture_fence ( 2000 2000 ) ( 12000 9000 ) ;", "END REGIONS"]
    placed = components + [(f"u_core.u_macro", MACRO_CELL, mx0, my0, "W", "FIXED")]
    lines.append(f"COMPONENTS {len(placed)} ;")
    for number, (name, cell, x, y, orient, status) in enumerate(placed):
        if number % 97 == 5:  # a component over three lines, as DEF allows
            lines += [f"    - {name} {cell}", f"      + SOURCE DIST", f"      + {status} ( {x} {y} ) {orient} ;"]
        elif cell.startswith("FILLER"):
            lines.append(f"    - {name} {cell} + SOURCE DIST + {status} ( {x} {y} ) {orient} ;")
        else:
            lines.append(f"    - {name} {cell} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines += [f"PINS {len(io)} ;"] + [f"    - {p} + NET {p} + DIRECTION INPUT + USE SIGNAL ;" for p in io] + ["END PINS"]
    lines += ["BLOCKAGES 2 ;", f"    - PLACEMENT RECT ( {blockage[0]} {blockage[1]} ) ( {blockage[2]} {blockage[3]} ) ;",
              f"    - LAYER M2 RECT ( 2000 2000 ) ( 3000 3000 ) ;", "END BLOCKAGES"]
    lines += ["SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER", "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 58860 * ) ;",
              "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS"]
    lines.append(f"NETS {len(nets)} ;")
    for number, (name, connections, routed) in enumerate(nets):
        texts = [f"( {instance} {pin} )" for instance, pin in connections]
        if len(texts) > 3 and number % 2:
            lines.append(f"    - {name} {' '.join(texts[:2])}")
            lines.append(f"      {' '.join(texts[2:])} + USE SIGNAL" + ("" if routed else " ;"))
        else:
            lines.append(f"    - {name} {' '.join(texts)} + USE SIGNAL" + ("" if routed else " ;"))
        if routed:
            x, y = 1000 + 54 * number, 2000 + 36 * (number % 500)
            lines += [f"      + ROUTED M2 ( {x} {y} ) ( {x + 540} * )", f"      NEW M3 ( {x} {y} ) ( * {y + 270} )",
                      f"      NEW M2 ( {x} {y} ) RECT ( -9 -9 9 9 )", f"      NEW M1 ( {x} {y} ) VIA12 ;"]
    lines.append("END NETS")
    members = [name for name, cell in ordinary if cell.startswith("DFF")][:3]
    lines += ["GROUPS 1 ;", f"    - capture_fence {' '.join(members)} + REGION capture_fence ;", "END GROUPS",
              "END DESIGN"]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"make_small_def: {arguments.out}: {len(placed):,} components ({len(ordinary)} ordinary, "
          f"{len(groups)} spare groups, {fill:,} fill), {len(nets):,} nets; farthest cell {worst:.1f} um "
          f"from its nearest group")


if __name__ == "__main__":
    main()
