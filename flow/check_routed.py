#!/usr/bin/env python3
"""Holds the routed database to the flow's closing targets.

Fails on router violations, global-route overflow, negative setup or hold
slack and clock-pin slew over 60 ps, unless signoff/pending lists the miss
under the row's key.
"""

import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and ":" not in words[0]:
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def figure(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise SystemExit(f"ERROR no {what} in the routed report")
    return found[-1]


def main():
    flow_dir = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
    pending = pending_rows(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
    eco = len(sys.argv) > 3 and sys.argv[3] == "--eco"
    # An ECO build other than the kit ECO gives its own name for the keys
    build = sys.argv[4] if eco and len(sys.argv) > 4 else "eco"
    prefix = f"{build}_routed" if eco else "routed"
    report = (flow_dir / "reports" / "final.rpt").read_text()

    setup = float(figure(r"^\s*setup WNS (-?[\d.]+) ps.*\(slow\)", report, "setup slack at the slow corner"))
    hold = float(figure(r"^\s*hold WNS (-?[\d.]+) ps.*\(fast\)", report, "hold slack at the fast corner"))
    violations = int(figure(r"^router violations (\d+)$", report, "router violation count"))
    # Incremental global routing prints no congestion table, so the ECO's
    # overflow is not read; the frozen layout's global route is
    if eco:
        print(f"INFO {prefix}_overflow: not read, incremental global routing reports no congestion table")
    else:
        route_log = (flow_dir / "global_route.log").read_text()
        congestion = figure(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)", route_log, "global route congestion")
        overflow = sum(int(value) for value in congestion)

    slews = [float(value) for value in re.findall(r"clock-pin slew at most ([\d.]+) ps", report)]
    if not slews:
        raise SystemExit("ERROR no clock-pin slew in the routed report")

    checks = [
        (f"{prefix}_clock_slew", max(slews) <= 60.0, f"worst clock-pin slew {max(slews)} ps over both corners (limit 60 ps at SS)"),
        (f"{prefix}_setup_slack", setup >= 0, f"setup WNS at SS {setup} ps"),
        (f"{prefix}_hold_slack", hold >= 0, f"hold WNS at FF {hold} ps"),
        (f"{prefix}_drc", violations == 0, f"router violations {violations}"),
    ]
    if not eco:
        checks.append((f"{prefix}_overflow", overflow == 0, f"global route congestion {' / '.join(congestion)}"))
    failed = 0
    for key, met, text in checks:
        if met and key in pending:
            print(f"FAIL {key}: {text}, but signoff/pending still lists it")
            failed += 1
        elif met:
            print(f"PASS {key}: {text}")
        elif key in pending:
            print(f"OPEN {key}: {text} (pending: {pending[key]})")
        else:
            print(f"FAIL {key}: {text}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
