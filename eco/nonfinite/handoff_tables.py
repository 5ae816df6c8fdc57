#!/usr/bin/env python3
"""Tables of the ECO'd block's hand-off figures against its base, for doc/integration.rst.

Usage: python3 eco/nonfinite/handoff_tables.py GRADE BASE_FLOW ECO_FLOW

GRADE is 900 or 1000. BASE_FLOW and ECO_FLOW are the base's and the ECO's build folders (build/flow
and build/flow/nonfinite, or build/flow-1000 and build/flow-1000/nonfinite). The script reads, for
each, the report.json of its sign-off run (build/signoff/NAME) and the log of the views read-back
that the own checks ran on it (build/signoff_checks[SUFFIX]/views.log), and prints the tables of the
integration notes' section on release 1.3 as reStructuredText: the interfaces' slack in mode func
at SS and FF, scan_en in mode shift to the clk and to the pclk endpoints, and the clock, power and
IR figures of sign-off. The tables in doc/integration.rst are this script's output, pasted in. A
missing file, figure or SLACK line is a failure: nothing is left blank.
"""
import json
import os
import re
import subprocess
import sys

INTERFACES = [
    ('s_mat inputs', 's_mat_in'), ('s_mat_tready', 's_mat_out'),
    ('s_x inputs', 's_x_in'), ('s_x_tready', 's_x_out'),
    ('m_res outputs', 'm_res_out'), ('m_res_tready', 'm_res_in'),
    ('APB inputs', 'apb_in'), ('APB outputs', 'apb_out'),
    ('scan_in', 'scan_in'), ('scan_out', 'scan_out'), ('rst_n, presetn', 'resets'),
]
SLACK = re.compile(r'^SLACK (\w+) (\w+) (\S+) setup (\S+) hold (\S+)$')


def fail(message):
    print(f'HANDOFF_TABLES FAIL: {message}')
    sys.exit(1)


def grade_value(grade, key):
    try:
        return subprocess.run(['flow/grade.sh', grade, key], check=True, capture_output=True,
                              text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f'flow/grade.sh {grade} {key}: {error}')


def read_views(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    if 'READBACK PASS' not in lines:
        fail(f'{path} has no READBACK PASS')
    slacks = {}
    for line in lines:
        match = SLACK.match(line.strip())
        if match:
            mode, corner, name, setup, hold = match.groups()
            slacks[(mode, corner, name)] = (setup, hold)
    if not slacks:
        fail(f'{path} has no SLACK line')
    return slacks


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f'cannot read {path}: {error}')
    if report.get('verdict') != 'pass' and 'PASS' not in str(report.get('verdict')).upper():
        fail(f'{path}: verdict {report.get("verdict")!r}, not a pass')
    return report


def slack(slacks, key, which, path):
    if key not in slacks:
        fail(f'{path}: no SLACK line for {" ".join(key)}')
    value = slacks[key][0 if which == 'setup' else 1]
    if value == 'none':
        return 'none'
    try:
        return f'{float(value):+.1f}'
    except ValueError:
        fail(f'{path}: SLACK {" ".join(key)} {which} reads {value!r}')


def figure(report, name, path, scale=1.0, digits=1):
    figures = report.get('figures', {})
    if name not in figures:
        fail(f'{path}: no figure {name}')
    return f'{figures[name] * scale:.{digits}f}'


def table(header, rows):
    out = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        out.append(f'   * - {row[0]}')
        out.extend(f'     - {cell}' for cell in row[1:])
    return '\n'.join(out)


def main():
    if len(sys.argv) != 4:
        fail('usage: handoff_tables.py GRADE BASE_FLOW ECO_FLOW')
    grade, base_flow, eco_flow = sys.argv[1:]
    name = grade_value(grade, 'name')
    suffix = grade_value(grade, 'suffix')
    builds = {
        'base': (f'build/signoff/{name}/report.json', f'build/signoff_checks{suffix}/views.log'),
        'eco': (f'build/signoff/{name}-nonfinite/report.json',
                f'build/signoff_checks{suffix}-nonfinite/views.log'),
    }
    for folder in (base_flow, eco_flow):
        if not os.path.isfile(os.path.join(folder, 'final.odb')):
            fail(f'{folder} has no final.odb')
    reports = {key: read_report(paths[0]) for key, paths in builds.items()}
    views = {key: read_views(paths[1]) for key, paths in builds.items()}

    rows = []
    for label, key in INTERFACES:
        row = [label]
        for corner, which in (('SS', 'setup'), ('FF', 'setup'), ('SS', 'hold'), ('FF', 'hold')):
            base = slack(views['base'], ('func', corner, key), which, builds['base'][1])
            eco = slack(views['eco'], ('func', corner, key), which, builds['eco'][1])
            row.append(f'{eco} ({base})')
        rows.append(row)
    print(f'Port slack in mode func, ECO (base), ps, grade {grade}:')
    print()
    print(table(['Interface', 'Setup SS', 'Setup FF', 'Hold SS', 'Hold FF'], rows))
    print()
    rows = []
    for clock in ('clk', 'pclk'):
        row = [f'scan_en to {clock} endpoints, mode shift']
        for corner, which in (('SS', 'setup'), ('FF', 'setup'), ('SS', 'hold'), ('FF', 'hold')):
            base = slack(views['base'], ('shift', corner, f'scan_en_{clock}'), which, builds['base'][1])
            eco = slack(views['eco'], ('shift', corner, f'scan_en_{clock}'), which, builds['eco'][1])
            row.append(f'{eco} ({base})')
        rows.append(row)
    print(table(['Port', 'Setup SS', 'Setup FF', 'Hold SS', 'Hold FF'], rows))
    print()
    rows = []
    for label, key, scale, digits in FIGURES:
        rows.append([label,
                     figure(reports['eco'], key, builds['eco'][0], scale, digits),
                     figure(reports['base'], key, builds['base'][0], scale, digits)])
    print(table([f'Sign-off figure, grade {grade}', 'ECO', 'Base'], rows))


# (label, report.json figure, scale, digits)
FIGURES = [
    ('Setup slack, func, SS (ps)', 'setup_slack_ns', 1000.0, 3),
    ('Hold slack, worst corner (ps)', 'hold_slack_ns', 1000.0, 3),
    ('Power on the workload at TT (mW)', 'power_mw', 1.0, 4),
    ('Cell area (um2)', 'cell_area_um2', 1.0, 2),
    ('Wire length (um)', 'wire_length_um', 1.0, 0),
]

if __name__ == '__main__':
    main()
