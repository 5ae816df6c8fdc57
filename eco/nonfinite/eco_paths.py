#!/usr/bin/env python3
"""The ECO's own paths and clock arrivals against the base, from eco/nonfinite/measure.sh's files.

Usage: eco_paths.py OUT_DIR ECO_CELLS_CSV

OUT_DIR holds base_* and eco_* endpoint files (slow_func, fast_func, fast_shift) and hold buffer
summaries. Prints the worst setup and hold slack of each file for base and ECO, the worst slack of
the paths that end at or start from an ECO cell's pin, the clock arrival of each new flop against
the flop whose clock net it joined, and the hold buffers of each build. Exits 1 on a missing file,
an unparsed line, or a new flop with no endpoint.
"""
import csv
import sys

FILES = ['slow_func', 'fast_func', 'fast_shift']


def fail(message):
    print(f'ECO_PATHS FAIL: {message}')
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def read_rows(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    if not rows:
        fail(f'{path} has no rows')
    for row in rows:
        try:
            row['slack'] = float(row['slack'])
        except (KeyError, TypeError, ValueError):
            fail(f'{path}: unparsed row {row}')
    return rows


def instance(pin):
    return plain(pin.rsplit('/', 1)[0]) if '/' in pin else ''


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    out, cells_file = sys.argv[1:]
    with open(cells_file) as stream:
        cells = list(csv.DictReader(stream))
    eco = {plain(row['cell']) for row in cells}
    flops = [row for row in cells if row['master'].startswith('SDFH')]
    if not flops:
        fail(f'{cells_file} lists no flop')

    print(f'{"file":<12}{"check":<7}{"base worst":>12}{"ECO worst":>11}{"ECO own paths":>15}{"endpoints":>11}')
    arrivals = {}
    for name in FILES:
        base = read_rows(f'{out}/base_{name}.csv')
        ours = read_rows(f'{out}/eco_{name}.csv')
        for check in ('setup', 'hold'):
            base_worst = min(row['slack'] for row in base if row['check'] == check)
            eco_rows = [row for row in ours if row['check'] == check]
            eco_worst = min(row['slack'] for row in eco_rows)
            own = [row for row in eco_rows if instance(row['endpoint']) in eco or instance(row['start']) in eco]
            own_worst = f'{min(row["slack"] for row in own):.2f}' if own else '-'
            print(f'{name:<12}{check:<7}{base_worst:>12.2f}{eco_worst:>11.2f}{own_worst:>15}{len(own):>11}')
        if name == 'slow_func':
            for row in ours:
                if row['capture'] not in ('', '-'):
                    arrivals[instance(row['endpoint'])] = float(row['capture'])

    print('clock arrival at SS, func (ps, midway between early and late):')
    for row in flops:
        flop, neighbour = plain(row['cell']), plain(row['clock_neighbour'])
        if flop not in arrivals or neighbour not in arrivals:
            fail(f'no timed endpoint at {flop} or {neighbour}')
        print(f'  {flop:<40} {arrivals[flop]:8.2f}   {neighbour:<40} {arrivals[neighbour]:8.2f}   '
              f'{arrivals[flop] - arrivals[neighbour]:+6.2f}')

    for tag in ('base', 'eco'):
        with open(f'{out}/{tag}_hold_buffers.csv') as stream:
            counts = {row['class']: row['count'] for row in csv.DictReader(stream)}
        total = sum(int(value) for key, value in counts.items() if key.startswith('master_'))
        print(f'hold buffers, {tag}: {total}')
    print('ECO_PATHS PASS')


if __name__ == '__main__':
    main()
