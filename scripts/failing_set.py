#!/usr/bin/env python3
"""Groups a failing_set.tcl report: one row for each pair of start and end groups, with the number of endpoints and
the worst slack.  A group is the instance path up to the cell name with lane numbers and bit indexes taken out, so
that both lanes count in one row; a port is a group of its own name."""
import re
import sys


def group(name, port):
    if port:
        return 'port ' + re.sub(r'\[\d+\]$', '', name)
    parts = name.split('.')
    unit = '.'.join(parts[:-1]) or parts[0]
    unit = re.sub(r'g_lane\[\d+\]', 'g_lane[*]', unit)
    unit = re.sub(r'\[\d+\]', '[*]', unit)
    reg = re.sub(r'\[\d+\].*$', '', parts[-1]) if len(parts) > 1 else ''
    reg = re.sub(r'\$.*$', '', reg)
    return unit + (':' + reg if reg else '')


def main(report, out):
    with open(report) as handle:
        text = handle.read()
    point = r'\s+(\S+)\s*\(([^)]*)\)'
    paths = []
    for block in re.split(r'^(?=Startpoint:)', text, flags=re.M)[1:]:
        start = re.match(r'Startpoint:' + point, block)
        end = re.search(r'^Endpoint:' + point, block, flags=re.M)
        slack = re.search(r'^\s+(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)', block, flags=re.M)
        if not (start and end and slack):
            sys.exit('failing set: a path without its start point, end point or slack')
        paths.append((float(slack.group(1)),
                      group(start.group(1), 'port' in start.group(2)),
                      group(end.group(1), 'port' in end.group(2))))
    if not paths:
        sys.exit('failing set: no path in ' + report)
    rows = {}
    for slack, start, end in paths:
        key = (start, end)
        count, worst = rows.get(key, (0, slack))
        rows[key] = (count + 1, min(worst, slack))
    with open(out, 'w') as handle:
        handle.write('worst_ns\tendpoints\tfrom\tto\n')
        for (start, end), (count, worst) in sorted(rows.items(), key=lambda item: item[1][1]):
            handle.write('%.3f\t%d\t%s\t%s\n' % (worst, count, start, end))
    print('failing set: %d endpoints in %d groups, worst %.3f ns' % (len(paths), len(rows), min(p[0] for p in paths)))


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: failing_set.py REPORT OUT.tsv')
    main(sys.argv[1], sys.argv[2])
