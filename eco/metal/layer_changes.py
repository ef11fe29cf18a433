#!/usr/bin/env python3
"""Which wiring layers a metal-only change touched, net by net.

Reads the regular NETS section of two DEF files written by the same flow (the
start and final layouts of a metal change) and counts, for each metal and via
layer, the nets whose wiring on that layer differs. A net counts on a layer
when the set of its wire segments, or of the vias whose cut is on that layer,
is not the same in both files. Special nets (the supply grid) are not read;
the frozen comparison of sign-off holds those.

    python3 eco/metal/layer_changes.py START.def FINAL.def [--list LAYER ...]

Exit status 0 with the table, 2 when either file cannot be read as a DEF with
a NETS section.
"""
import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r'^(?:VIA|via)(\d)(\d)?_?', re.IGNORECASE)


class DefError(Exception):
    pass


def via_cuts(path):
    """Cut layer of each via defined in the DEF's VIAS section."""
    cuts = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('VIAS '):
                inside = True
                continue
            if text.startswith('END VIAS'):
                break
            if inside and text.startswith('- '):
                name = text.split()[1]
                layers = re.search(r'\+ LAYERS \S+ (\S+) \S+', text)
                rect = re.search(r'\+ RECT (V\d)', text)
                if layers:
                    cuts[name] = layers.group(1)
                elif rect:
                    cuts[name] = rect.group(1)
    return cuts


def cut_of(via, cuts):
    if via in cuts:
        return cuts[via]
    match = VIA_NAME.match(via)
    if not match:
        raise DefError(f'via {via} has no known cut layer')
    return f'V{match.group(1)}'


def read_nets(path):
    """Net name -> layer -> set of wiring items on that layer."""
    cuts = via_cuts(path)
    nets = {}
    entries = []
    inside = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if re.match(r'^NETS \d+ ;', text):
                    inside = True
                continue
            if text.startswith('END NETS'):
                ended = True
                break
            if text.startswith('- '):
                entries.append([text])
            elif entries:
                entries[-1].append(text)
            elif text:
                raise DefError(f'{path} line {number}: text before the first net')
    if not inside:
        raise DefError(f'{path} has no NETS section')
    if not ended:
        raise DefError(f'{path} ends inside its NETS section')
    for lines in entries:
        text = ' '.join(lines)
        if not text.endswith(';'):
            raise DefError(f'{path}: net {lines[0].split()[1]} not ended by ";"')
        name = text.split()[1]
        layers = collections.defaultdict(set)
        routed = re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b', text)
        for part in routed[1:]:
            part = re.split(r' \+ (?!ROUTED|FIXED|COVER)', part)[0].rstrip(' ;')
            for element in re.split(r'\bNEW\b', part):
                tokens = element.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                for token in re.findall(r'\([^)]*\)|\S+', ' '.join(tokens[1:])):
                    if token.startswith('('):
                        points.append(token)
                    elif token in ('RECT', 'TAPER', 'VIRTUAL'):
                        points.append(token)
                    elif re.match(r'^-?\d+$', token):
                        points.append(token)
                    else:
                        # a via at the last point
                        where = points[-1] if points else '?'
                        layers[cut_of(token, cuts)].add(f'{token} {where}')
                layers[layer].add(' '.join(points))
        nets[name] = layers
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--list', nargs='*', default=[], help='layers whose changed nets are named')
    args = parser.parse_args()
    try:
        start = read_nets(args.start)
        final = read_nets(args.final)
    except (OSError, DefError) as error:
        print(f'FAIL layer changes: {error}')
        return 2
    changed = collections.defaultdict(list)
    for name in sorted(set(start) | set(final)):
        before = start.get(name, {})
        after = final.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                changed[layer].append(name)
    order = sorted(changed, key=lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == 'V'))
    print(f'nets: {len(start)} in {args.start}, {len(final)} in {args.final}')
    print(f'nets whose wiring changed: {len({n for names in changed.values() for n in names})}')
    for layer in order:
        print(f'{layer:4s} {len(changed[layer]):6d} nets changed')
    for layer in args.list:
        print(f'{layer}: ' + ' '.join(changed.get(layer, [])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
