#!/usr/bin/env python3
"""Worst setup paths of one mode and corner, by class"""
import argparse
import re
import sys


def instance_of(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else None


def read_timing(path):
    slacks, sinks = [], {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and fields[1] == 'max' and fields[2] != 'recovery':
                slacks.append((float(fields[4]), fields[2], fields[5], fields[6]))
            elif fields[0] == 'sink':
                sinks[instance_of(fields[2])] = (fields[1], float(fields[3]))
    if not slacks:
        sys.exit(f'no setup slack rows in {path}')
    return sorted(slacks), sinks


def read_places(path):
    places, size = {}, {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000
    in_components = False
    with open(path) as file:
        for line in file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        sys.exit(f'no placed components in {path}')
    return places


def classify(kind, start, end, sinks):
    start_inst, end_inst = instance_of(start), instance_of(end)
    if kind == 'latch setup' or 'scan_lockup' in start + end:
        return 'latch'
    if start_inst and 'u_macro' in start_inst:
        return 'SRAM read'
    if end_inst and re.match(r'u_engine\d$', end_inst):
        return 'spine to engine'
    if start_inst and re.match(r'u_engine\d$', start_inst):
        return 'engine to spine'
    if start_inst is None or kind == 'output setup':
        return 'port'
    if start_inst in sinks and end_inst in sinks and sinks[start_inst][0] != sinks[end_inst][0]:
        return 'crossing'
    return 'hub'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--timing', required=True, help="the sign-off timer's sta.tsv of one mode and corner")
    parser.add_argument('--def', dest='def_file', required=True, help='the finished layout')
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--title', required=True)
    args = parser.parse_args()

    slacks, sinks = read_timing(args.timing)
    places = read_places(args.def_file)
    print(f'reading {len(slacks)} setup ends from {args.timing}', file=sys.stderr)

    # One row for each path, with the distance between its two cells
    print(f'.. list-table:: {args.title}')
    print('   :header-rows: 1\n')
    print('   * - Slack (ns)\n     - Start\n     - End\n     - Class\n     - Distance (um)')
    for slack, kind, end, start in slacks[:args.count]:
        start_inst, end_inst = instance_of(start), instance_of(end)
        distance = '-'
        if start_inst in places and end_inst in places:
            (x1, y1), (x2, y2) = places[start_inst], places[end_inst]
            distance = f'{abs(x1 - x2) + abs(y1 - y2):.0f}'
        print(f'   * - {slack:.3f}\n     - ``{start}``\n     - ``{end}``\n     - {classify(kind, start, end, sinks)}'
              f'\n     - {distance}')


if __name__ == '__main__':
    main()
