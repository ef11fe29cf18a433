#!/usr/bin/env python3
"""Net capacitance on the updated extraction rules over the original, by routing layer."""

import argparse
import statistics
import sys
from pathlib import Path

LAYERS = [f"M{index}" for index in range(1, 10)]
DOMINANT_SHARE = 0.90
PATH_KEYWORDS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1, "SHAPE": 1}
CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


class RatioError(Exception):
    pass


def plain(name):
    """Net names without escapes, which DEF and SPEF place differently."""
    return name.replace("\\", "")


def layer_range(text):
    """M2-M7 or M1,M8 style lists."""
    layers = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            layers += LAYERS[LAYERS.index(first):LAYERS.index(last) + 1]
        elif part:
            layers.append(part)
    unknown = [layer for layer in layers if layer not in LAYERS]
    if unknown:
        raise RatioError(f"unknown layers {' '.join(unknown)}")
    return layers


def net_statements(path):
    """Tokens of each statement of the NETS section, and the DEF's distance unit."""
    if not path.is_file():
        raise RatioError(f"DEF {path} is missing")
    units = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if not inside:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "NETS":
                    if units is None:
                        raise RatioError(f"DEF {path} gives no distance unit before NETS")
                    inside = True
                continue
            if fields[:2] == ["END", "NETS"]:
                if statement:
                    raise RatioError(f"DEF {path}: last net has no closing ';'")
                return
            statement += fields
            if fields[-1] == ";":
                yield statement, units
                statement = []
    raise RatioError(f"DEF {path} has no complete NETS section")


def statement_lengths(tokens, units):
    """Name and wire length per layer of one net, in um, from its regular wiring."""
    index = 0
    count = len(tokens)

    def fail(message):
        raise RatioError(f"{message} in '{' '.join(tokens[max(index - 6, 0):index + 8])}'")

    if count < 3 or tokens[0] != "-":
        fail("expected a net")
    name = plain(tokens[1])
    lengths = {}
    index = 2
    routing = False
    layer = None
    last = None
    after_via = False
    while index < count - 1:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if routing:
                layer, last, after_via = tokens[index], None, False
                index += 1
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, last, after_via = tokens[index + 1], None, False
            index += 2
        elif token in PATH_KEYWORDS:
            index += 1 + PATH_KEYWORDS[token]
        elif token == "RECT":
            index += 7
        elif token == "VIRTUAL":
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
        elif token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                fail("unclosed point")
            if close - index not in (3, 4):
                fail("point not understood")
            if after_via:
                fail("wire after a via in one path")
            try:
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            except (TypeError, ValueError):
                fail("point not understood")
            if last is not None:
                step = abs(x - last[0]) + abs(y - last[1])
                lengths[layer] = lengths.get(layer, 0.0) + step / units
            last = (x, y)
            index = close + 1
        elif token == ")":
            fail("unmatched parenthesis")
        else:
            if last is None:
                fail("via before a point")
            after_via = True
            index += 1
    return name, lengths


def routed_lengths(path):
    nets = {}
    for tokens, units in net_statements(path):
        try:
            name, lengths = statement_lengths(tokens, units)
        except RatioError as error:
            raise RatioError(f"DEF {path}: {error}") from None
        if name in nets:
            raise RatioError(f"DEF {path}: net {name} appears twice")
        nets[name] = lengths
    if not nets:
        raise RatioError(f"DEF {path} has no nets")
    return nets


def spef_totals(path):
    """Total capacitance of each D_NET, in fF."""
    if not path.is_file() or path.stat().st_size == 0:
        raise RatioError(f"SPEF {path} is missing or empty: the extraction wrote none")
    scale = None
    names = {}
    totals = {}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in CAPACITANCE_UNITS:
                    raise RatioError(f"SPEF {path} line {number}: unit not understood: '{line.strip()}'")
                scale = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword.startswith("*") and keyword[1:2].isalpha():
                section = None
            if keyword == "*D_NET":
                if scale is None:
                    raise RatioError(f"SPEF {path}: D_NET before *C_UNIT")
                if len(fields) != 3:
                    raise RatioError(f"SPEF {path} line {number}: D_NET not understood: '{line.strip()}'")
                name = plain(names.get(fields[1], fields[1]))
                if name in totals:
                    raise RatioError(f"SPEF {path}: net {name} appears twice")
                totals[name] = float(fields[2]) * scale
            elif section == "map" and keyword.startswith("*") and keyword[1:].isdigit():
                names[keyword] = fields[1]
    if not totals:
        raise RatioError(f"SPEF {path} holds no net")
    return totals


