#!/usr/bin/env python3
"""Which windows of the die the signoff command's drc draws judged, estimated from their markers.

Usage: python3 flow/drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]

Each SIGNOFF_OUT is the --out folder of a signoff run that ran drc (for example one run with
--only drc for each --seed). Every window of a draw leaves a report, drc/windowN.lyrdb, and on this
block every window holds markers of the rules that stock blocks break. The window is taken to be the
10 um cell of the die (20 x 14 cells) that holds the centre of its markers' extent, so the count is an
estimate. This script judges nothing: it prints, for each folder, how many windows it judged and how
many of them no earlier folder had, then the union and a map (north at the top, # judged).
"""
import glob
import re
import sys

DIE_WIDTH, DIE_HEIGHT, WINDOW = 191.808, 137.16, 10.0
COLUMNS, ROWS = 20, 14


def windows(folder):
    cells = set()
    reports = glob.glob(folder + '/drc/window*.lyrdb')
    if not reports:
        sys.exit(f'drc_windows: no drc/window*.lyrdb under {folder}')
    for report in reports:
        points = re.findall(r'\(([\d.]+),([\d.]+);', open(report).read())
        if not points:
            sys.exit(f'drc_windows: {report} has no marker, so its window cannot be placed')
        xs = sorted(float(p[0]) for p in points)
        ys = sorted(float(p[1]) for p in points)
        cells.add((min(int((xs[0] + xs[-1]) / 2 // WINDOW), COLUMNS - 1),
                   min(int((ys[0] + ys[-1]) / 2 // WINDOW), ROWS - 1)))
    return len(reports), cells


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        count, cells = windows(folder)
        print(f'{folder}: {count} windows, placed on {len(cells)} cells, {len(cells - union)} new')
        union |= cells
    print(f'union: {len(union)} of {COLUMNS * ROWS} cells')
    for row in range(ROWS - 1, -1, -1):
        print(''.join('#' if (column, row) in union else '.' for column in range(COLUMNS)))


if __name__ == '__main__':
    main()
