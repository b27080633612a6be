#!/usr/bin/env python3
"""Group the paths of a report from scripts/path_classes.tcl by class.

Each endpoint's worst path is put into the first class whose rule matches its
start and end points; a path that no rule takes is counted as 'other' and
printed, so that no failing path goes unseen. For each class the table gives
the endpoints below the bound, the worst slack, and for the worst path its
logic stages, its data time from the launching clock pin and its clock skew
(capture minus launch arrival at the register pins, with the pessimism that
the common part of the tree removes given back; for an input port the launch
is the reference at which its delay counts).

A report that holds no path, or a path block that cannot be read, fails.
"""
import argparse
import re
import sys

# (class, rule): a rule is a function of (start, end, start_kind, end_kind).
# Names are those of the flat netlist, with the partition copy in front at the
# top and in flat timing.
PART = r'(?:u_part_(?:nw|ne|sw|se)/)?'


def has(pattern, name):
    return re.search(pattern, name) is not None


CLASSES = [
    ('scan', lambda s, e, sk, ek: has(r'scan_(in|out)', s + ' ' + e)),
    ('window macro read to register', lambda s, e, sk, ek: has(r'u_slice\d_ram\d\.u_macro', s)),
    ('register to window macro', lambda s, e, sk, ek: has(r'u_slice\d_ram\d\.u_macro', e)),
    ('merge loop', lambda s, e, sk, ek: has(r'u_rmw\.(merge|forward)_', e)),
    ('read-modify-write, other', lambda s, e, sk, ek: has(r'u_rmw\.', s + ' ' + e)),
    ('blur', lambda s, e, sk, ek: has(r'u_blur\.', e)),
    ('normalization divider', lambda s, e, sk, ek: has(r'u_normalize\.', e)),
    ('partition egress', lambda s, e, sk, ek: has(r'u_egress\.', e)),
    ('partition window and schedule', lambda s, e, sk, ek: has(r'u_(window|schedule|credits)\.', e)),
    ('partition ingress', lambda s, e, sk, ek: has(r'u_ingress\.', e)),
    ('bank read to register', lambda s, e, sk, ek: has(r'u_bank_array\.u_bank\d', s)),
    ('register to bank', lambda s, e, sk, ek: has(r'u_bank_array\.u_bank\d', e)),
    ('compositor', lambda s, e, sk, ek: has(r'u_back\.u_comp\.', e) or has(r'u_bank_array\.', e)),
    ('slicer divider', lambda s, e, sk, ek: has(r'u_slicer\.u_divider\.', e)),
    ('slicer', lambda s, e, sk, ek: has(r'u_slicer\.|u_back\.u_depth\.', e)),
    ('output stream', lambda s, e, sk, ek: has(r'u_back\.u_rgb\.', e) or has(r'^m_rgb', e)),
    ('register port and settings', lambda s, e, sk, ek: has(r'^reg_|u_reg_(port|bridge|file)\.', s + ' ' + e)),
    ('spine stations and frame queue', lambda s, e, sk, ek: has(r'u_(station|decode|frame_queue)\.', e)),
    ('input streams', lambda s, e, sk, ek: has(r'^s_(splat|depth)|u_splat_in\.', s + ' ' + e)),
    ('resets', lambda s, e, sk, ek: has(r'reset|rst_n', s + ' ' + e)),
    ('partition outputs', lambda s, e, sk, ek: ek.startswith('output port')),
]

BOUNDARY = re.compile(r'^(u_part_(?:nw|ne|sw|se))/')