def dominant_layer(lengths):
    total = sum(lengths.values())
    if total <= 0:
        return None
    layer, length = max(lengths.items(), key=lambda item: item[1])
    return layer if length >= DOMINANT_SHARE * total else "mixed"


def compare(nets, old, new, required):
    problems = []
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    for label, names in (("only in the original extraction", only_old), ("only in the updated extraction", only_new)):
        if names:
            problems.append(f"{len(names)} nets {label}, such as {' '.join(names[:5])}")
    routed = {name for name, lengths in nets.items() if sum(lengths.values()) > 0}
    unextracted = sorted(routed - set(old) - set(new))
    if unextracted:
        problems.append(f"{len(unextracted)} routed nets in no extraction, such as {' '.join(unextracted[:5])}")
    unknown = sorted(set(old) - set(nets))
    if unknown:
        problems.append(f"{len(unknown)} extracted nets not in the DEF, such as {' '.join(unknown[:5])}")

    groups = {}
    rows = []
    for name in sorted(set(old) & set(new)):
        if old[name] <= 0:
            problems.append(f"net {name} has no capacitance in the original extraction")
            continue
        ratio = new[name] / old[name]
        layer = dominant_layer(nets.get(name, {})) or "unrouted"
        groups.setdefault(layer, []).append(ratio)
        rows.append((name, layer, old[name], new[name], ratio))

    for layer in required:
        if not groups.get(layer):
            problems.append(f"no net on {layer}, so its ratio cannot be computed")
    return groups, rows, problems


def summary(groups, nets, old, new, title):
    lines = [title, f"{'layer':8} {'nets':>7} {'median':>8} {'min':>8} {'max':>8}"]
    for layer in LAYERS + ["mixed", "unrouted"]:
        ratios = groups.get(layer, [])
        if ratios:
            lines.append(f"{layer:8} {len(ratios):7d} {statistics.median(ratios):8.5f} {min(ratios):8.5f} {max(ratios):8.5f}")
        elif layer in LAYERS:
            lines.append(f"{layer:8} {0:7d} {'-':>8} {'-':>8} {'-':>8}")
    common = set(old) & set(new)
    old_sum = sum(old[name] for name in common)
    new_sum = sum(new[name] for name in common)
    lines.append(f"all nets: {len(common)}, total {old_sum:.1f} fF original, {new_sum:.1f} fF updated, ratio {new_sum / old_sum:.5f}")
    unwired = [name for name, lengths in nets.items() if not sum(lengths.values()) and name not in old]
    lines.append(f"DEF nets without wiring and not extracted: {len(unwired)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--old", type=Path, required=True, help="SPEF on the original rules")
    parser.add_argument("--new", type=Path, required=True, help="SPEF on the updated rules")
    parser.add_argument("--require", default="", help="layers that must carry a net, such as M2-M7")
    parser.add_argument("--title", default="capacitance ratio, updated over original rules")
    parser.add_argument("--report", type=Path, help="summary table")
    parser.add_argument("--nets", type=Path, help="ratio of each net")
    arguments = parser.parse_args()

    required = layer_range(arguments.require)
    nets = routed_lengths(arguments.def_file)
    old = spef_totals(arguments.old)
    new = spef_totals(arguments.new)
    groups, rows, problems = compare(nets, old, new, required)
    lines = summary(groups, nets, old, new, arguments.title) if rows else []

    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write("net\tlayer\toriginal_fF\tupdated_fF\tratio\n")
            for name, layer, old_value, new_value, ratio in rows:
                handle.write(f"{name}\t{layer}\t{old_value:.6g}\t{new_value:.6g}\t{ratio:.5f}\n")
    lines += [f"FAIL capacitance ratio: {problem}" for problem in problems]
    if not problems:
        measured = ", ".join(layer for layer in LAYERS if groups.get(layer))
        lines.append(f"PASS capacitance ratio: {len(rows)} nets in both extractions, measured on {measured}")
    if arguments.report:
        arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RatioError as error:
        print(f"FAIL capacitance ratio: {error}")
        sys.exit(1)
