#!/usr/bin/env python3
"""Cells added, removed, resized or moved between two DEFs of one design."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL changed cells: cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL changed cells: {path} has no COMPONENTS section")
    cells = {}
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"FAIL changed cells: {path}: unread component '{entry.strip()[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        cells[fields[1]] = (fields[2], place.groups()[1:] if place else None)
    if len(cells) != int(section.group(1)):
        sys.exit(f"FAIL changed cells: {path}: {len(cells)} components read, {section.group(1)} declared")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--output", help="list of the changed cells, one name and kind a line")
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    changes = []
    for name, (master, place) in final.items():
        if FILL.match(master):
            continue
        if name not in start:
            changes.append((name, "added", master))
        elif start[name][0] != master:
            changes.append((name, "resized", f"{start[name][0]} -> {master}"))
        elif start[name][1] != place:
            changes.append((name, "moved", master))
    for name, (master, _) in start.items():
        if name not in final and not FILL.match(master):
            changes.append((name, "removed", master))

    counts = {kind: sum(1 for change in changes if change[1] == kind) for kind in ("added", "removed", "resized", "moved")}
    print(f"changed cells (fill and taps aside): {', '.join(f'{count} {kind}' for kind, count in counts.items())}")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            for name, kind, what in changes:
                handle.write(f"{name} {kind} {what}\n")


if __name__ == "__main__":
    main()
