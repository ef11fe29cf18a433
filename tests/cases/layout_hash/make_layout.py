#!/usr/bin/env python3
"""A small layout folder for the layout hash cases: DEF, netlist and a GDS of one box."""

import struct
import sys
from pathlib import Path


def record(kind, data_type, data=b""):
    return struct.pack(">HBB", len(data) + 4, kind, data_type) + data


def words(*values):
    return struct.pack(f">{len(values)}h", *values)


folder = Path(sys.argv[1])
year = int(sys.argv[2])
moved = "--moved" in sys.argv
folder.mkdir(parents=True, exist_ok=True)
(folder / "final.def").write_text("VERSION 5.8 ;\nDESIGN small ;\nEND DESIGN\n")
(folder / "final.v").write_text("module small (a, y);\n  input a;\n  output y;\n  INVx1_ASAP7_75t_R u (.A(a), .Y(y));\nendmodule\n")
date = words(year, 12, 25, 10, 0, 0) * 2
x = 200 if moved else 100
box = struct.pack(">10i", 0, 0, x, 0, x, 100, 0, 100, 0, 0)
gds = (record(0x00, 0x02, words(600)) + record(0x01, 0x02, date) + record(0x02, 0x06, b"SMALL\0")
       + record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a54"))
       + record(0x05, 0x02, date) + record(0x06, 0x06, b"TOP\0") + record(0x08, 0x00)
       + record(0x0D, 0x02, words(1)) + record(0x0E, 0x02, words(0)) + record(0x10, 0x03, box)
       + record(0x11, 0x00) + record(0x07, 0x00) + record(0x04, 0x00))
(folder / "final.gds").write_bytes(gds)
