#!/usr/bin/env python3
"""Writes the design file of the dfs_mlo build from the frozen one."""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("frozen", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--sources", required=True, help="folder that holds the patched rtl, tb and model")
parser.add_argument("--runs", default="", help="bench runs that the patch adds, separated by commas")
arguments = parser.parse_args()

design = json.loads(arguments.frozen.read_text())
sources = arguments.sources.rstrip("/")


def moved(path):
    top = path.split("/", 1)[0]
    if top not in ("rtl", "tb", "model"):
        raise SystemExit(f"design file names {path} outside rtl, tb and model")
    return f"{sources}/{path}"


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
added = [run.strip() for run in arguments.runs.split(",") if run.strip()]
for run in added:
    if run in bench["plusargs"]:
        raise SystemExit(f"run {run} is already in the frozen design file")
bench["plusargs"] += added
design["model"] = moved(design["model"])

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(json.dumps(design, indent=2) + "\n")
