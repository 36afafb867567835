#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equiv_points.py
# Holds eqcheck's open compare points to an expected list
# ------------------------------------------------------------------------------

"""Reads the JSON report and the log of an eqcheck job run with
registers: paired and search: points, and compares every point that
differs or is not decided with the expected list.

An expected line holds a point, a tab and its cause. A range such as
held_addr[2:11] stands for each of its bits. Names are compared without
the cell tag of a register ($_DFFE_PN0P_).

The check fails (exit 1) where a point differs or is open and is not
listed, where a listed point was proven, where the run did not end in a
listing of its points, or where the listing and the report disagree.

usage: equiv_points.py REPORT.json RUN.log CUTS.tsv EXPECTED.txt OUT.rpt
"""

import json
import re
import sys

TAG = re.compile(r'\$_[A-Z0-9_]+_(?=:|$)')
RANGE = re.compile(r'\[(\d+):(\d+)\]')
VERDICT = re.compile(r'Verdict: (\S+) \(exit (\d+)\): (.*)$')
LEFT = re.compile(r'(\d+) compare points seem to differ and (\d+) are not decided')


def expand(pattern):
    match = RANGE.search(pattern)
    if not match:
        return [pattern]
    first, last = sorted((int(match.group(1)), int(match.group(2))))
    return [name for bit in range(first, last + 1)
            for name in expand(pattern[:match.start()] + '[%d]' % bit + pattern[match.end():])]


def read_expected(path):
    expected = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip('\n')
        if not line.strip() or line.startswith('#'):
            continue
        if '\t' not in line:
            sys.exit('%s:%d: a point and its cause must be parted by a tab' % (path, number))
        pattern, cause = line.split('\t', 1)
        for point in expand(pattern.strip()):
            expected[point] = cause.strip()
    return expected


def main():
    report_path, log_path, cuts_path, expected_path, out_path = sys.argv[1:6]
    report = json.load(open(report_path))
    expected = read_expected(expected_path)
    cuts = [line.rstrip('\n').split('\t') for line in open(cuts_path) if line.strip()]
    problems = []

    verdict = None
    for line in open(log_path):
        match = VERDICT.search(line)
        if match:
            verdict = match.groups()
    if verdict is None:
        problems.append('the run gave no verdict')
        verdict = ('NONE', '-', '')
    name, code, why = verdict

    compare = report.get('designs', [{}])[0].get('compare_points', {})
    total = compare.get('common', 0)
    diagnosis = report.get('diagnosis') or {}
    differing = sorted({TAG.sub('', item['golden']) for item in diagnosis.get('failing', [])})
    open_points = sorted({TAG.sub('', str(item.get('golden', item))) for item in diagnosis.get('open', [])})

    # The listing must be whole: the counts of the verdict against the lists
    left = LEFT.search(why)
    if code == '0':
        if differing or open_points:
            problems.append('a pass that lists points')
    elif not left:
        problems.append('the run did not end in a listing of its compare points (%s, exit %s)' % (name, code))
    else:
        if int(left.group(1)) != len(differing):
            problems.append('%s points differ by the verdict, %d by the report' % (left.group(1), len(differing)))
        if int(left.group(2)) != len(open_points):
            problems.append('%s points are open by the verdict, %d by the report' % (left.group(2), len(open_points)))
    if diagnosis.get('unmatched'):
        problems.append('%d registers have no partner' % len(diagnosis['unmatched']))

    unexpected = [point for point in differing + open_points if point not in expected]
    proven = sorted(set(expected) - set(differing) - set(open_points))
    for point in unexpected:
        problems.append('not expected: %s' % point)
    for point in proven:
        problems.append('expected but proven: %s' % point)

    with open(out_path, 'w') as out:
        out.write('Verdict          %s (exit %s)\n' % (name, code))
        out.write('Compare points   %d\n' % total)
        out.write('Proven           %d\n' % (total - len(differing) - len(open_points)))
        out.write('Differing        %d\n' % len(differing))
        out.write('Not decided      %d\n' % len(open_points))
        out.write('Cut registers    %d\n' % len(cuts))
        out.write('\nRegisters without a namesake, cut to inputs\n')
        for port, side, register in cuts:
            out.write('  %-10s %-45s %s\n' % (side, register, port))
        out.write('\nDiffering points\n')
        for point in differing:
            out.write('  %-45s %s\n' % (point, expected.get(point, 'NOT EXPECTED')))
        out.write('\nPoints not decided\n')
        for point in open_points:
            out.write('  %-45s %s\n' % (point, expected.get(point, 'NOT EXPECTED')))
        out.write('\nProblems\n')
        for problem in problems or ['none']:
            out.write('  %s\n' % problem)
        out.write('\nRESULT %s\n' % ('FAIL' if problems else 'PASS'))

    print('%d compare points: %d proven, %d differing, %d not decided; %s'
          % (total, total - len(differing) - len(open_points), len(differing), len(open_points),
             'FAIL' if problems else 'every one expected'))
    for problem in problems[:20]:
        print('  ' + problem)
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
