#!/usr/bin/env python3
"""Windows of the die that an ECO touched, and whether the signoff command's drc draws judged them.

Usage: python3 eco/nonfinite/eco_windows.py BASE_DEF ECO_DEF SIGNOFF_OUT [SIGNOFF_OUT ...]

A window is one of the 20 x 14 windows into which drc divides the die: the die's width over 20 by
its height over 14 (9.590 x 9.797 um on this die). That grid was read from the draws themselves:
each drawn window leaves its clip, drc/windowN.gds (the shapes that reach into the window, kept
whole), and its report, drc/windowN.lyrdb, whose markers (every window of this block holds some of
the rules that stock blocks break) lie in bands of that pitch, starting at the die's origin, at most
about 1.2 um beyond them. A draw's window is placed on the grid by the centre of its markers' extent,
and the script fails if that extent does not lie inside the window grown by HALO on each side, or if
a report has no marker. flow/drc_windows.py, which counts the windows of the base's draws, assumes
10 um windows instead; its counts are estimates with that error.

The ECO touches the window of the origin of every component that the base lacks (logic and fill)
and, for each net whose routing differs between the two DEFs, the windows of every point and segment
of the wires and vias that only one of the two DEFs has. Each SIGNOFF_OUT is the --out folder of a
run with drc. Prints the touched windows, those that no draw judged, and a map (north at the top:
# judged, o touched and judged, X touched and not judged); exits 1 if any touched window is not
judged.
"""
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow'))
from drc_windows import COLUMNS, DIE_HEIGHT, DIE_WIDTH, ROWS  # noqa: E402

PITCH_X = DIE_WIDTH / COLUMNS
PITCH_Y = DIE_HEIGHT / ROWS
HALO = 2.0
MARKER = re.compile(r'\(([\d.]+),([\d.]+);')

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def fail(message):
    print(f'ECO_WINDOWS FAIL: {message}')
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    nets = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not units or not components or not nets:
        fail(f'{path} has no UNITS, COMPONENTS or NETS section')
    scale = float(units.group(1))
    cells = {}
    for entry in components.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry, re.S)
        if match:
            name, master, x, y = match.groups()
            cells[name] = (master, int(x) / scale, int(y) / scale)
    routes = {}
    for entry in nets.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)', entry)
        if not match:
            continue
        wiring = entry.find('+ ROUTED')
        routes[match.group(1)] = entry[wiring:] if wiring >= 0 else ''
    return scale, cells, routes


def window_of(x, y):
    return (min(max(int(x // PITCH_X), 0), COLUMNS - 1), min(max(int(y // PITCH_Y), 0), ROWS - 1))


def windows(folder):
    """The windows that one drc run judged, each placed by its markers' extent."""
    reports = glob.glob(folder + '/drc/window*.lyrdb')
    if not reports:
        fail(f'no drc/window*.lyrdb under {folder}')
    cells = set()
    for report in reports:
        points = MARKER.findall(open(report).read())
        if not points:
            fail(f'{report} has no marker, so its window cannot be placed')
        xs = sorted(float(p[0]) for p in points)
        ys = sorted(float(p[1]) for p in points)
        cell = window_of((xs[0] + xs[-1]) / 2, (ys[0] + ys[-1]) / 2)
        if (xs[0] < cell[0] * PITCH_X - HALO or xs[-1] > (cell[0] + 1) * PITCH_X + HALO
                or ys[0] < cell[1] * PITCH_Y - HALO or ys[-1] > (cell[1] + 1) * PITCH_Y + HALO):
            fail(f'{report}: markers from ({xs[0]}, {ys[0]}) to ({xs[-1]}, {ys[-1]}) do not fit one window '
                 f'of {PITCH_X:.3f} x {PITCH_Y:.3f} um with {HALO} um around it')
        cells.add(cell)
    return len(reports), cells


def wire_elements(wiring):
    """The wiring's elements (each ROUTED or NEW part), whitespace normalised."""
    return {' '.join(part.split()) for part in re.split(r'\bNEW\b|\+ ROUTED', wiring) if part.strip()}


def wire_windows(elements, scale):
    """Windows of every point and of the straight segments between the points of each element."""
    touched = set()
    for path in elements:
        previous = None
        for x_text, y_text in POINT.findall(path):
            x = previous[0] if x_text == '*' else int(x_text) / scale
            y = previous[1] if y_text == '*' else int(y_text) / scale
            if previous is None:
                touched.add(window_of(x, y))
            else:
                steps = int(max(abs(x - previous[0]), abs(y - previous[1])) // min(PITCH_X, PITCH_Y)) + 1
                for step in range(steps + 1):
                    fraction = step / steps
                    touched.add(window_of(previous[0] + (x - previous[0]) * fraction,
                                          previous[1] + (y - previous[1]) * fraction))
            previous = (x, y)
    return touched


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    base_def, eco_def, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    _, base_cells, base_routes = read_def(base_def)
    scale, eco_cells, eco_routes = read_def(eco_def)

    added = {name: entry for name, entry in eco_cells.items() if name not in base_cells}
    removed = [name for name in base_cells if name not in eco_cells]
    rerouted = [name for name, wiring in eco_routes.items() if base_routes.get(name) != wiring]
    touched = {}
    for name, (master, x, y) in added.items():
        touched.setdefault(window_of(x, y), set()).add(name)
    for name in rerouted:
        changed = wire_elements(eco_routes[name]) ^ wire_elements(base_routes.get(name, ''))
        for cell in wire_windows(changed, scale):
            touched.setdefault(cell, set()).add(name)
    if not touched:
        fail('the two DEFs have no added component and no rerouted net')

    judged = set()
    for folder in folders:
        count, cells = windows(folder)
        print(f'{folder}: {count} windows, placed on {len(cells)} cells')
        judged |= cells
    missing = sorted(cell for cell in touched if cell not in judged)
    logic = [name for name, entry in added.items() if not entry[0].startswith(('FILLER', 'DECAP'))]
    print(f'{len(added)} components added ({len(logic)} logic, {len(added) - len(logic)} fill), '
          f'{len(removed)} removed, {len(rerouted)} nets rerouted')
    print(f'{len(touched)} windows touched, {len(touched) - len(missing)} judged, {len(missing)} not judged')
    for cell in sorted(touched):
        state = 'judged' if cell in judged else 'NOT JUDGED'
        names = sorted(touched[cell])
        print(f'  window {cell[0]:2d},{cell[1]:2d} ({cell[0] * PITCH_X:5.1f} {cell[1] * PITCH_Y:5.1f} um) {state:10s} '
              f'{len(names)} items: {" ".join(names[:6])}{" ..." if len(names) > 6 else ""}')
    for row in range(ROWS - 1, -1, -1):
        line = ''
        for column in range(COLUMNS):
            cell = (column, row)
            if cell in touched:
                line += 'o' if cell in judged else 'X'
            else:
                line += '#' if cell in judged else '.'
        print(line)
    if missing:
        print(f'ECO_WINDOWS FAIL: {len(missing)} touched windows not judged')
        sys.exit(1)
    print(f'ECO_WINDOWS PASS: every one of {len(touched)} touched windows judged')


if __name__ == '__main__':
    main()
