#!/usr/bin/env python3
"""Places the spare groups on the second-channel layout by the spare plan."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"FAIL spare plan: {message}")
    sys.exit(1)


# Plan
#   Group centres stand on a square grid over the logic area. The control
#   units then get groups of their own, at the centres of clusters of their
#   cells, and groups are added where a cell is still farther than the reach
#   from every centre. The reach is kept a little under the specification's
#   25 um, because a group stands on the nearest free stretch and not on its
#   point.
GRID_PITCH = 26.0
PLANNED_REACH = 21.0
SEARCH_RADIUS = 10.0
#   Gates lose their module's name in the flat netlist, so a unit is found
#   by its registers. Its count of registers for each group is below.
CONTROL_UNITS = [
    ("u_control_registers.", 30),
    ("u_register_bridge.", 30),
    ("u_register_port.", 30),
    ("u_window_confirmer.", 70),
    ("u_track_matcher.", 40),
    ("u_pulse_detector.", 200),
]
SKIPPED_UNIT_PARTS = ("u_track_matcher.g_slot",)


def read_group(path):
    cells = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, cell = line.split("\t")
        if kind == "kind":
            continue
        cells.append((kind, cell))
    if not cells:
        fail(f"{path} lists no cell")
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")
RECT = re.compile(r"-\s+PLACEMENT.*RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)")


def read_def(path, sizes):
    units = None
    rows = []
    components = []
    blockages = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    match = ROW.match(stripped)
                    if not match:
                        fail(f"unread row: {stripped}")
                    rows.append(match.groups())
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("BLOCKAGES "):
                    section = "blockages"
                elif stripped.startswith("NETS "):
                    break
                continue
            if stripped.startswith("END "):
                section = None
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            entry, pending = pending.strip(), ""
            if section == "components":
                match = COMPONENT.match(entry)
                if not match:
                    fail(f"unread component: {entry[:100]}")
                name, master, _, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"no size for {master}")
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "blockages":
                match = RECT.match(entry)
                if match:
                    blockages.append(tuple(int(value) for value in match.groups()))
    if units is None or not rows or not components:
        fail(f"{path} has no units, rows or components")
    return units, rows, components, blockages


def is_fill(master):
    return master.startswith("FILLER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    group = read_group(arguments.group)
    sizes = read_sizes(arguments.lef)
    for _, cell in group:
        if cell not in sizes:
            fail(f"no LEF size for {cell}")
    units, rows, components, blockages = read_def(arguments.def_path, sizes)

    # Rows, in sites
    site_width = int(rows[0][6])
    row_height = round(sizes[group[0][1]][1] * units)
    row_lines = defaultdict(list)
    for name, site, x, y, orient, count, step in rows:
        if int(step) != site_width:
            fail(f"row {name} steps {step}, not {site_width}")
        row_lines[int(y)].append((int(x), int(x) + int(count) * site_width, orient))

    # Occupied sites: every cell but fill, macros with their halo and the
    # placement blockages
    halo = round(arguments.halo * units)
    occupied = defaultdict(list)

    def occupy(x0, y0, x1, y1):
        for row_y in row_lines:
            if row_y + row_height > y0 and row_y < y1:
                occupied[row_y].append((x0, x1))

    cells = []
    for name, master, x, y, orient in components:
        if is_fill(master):
            continue
        width, height = sizes[master]
        x1 = x + round(width * units)
        y1 = y + round(height * units)
        if master.startswith("fakeram"):
            occupy(x - halo, y - halo, x1 + halo, y1 + halo)
            continue
        if name.startswith("spare_"):
            fail(f"the start already holds a spare, {name}")
        occupy(x, y, x1, y1)
        if not master.startswith("TAPCELL"):
            cells.append((name, (x + x1) / 2 / units, (y + y1) / 2 / units))
    for x0, y0, x1, y1 in blockages:
        occupy(x0, y0, x1, y1)

    # Free stretches of each row, in dbu
    free = defaultdict(list)
    for row_y, lines in row_lines.items():
        taken = sorted(occupied[row_y])
        for start, end, orient in lines:
            cursor = start
            for x0, x1 in taken:
                if x1 <= cursor or x0 >= end:
                    continue
                if x0 > cursor:
                    free[row_y].append([cursor, min(x0, end), orient])
                cursor = max(cursor, x1)
            if cursor < end:
                free[row_y].append([cursor, end, orient])
    for row_y in free:
        for stretch in free[row_y]:
            stretch[0] = math.ceil(stretch[0] / site_width) * site_width
            stretch[1] = math.floor(stretch[1] / site_width) * site_width

    widths = [round(sizes[cell][0] * units) for _, cell in group]
    group_width = sum(widths)

    # A group takes the free stretch nearest its point that holds it whole,
    # else the two halves on two neighbouring rows
    def stretch_distance(row_y, x0, x1, point):
        px, py = point
        cx = min(max(px * units, x0), x1)
        return math.hypot(cx / units - px, (row_y + row_height / 2) / units - py)

    def take(row_y, width, point):
        best = None
        for stretch in free.get(row_y, []):
            x0, x1, orient = stretch
            if x1 - x0 < width:
                continue
            start = min(max(round(point[0] * units - width / 2), x0), x1 - width)
            start = start // site_width * site_width
            if start < x0:
                start += site_width
            if start + width > x1:
                continue
            distance = math.hypot((start + width / 2) / units - point[0], (row_y + row_height / 2) / units - point[1])
            if best is None or distance < best[0]:
                best = (distance, stretch, start, orient)
        return best

    def split(stretch, start, width):
        x0, x1, orient = stretch
        free_row = free[stretch_row[id(stretch)]]
        free_row.remove(stretch)
        if start > x0:
            piece = [x0, start, orient]
            free_row.append(piece)
            stretch_row[id(piece)] = stretch_row[id(stretch)]
        if start + width < x1:
            piece = [start + width, x1, orient]
            free_row.append(piece)
            stretch_row[id(piece)] = stretch_row[id(stretch)]

    stretch_row = {}
    for row_y, stretches in free.items():
        for stretch in stretches:
            stretch_row[id(stretch)] = row_y
    sorted_rows = sorted(free)

    def place_group(point):
        reach = SEARCH_RADIUS * units
        near_rows = [row_y for row_y in sorted_rows if abs(row_y + row_height / 2 - point[1] * units) <= reach]
        best = None
        for row_y in near_rows:
            found = take(row_y, group_width, point)
            if found and found[0] <= SEARCH_RADIUS and (best is None or found[0] < best[0]):
                best = (found[0], [(row_y, found)])
        if best is None:
            half = len(widths) // 2
            first, second = sum(widths[:half]), sum(widths[half:])
            for index, row_y in enumerate(near_rows[:-1]):
                upper = near_rows[index + 1]
                if upper - row_y != row_height:
                    continue
                low = take(row_y, first, point)
                high = take(upper, second, point)
                if not low or not high:
                    continue
                distance = max(low[0], high[0])
                if distance <= SEARCH_RADIUS and (best is None or distance < best[0]):
                    best = (distance, [(row_y, low), (upper, high)])
        if best is None:
            return None
        places = []
        cell_index = 0
        pieces = best[1]
        for piece_index, (row_y, (_, stretch, start, orient)) in enumerate(pieces):
            if len(pieces) == 1:
                members = list(range(len(widths)))
            elif piece_index == 0:
                members = list(range(len(widths) // 2))
            else:
                members = list(range(len(widths) // 2, len(widths)))
            x = start
            for member in members:
                places.append((member, x, row_y, orient))
                x += widths[member]
            split(stretch, start, x - start)
            cell_index += len(members)
        return places

    # Candidate points
    die_x = max(end for lines in row_lines.values() for _, end, _ in lines) / units
    die_y = (max(row_lines) + row_height) / units
    points = []
    for unit, per_group in CONTROL_UNITS:
        members = [(x, y) for name, x, y in cells
                   if name.startswith(unit) and not name.startswith(SKIPPED_UNIT_PARTS)]
        count = max(1, round(len(members) / per_group))
        for centre in clusters(members, count):
            points.append(("unit " + unit.rstrip("."), centre))
    steps_x = int(die_x // GRID_PITCH)
    steps_y = int(die_y // GRID_PITCH)
    offset_x = (die_x - steps_x * GRID_PITCH) / 2 + GRID_PITCH / 2
    offset_y = (die_y - steps_y * GRID_PITCH) / 2 + GRID_PITCH / 2
    for i in range(steps_x):
        for j in range(steps_y):
            points.append(("grid", (offset_x + i * GRID_PITCH, offset_y + j * GRID_PITCH)))

    groups = []
    dropped = defaultdict(int)
    for reason, point in points:
        places = place_group(point)
        if places is None:
            dropped[reason.split()[0]] += 1
            continue
        groups.append((reason, point, places))

    # Coverage: a group at the farthest cell until every cell is in reach
    def centres():
        result = []
        for _, _, places in groups:
            xs = [x for _, x, _, _ in places] + [x + widths[m] for m, x, _, _ in places]
            ys = [y for _, _, y, _ in places] + [y + row_height for _, _, y, _ in places]
            result.append(((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units))
        return result

    grid = Buckets(centres(), PLANNED_REACH)
    added = 0
    while True:
        farthest = None
        for name, x, y in cells:
            distance = grid.nearest(x, y)
            if distance > PLANNED_REACH and (farthest is None or distance > farthest[0]):
                farthest = (distance, name, x, y)
        if farthest is None:
            break
        places = place_group((farthest[2], farthest[3]))
        if places is None:
            fail(f"no room for a group near {farthest[1]} ({farthest[2]:.1f}, {farthest[3]:.1f})")
        groups.append(("coverage", (farthest[2], farthest[3]), places))
        grid = Buckets(centres(), PLANNED_REACH)
        added += 1
        if added > 200:
            fail("coverage does not converge")

    # Spare commands and report
    database_orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    lines = []
    for number, (reason, point, places) in enumerate(groups, start=1):
        lines.append(f"spare_group g{number:03d}")
        for member, x, y, orient in sorted(places):
            kind, cell = group[member]
            lines.append(f"spare_cell g{number:03d} {kind} {cell} {x} {y} {database_orient[orient]}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    distances = [grid.nearest(x, y) for _, x, y in cells]
    worst = max(range(len(cells)), key=lambda index: distances[index])
    by_reason = defaultdict(int)
    for reason, _, _ in groups:
        by_reason[reason] += 1
    report = [
        f"groups {len(groups)}, spares {len(groups) * sum(1 for kind, _ in group if not kind.startswith('tie'))}, "
        f"ties {len(groups) * sum(1 for kind, _ in group if kind.startswith('tie'))}",
    ]
    for reason in sorted(by_reason):
        report.append(f"  {reason}: {by_reason[reason]}")
    for reason, count in sorted(dropped.items()):
        report.append(f"  points without room ({reason}): {count}")
    report.append(f"split over two rows: {sum(1 for _, _, places in groups if len({y for _, _, y, _ in places}) > 1)}")
    report.append(f"distance to the nearest group: largest {distances[worst]:.1f} um ({cells[worst][0]}), "
                  f"mean {sum(distances) / len(distances):.1f} um over {len(cells)} cells")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def clusters(points, count, rounds=20):
    """Centres of count clusters of points, by Lloyd's iteration from points spread along x."""
    if not points:
        return []
    ordered = sorted(points)
    centres = [ordered[(2 * index + 1) * len(ordered) // (2 * count)] for index in range(count)]
    for _ in range(rounds):
        sums = [[0.0, 0.0, 0] for _ in centres]
        for x, y in points:
            nearest = min(range(len(centres)), key=lambda index: (centres[index][0] - x) ** 2 + (centres[index][1] - y) ** 2)
            sums[nearest][0] += x
            sums[nearest][1] += y
            sums[nearest][2] += 1
        centres = [(sx / n, sy / n) if n else centre for (sx, sy, n), centre in zip(sums, centres)]
    return centres


class Buckets:
    """Nearest-centre distance, searched over square buckets of the reach."""

    def __init__(self, centres, size):
        self.size = size
        self.buckets = defaultdict(list)
        for x, y in centres:
            self.buckets[(int(x // size), int(y // size))].append((x, y))

    def nearest(self, x, y):
        i, j = int(x // self.size), int(y // self.size)
        best = math.inf
        ring = 1
        while True:
            for di in range(-ring, ring + 1):
                for dj in range(-ring, ring + 1):
                    for cx, cy in self.buckets.get((i + di, j + dj), ()):
                        best = min(best, math.hypot(cx - x, cy - y))
            if best <= (ring) * self.size or ring > 20:
                return best
            ring += 1


if __name__ == "__main__":
    main()