def read_paths(path):
    text = open(path).read()
    heads = {}
    for side in ('max', 'min'):
        match = re.search(r'^worst %s worst slack %s (\S+)' % (side, side), text, re.M)
        count = re.search(r'^violations %s (\d+)' % side, text, re.M)
        if not match or not count:
            raise SystemExit('FAIL %s: no worst %s slack in its head' % (path, side))
        heads[side] = (match.group(1), int(count.group(1)))
    paths = []
    for block in re.split(r'\n(?=Startpoint: )', text):
        if not block.startswith('Startpoint: '):
            continue
        start = re.match(r'Startpoint: (\S+)\s*\n?\s*\(([^)]*)\)', block)
        end = re.search(r'^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)', block, re.M)
        kind = re.search(r'^Path Type: (max|min)', block, re.M)
        slack = re.search(r'^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)', block, re.M)
        if not (start and end and kind and slack):
            raise SystemExit('FAIL %s: a path block could not be read:\n%s' % (path, block[:400]))
        lines = block.split('\n')
        # Launch half: up to the data arrival line; capture half after it.
        arrival_index = next((i for i, l in enumerate(lines) if 'data arrival time' in l), None)
        if arrival_index is None:
            raise SystemExit('FAIL %s: a path without a data arrival time' % path)
        launch_clock = None
        stages = 0
        data_start = None
        for line in lines[:arrival_index]:
            m = re.match(r'^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)', line)
            if not m:
                continue
            pin, cell = m.group(3), m.group(4)
            if launch_clock is None and re.search(r'/(CLK|rclk|wclk|clk)$', pin) and not cell.startswith(('BUF', 'ICG', 'INV')):
                launch_clock = float(m.group(2))
                data_start = launch_clock
                continue
            if launch_clock is not None and not pin.endswith(('/D', '/SI', '/SE')):
                stages += 1
        capture_clock = None
        for line in lines[arrival_index:]:
            m = re.match(r'^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)', line)
            if m and re.search(r'/(CLK|rclk|wclk|clk)$', m.group(3)) and not m.group(4).startswith(('BUF', 'ICG', 'INV')):
                capture_clock = float(m.group(2))
        crpr = re.search(r'^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism', '\n'.join(lines[arrival_index:]), re.M)
        period = re.search(r'^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)', '\n'.join(lines[arrival_index:]), re.M)
        arrival = float(lines[arrival_index].split()[0])
        paths.append({
            'start': start.group(1), 'start_kind': start.group(2),
            'end': end.group(1), 'end_kind': end.group(2),
            'side': kind.group(1), 'slack': float(slack.group(1)),
            # A slack that rounds to 0.0 is still a violation where the timer says so.
            'negative': slack.group(2) == 'VIOLATED',
            'stages': stages,
            'data': None if data_start is None else arrival - data_start,
            'skew': None if (launch_clock is None or capture_clock is None or period is None)
            else capture_clock - float(period.group(2)) - launch_clock + (float(crpr.group(1)) if crpr else 0.0),
        })
    return heads, paths


def classify(path):
    start, end = path['start'], path['end']
    local_start = BOUNDARY.sub('', start)
    local_end = BOUNDARY.sub('', end)
    for name, rule in CLASSES:
        if rule(local_start, local_end, path['start_kind'], path['end_kind']):
            level = 'partition' if BOUNDARY.match(end) or BOUNDARY.match(start) else None
            return name, level
    return 'other', None


def crossing(path):
    """The copies a path enters or leaves at the top."""
    a = BOUNDARY.match(path['start'])
    b = BOUNDARY.match(path['end'])
    if a and b and a.group(1) == b.group(1):
        return 'inside ' + a.group(1)
    if b and not a:
        return 'top to ' + b.group(1)
    if a and not b:
        return a.group(1) + ' to top'
    if a and b:
        return a.group(1) + ' to ' + b.group(1)
    return 'top'


def fmt(value):
    return '-' if value is None else '%.1f' % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--title', default='')
    parser.add_argument('--side', choices=['max', 'min'], default='max')
    parser.add_argument('--bound', type=float, default=0.0, help='count endpoints below this slack, ps')
    args = parser.parse_args()

    heads, paths = read_paths(args.report)
    chosen = [p for p in paths if p['side'] == args.side and (p['slack'] < args.bound or p['negative'])]
    worst, violations = heads[args.side]
    failing = sum(1 for p in paths if p['side'] == args.side and p['negative'])
    if failing != violations:
        print('FAIL %s: the head counts %d violations, the paths %d' % (args.report, violations, failing))
        return 1
    groups = {}
    for p in chosen:
        name, _ = classify(p)
        groups.setdefault(name, []).append(p)

    print('%s: worst %s slack %s ps, %d endpoints below 0, %d below %.0f ps'
          % (args.title or args.report, args.side, worst, violations, len(chosen), args.bound))
    header = ('Class', 'Endpoints', 'Worst', 'Start of the worst', 'End of the worst', 'Where', 'Stages', 'Data', 'Skew')
    rows = []
    for name, _ in CLASSES + [('other', None)]:
        if name not in groups:
            continue
        group = sorted(groups[name], key=lambda p: p['slack'])
        w = group[0]
        rows.append((name, str(len(group)), fmt(w['slack']), w['start'], w['end'], crossing(w),
                     str(w['stages']), fmt(w['data']), fmt(w['skew'])))
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print('  '.join(cell.ljust(widths[i]) for i, cell in enumerate(row)).rstrip())
    if 'other' in groups:
        for p in groups['other'][:10]:
            print('unclassed: %s -> %s %.1f' % (p['start'], p['end'], p['slack']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
