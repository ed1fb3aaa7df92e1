#!/usr/bin/env python3
"""Router against sign-off by path class, from the ends that scripts/correlate.tcl writes.

correlate.py --level NAME --signoff DIR [--bound PS] [--table FILE] SESSION.tsv...

DIR is sign-off's timing folder of the level (MODE/CORNER/sta.tsv); each session file is named
LEVEL.MODE.SETUP.tsv, and its rows name their corner. With --bound, exits 1 if the worst slack of
any class in any session lies further than PS from sign-off's.
"""
import argparse
import csv
import os
import sys
from collections import defaultdict

WORST_ENDS = 20


def signoff_sinks(directory, mode, corner):
    path = os.path.join(directory, mode, corner, 'sta.tsv')
    sinks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink':
                sinks[fields[2]] = float(fields[3]) * 1000.0
    if not sinks:
        raise SystemExit(f'correlate: no sink rows in {path}')
    return sinks


def number(text):
    return float(text) if text not in ('', None) else None


def summarize(rows, sinks):
    """Class -> figures of one corner and side."""
    classes = defaultdict(lambda: {'router': None, 'signoff': None, 'router_end': '', 'signoff_end': '', 'ends': []})
    for row in rows:
        slack = float(row['slack'])
        signoff = number(row['signoff_slack'])
        for name in filter(None, row['classes'].split(',')):
            entry = classes[name]
            if entry['router'] is None or slack < entry['router']:
                entry['router'], entry['router_end'] = slack, row['end']
        if signoff is None:
            continue
        for name in filter(None, row['signoff_classes'].split(',')):
            entry = classes[name]
            if entry['signoff'] is None or signoff < entry['signoff']:
                entry['signoff'], entry['signoff_end'] = signoff, row['end']
            entry['ends'].append(row)
    for entry in classes.values():
        ends = sorted(entry['ends'], key=lambda row: float(row['signoff_slack']))[:WORST_ENDS]
        gaps = [float(row['slack']) - float(row['signoff_slack']) for row in ends]
        clock_gaps = []
        for row in ends:
            for pin, mid in ((row['launch_pin'], row['launch_mid']), (row['capture_pin'], row['capture_mid'])):
                if pin in sinks and mid:
                    clock_gaps.append(float(mid) - sinks[pin])
        entry['worst_ends'] = len(ends)
        entry['end_gap_max'] = max((abs(gap) for gap in gaps), default=None)
        entry['end_gap_mean'] = sum(gaps) / len(gaps) if gaps else None
        entry['clock_gap_max'] = max((abs(gap) for gap in clock_gaps), default=None)
        entry['crpr'] = spread(float(row['crpr']) for row in ends)
        entry['uncertainty'] = spread(float(row['uncertainty']) for row in ends)
        entry['checks'] = sorted({row['check'] for row in ends})
    return classes


def spread(values):
    values = sorted(values)
    if not values:
        return '-'
    if values[-1] - values[0] < 0.05:
        return f'{values[0]:.1f}'
    return f'{values[0]:.1f}..{values[-1]:.1f}'


def text(value, digits=1):
    return '-' if value is None else f'{value:+.{digits}f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--bound', type=float)
    parser.add_argument('--table')
    parser.add_argument('sessions', nargs='+')
    options = parser.parse_args()

    lines = []
    failures = []
    table = []
    for session in options.sessions:
        parts = os.path.basename(session).split('.')
        if len(parts) < 4 or parts[-1] != 'tsv':
            raise SystemExit(f'correlate: {session} is not named LEVEL.MODE.SETUP.tsv')
        mode, setup = parts[-3], parts[-2]
        with open(session) as handle:
            rows = list(csv.DictReader((line for line in handle if not line.startswith('#')), delimiter='\t'))
        if not rows:
            raise SystemExit(f'correlate: {session} has no ends')
        by_key = defaultdict(list)
        for row in rows:
            by_key[(row['corner'], row['side'])].append(row)
        for (corner, side), group in sorted(by_key.items()):
            matched = sum(1 for row in group if row['signoff_slack'] != '')
            if matched < 0.99 * len(group):
                raise SystemExit(f'correlate: {session} {corner} {side}: sign-off times {matched} of {len(group)} ends')
            classes = summarize(group, signoff_sinks(options.signoff, mode, corner))
            lines.append(f'{options.level} {mode} {corner} {side}, session {setup}: {len(group)} ends')
            lines.append(f'  {"class":<18} {"router":>8} {"sign-off":>8} {"gap":>6}   '
                         f'{"20 worst: gap max":>17} {"mean":>6} {"clock":>6}  crpr / uncertainty / checks')
            for name, entry in sorted(classes.items()):
                gap = None
                if entry['router'] is not None and entry['signoff'] is not None:
                    gap = entry['router'] - entry['signoff']
                if gap is None or (options.bound is not None and abs(gap) > options.bound):
                    failures.append(f'{mode} {corner} {side} {name} {setup}: gap {text(gap)} ps')
                lines.append(f'  {name:<18} {text(entry["router"]):>8} {text(entry["signoff"]):>8} {text(gap):>6}   '
                             f'{text(entry["end_gap_max"]):>17} {text(entry["end_gap_mean"]):>6} '
                             f'{text(entry["clock_gap_max"], 2):>6}  {entry["crpr"]} / {entry["uncertainty"]} / '
                             f'{",".join(entry["checks"])}')
                table.append([options.level, mode, corner, side, setup, name, text(entry['router']),
                              text(entry['signoff']), text(gap), text(entry['end_gap_max'])])
            lines.append('')
    print('\n'.join(lines))
    if options.table:
        with open(options.table, 'w') as handle:
            handle.write(f'# Generated by scripts/correlate.py (make correlate-{options.level.rsplit("_", 1)[-1]}); do not edit.\n')
            handle.write('\t'.join(['level', 'mode', 'corner', 'side', 'session', 'class', 'router_ps',
                                    'signoff_ps', 'gap_ps', 'worst_ends_gap_max_ps']) + '\n')
            for row in table:
                handle.write('\t'.join(row) + '\n')
    if options.bound is not None:
        if failures:
            print(f'FAIL correlation: {len(failures)} classes beyond {options.bound} ps of sign-off')
            for failure in failures[:40]:
                print('  ' + failure)
            return 1
        print(f'PASS correlation: every class within {options.bound} ps of sign-off')
    return 0


if __name__ == '__main__':
    sys.exit(main())
