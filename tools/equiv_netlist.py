#!/usr/bin/env python3
"""Copy of a routed or synthesized netlist for eqcheck."""

import argparse
import re
import sys

PHYSICAL_CELLS = r'(FILLER|TAPCELL|DECAP)\w*'


def fail(message):
    print(f'FAIL equivalence netlist: {message}')
    sys.exit(1)


def remove_output(text, top, port):
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
    if not header:
        fail(f'no module {top}')
    ports = [name.strip() for name in header.group(1).split(',')]
    if ports.count(port) != 1:
        fail(f'port {port} is not in the port list of {top}')
    ports.remove(port)
    text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]

    # The drivers stay, on a plain wire of the same width
    declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
    text, count = declaration.subn(lambda match: f'{match.group(1)}wire{match.group(2)}{port};', text)
    if count != 1:
        fail(f'{count} declarations of the output {port}')
    return text


def drop_physical(text):
    # Fill and tap cells have no pins and no Liberty entry
    pattern = re.compile(r'^[ \t]*' + PHYSICAL_CELLS + r'[ \t]+\S+[ \t]*\(\s*\)\s*;[ \t]*\n', re.M)
    text, count = pattern.subn('', text)
    left = re.search(r'^[ \t]*' + PHYSICAL_CELLS + r'[ \t]+(\S+)', text, re.M)
    if left:
        fail(f'physical cell {left.group(2)} has connections')
    return text, count


def cells_by_output(text):
    instance = re.compile(r'^[ \t]*(\w+)[ \t]+(\S+)[ \t]*\((.*?)\);', re.M | re.S)
    pin = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
    drivers = {}
    for match in instance.finditer(text):
        pins = dict(pin.findall(match.group(3)))
        if 'Y' in pins:
            drivers[pins['Y']] = (match.group(1), match.group(2), pins)
    return drivers


def and_to_or(text, target):
    # The target is an AND2 instance, or an output bit behind which an AND2
    # stands, through buffers, so that it is found again after a rebuild
    name = target
    if not re.search(r'^[ \t]*AND2x\d+_ASAP7_75t_\w+[ \t]+' + re.escape(target) + r'[ \t]*\(', text, re.M):
        drivers = cells_by_output(text)
        net = target
        while net in drivers and re.match(r'(BUF|HB)', drivers[net][0]):
            net = drivers[net][2].get('A')
        if net not in drivers or not drivers[net][0].startswith('AND2'):
            fail(f'no AND2 instance {target}, nor one behind the net {target}')
        name = drivers[net][1]

    cell = re.compile(r'^([ \t]*)AND2(x\d+_ASAP7_75t_\w+)([ \t]+' + re.escape(name) + r'[ \t]*\()', re.M)
    match = cell.search(text)
    print(f'fault: {name} made OR2{match.group(2)} from AND2{match.group(2)}')
    return text[:match.start()] + f'{match.group(1)}OR2{match.group(2)}{match.group(3)}' + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('copy')
    parser.add_argument('--top', required=True)
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--fault', help='AND2 instance, or output bit behind one, to make an OR2')
    options = parser.parse_args()

    try:
        with open(options.netlist) as source:
            text = source.read()
    except OSError as error:
        fail(str(error))

    for port in options.remove_port:
        text = remove_output(text, options.top, port)
    text, dropped = drop_physical(text)
    if options.fault:
        text = and_to_or(text, options.fault)

    with open(options.copy, 'w') as copy:
        copy.write(text)
    removed = ' '.join(options.remove_port) or 'no output'
    print(f'netlist copy: {removed} removed, {dropped} fill and tap cells dropped')


if __name__ == '__main__':
    main()
