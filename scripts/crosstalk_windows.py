#!/usr/bin/env python3
import argparse
import math
import re
import sys

# a quiet net keeps its couplings grounded, a net that switches at any time overlaps every window
QUIET = 'quiet'
ALWAYS = 'always'


def fail(text):
    print('crosstalk-windows: FAIL %s' % text)
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def read_windows(path, resets):
    clocks = {}
    nets = {}
    sources = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'clock':
                clocks[fields[1]] = (float(fields[2]), fields[3] == 'sync')
            elif fields[0] == 'reset_source':
                sources.append((fields[1], fields[2]))
            elif fields[0] == 'net':
                groups = fields[3:]
                if len(groups) % 4:
                    fail('unparsed window line in %s: %s' % (path, line.strip()))
                nets[plain(fields[1])] = (fields[2], [(groups[i], groups[i + 1], float(groups[i + 2]), float(groups[i + 3]))
                                                      for i in range(0, len(groups), 4)])
            else:
                fail('unparsed line in %s: %s' % (path, line.strip()))
    if not clocks or not nets:
        fail('%s holds no clocks or no nets' % path)

    # base period: least common multiple of the synchronous periods, in ps
    periods = [round(period * 1000) for period, sync in clocks.values() if sync]
    base = 1
    for period in periods:
        base = base * period // math.gcd(base, period)
    base /= 1000.0
    for name, (period, sync) in clocks.items():
        if sync and abs(base / period - round(base / period)) > 1e-6:
            fail('clock %s of %.3f ns does not divide the base period %.3f ns' % (name, period, base))

    windows = {}
    kinds = {}
    for name, (kind, groups) in nets.items():
        kinds[name] = kind
        if kind == 'constant' or (kind == 'reset' and resets == 'quiet'):
            windows[name] = QUIET
        elif not groups:
            windows[name] = ALWAYS
            kinds[name] = kind + ' untimed'
        else:
            intervals = []
            for clock, mark, early, late in groups:
                if clock not in clocks or not clocks[clock][1]:
                    intervals = ALWAYS
                    break
                spread = spread_window(early, late, clocks[clock][0], base)
                if spread == ALWAYS:
                    intervals = ALWAYS
                    break
                intervals.extend(spread)
            windows[name] = intervals if intervals == ALWAYS else merge(intervals)
    return base, clocks, windows, kinds, sources


def spread_window(early, late, period, base):
    if late - early >= period:
        return ALWAYS
    start = early % period
    end = start + late - early
    found = []
    for cycle in range(round(base / period)):
        low, high = start + cycle * period, end + cycle * period
        if high <= base:
            found.append((low, high))
        else:
            found.append((low, base))
            found.append((0.0, high - base))
    return found


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def overlap(first, second):
    if first == QUIET or second == QUIET:
        return False
    if first == ALWAYS or second == ALWAYS:
        return True
    for low, high in first:
        for other_low, other_high in second:
            if low <= other_high and other_low <= high:
                return True
    return False


def describe(window):
    if window in (QUIET, ALWAYS):
        return window
    return ' '.join('%.2f-%.2f' % interval for interval in window)


def read_spef(path):
    with open(path) as file:
        lines = file.read().split('\n')
    names = {}
    owner = {}
    index = 0
    while index < len(lines) and not lines[index].startswith(('*NAME_MAP', '*D_NET')):
        index += 1
    if index < len(lines) and lines[index].startswith('*NAME_MAP'):
        index += 1
    while index < len(lines) and not lines[index].startswith('*D_NET'):
        fields = lines[index].split()
        if len(fields) == 2 and fields[0].startswith('*'):
            names[fields[0]] = plain(fields[1])
        index += 1
    first = index

    # every pin and port belongs to the net whose connection section names it
    net = None
    section = None
    for line in lines[first:]:
        if line.startswith('*D_NET'):
            net = line.split()[1]
            section = None
        elif line.startswith('*CONN'):
            section = 'conn'
        elif line.startswith('*CAP') or line.startswith('*RES') or line.startswith('*END'):
            section = None
        elif section == 'conn' and (line.startswith('*P ') or line.startswith('*I ')):
            owner[line.split()[1]] = net
    return lines, first, names, owner


def node_net(node, owner):
    if node in owner:
        return owner[node]
    # internal nodes are NET:INDEX, with the net by its map index or, in a file without a map, by name
    match = re.match(r'(.+):\d+$', node)
    if match:
        return match.group(1)
    return None


def scale(arguments):
    base, clocks, windows, kinds, sources = read_windows(arguments.windows, arguments.resets)
    lines, first, names, owner = read_spef(arguments.spef)

    def window(net):
        name = names.get(net, plain(net))
        if name not in windows:
            fail('net %s of %s has no window from the timer' % (name, arguments.spef))
        return windows[name]

    late = lines[:first]
    early = lines[:first]
    couplings = {}
    counts = {'overlap': 0, 'apart': 0, 'quiet': 0}
    values = {'overlap': 0.0, 'apart': 0.0, 'quiet': 0.0}
    net = None
    section = None
    for line in lines[first:]:
        if line.startswith('*D_NET'):
            net = line.split()[1]
            section = None
        elif line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith('*RES') or line.startswith('*END'):
            section = None
        elif section == 'cap' and line.strip():
            fields = line.split()
            if len(fields) == 4:
                ends = [node_net(fields[1], owner), node_net(fields[2], owner)]
                if net not in ends or None in ends:
                    fail('unparsed coupling in %s: %s' % (arguments.spef, line))
                other = ends[1] if ends[0] == net else ends[0]
                own_window, other_window = window(net), window(other)
                value = float(fields[3])
                if own_window == QUIET or other_window == QUIET:
                    kind = 'quiet'
                elif overlap(own_window, other_window):
                    kind = 'overlap'
                else:
                    kind = 'apart'
                counts[kind] += 1
                values[kind] += value
                entry = couplings.setdefault(net, {})
                entry[(other, kind)] = entry.get((other, kind), 0.0) + value
                if kind == 'overlap':
                    late.append('%s %s %s %g' % (fields[0], fields[1], fields[2], 2 * value))
                    early.append('%s %s %s 0' % (fields[0], fields[1], fields[2]))
                    continue
            elif len(fields) != 3:
                fail('unparsed capacitance in %s: %s' % (arguments.spef, line))
        late.append(line)
        early.append(line)
    if not sum(counts.values()):
        fail('%s holds no coupling capacitance' % arguments.spef)
    with open(arguments.late, 'w') as file:
        file.write('\n'.join(late))
    with open(arguments.early, 'w') as file:
        file.write('\n'.join(early))

    # coupling of each net by the kind of its neighbour, largest overlapping neighbours first (fF)
    with open(arguments.couplings, 'w') as file:
        file.write('base\t%.3f\n' % base)
        for name, kind in sorted(sources):
            file.write('reset_source\t%s\t%s\n' % (name, kind))
        for net, entry in couplings.items():
            name = names.get(net, plain(net))
            total = {kind: 1000 * sum(value for (other, k), value in entry.items() if k == kind) for kind in counts}
            ranked = sorted(((1000 * value, names.get(other, plain(other)), kind) for (other, kind), value in entry.items()),
                            reverse=True)
            file.write('\t'.join(['net', name, kinds[name], describe(windows[name]),
                                  '%.3f' % total['overlap'], '%.3f' % total['apart'], '%.3f' % total['quiet']] +
                                 ['%s:%s:%.3f' % (other, kind, value) for value, other, kind in ranked[:8]]) + '\n')

    tally = {}
    for name, kind in kinds.items():
        tally[kind] = tally.get(kind, 0) + 1
    print('windows: base period %.3f ns, %s' % (base, ', '.join('%d %s' % (count, kind) for kind, count in sorted(tally.items()))))
    print('windows: reset trees from %s' % ', '.join(name for name, kind in sorted(sources)))
    print('windows: %d couplings (%.1f pF) overlap, %d (%.1f pF) apart, %d (%.1f pF) quiet' % (
        counts['overlap'], values['overlap'], counts['apart'], values['apart'], counts['quiet'], values['quiet']))


# probe nets, the most coupled net of each kind of neighbour
def probes(arguments):
    best = {}
    with open(arguments.couplings) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'net':
                continue
            for column, kind in ((4, 'overlap'), (5, 'apart'), (6, 'quiet')):
                value = float(fields[column])
                others = sum(float(fields[c]) for c in (4, 5, 6) if c != column)
                if value > 5 and others < value and (kind not in best or value > best[kind][0]):
                    best[kind] = (value, fields[1])
    for kind in sorted(best):
        print(best[kind][1])


def read_table(path, view):
    endpoints = {}
    points = {}
    capacitance = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'endpoint' and fields[1] == view:
                _, _, side, check, launch, capture, slack, endpoint, start = fields
                key = (side, endpoint)
                if key not in endpoints or float(slack) < endpoints[key][0]:
                    endpoints[key] = (float(slack), check, launch, capture, start)
            elif fields[0] == 'point':
                points.setdefault((fields[1], fields[2], fields[3]), []).append((fields[4], fields[5], float(fields[7])))
            elif fields[0] == 'capacitance':
                capacitance[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    return endpoints, points, capacitance


def read_couplings(path):
    nets = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'net':
                nets[fields[1]] = fields[2:]
    return nets


def report(arguments):
    rows = []
    groups = {}
    causes = []
    probed = []
    for session in arguments.session:
        mode, corner = session.split(':')
        main = '%s/%s_%s.tsv' % (arguments.tables, mode, corner)
        windowed = '%s/window_%s_%s.tsv' % (arguments.windows, mode, corner)
        try:
            grounded = read_table(main, 'grounded')[0]
            bound = read_table(main, 'bound')[0]
            window, points, capacitance = read_table(windowed, 'window')
            couplings = read_couplings('%s/couplings_%s_%s.tsv' % (arguments.windows, mode, corner))
        except OSError as error:
            fail(str(error))
        if not grounded or set(grounded) != set(bound) or set(grounded) != set(window):
            fail('%s %s: the grounded, bound and window views time different endpoints' % (mode, corner))

        # Each probe's total capacitance must move by exactly its overlapping coupling, up and down,
        # within the rounding of the timer's report.
        read_back = 0
        for (view, net), (low, high) in capacitance.items():
            if view != 'window' or net not in couplings or ('grounded', net) not in capacitance:
                continue
            read_back += 1
            overlapping = float(couplings[net][2])
            ground_low, ground_high = capacitance[('grounded', net)]
            if abs(high - ground_high - overlapping) > 0.02 + 0.001 * ground_high or \
                    abs(ground_low - low - overlapping) > 0.02 + 0.001 * ground_low:
                fail('%s %s: %s reads %.2f to %.2f fF in the window view, %.2f to %.2f fF grounded, '
                     'with %.2f fF of overlapping coupling' % (mode, corner, net, low, high, ground_low, ground_high,
                                                               overlapping))
            probed.append('%s %s %s %.2f to %.2f fF, grounded %.2f to %.2f fF, %.2f fF overlapping' % (
                mode, corner, net, low, high, ground_low, ground_high, overlapping))
        if not read_back:
            fail('%s %s: no net of %s was read back in both views' % (mode, corner, windowed))

        for key, (slack, check, launch, capture, start) in bound.items():
            side, endpoint = key
            group = (mode, corner, side, check, launch, capture)
            entry = groups.setdefault(group, {'grounded': math.inf, 'bound': math.inf, 'window': math.inf,
                                              'bound_fail': 0, 'window_fail': 0, 'worst': ''})
            entry['grounded'] = min(entry['grounded'], grounded[key][0])
            entry['bound'] = min(entry['bound'], slack)
            if window[key][0] < entry['window']:
                entry['window'] = window[key][0]
                entry['worst'] = endpoint
            entry['bound_fail'] += slack < 0
            entry['window_fail'] += window[key][0] < 0
            if slack < 0:
                rows.append(group + (endpoint, grounded[key][0], slack, window[key][0]))
            if window[key][0] < 0:
                causes.append(cause(mode, corner, side, endpoint, start, grounded[key][0], window[key][0], points,
                                    couplings))

    with open(arguments.out, 'w') as file:
        header = ['mode', 'corner', 'side', 'check', 'launch', 'capture', 'endpoint', 'grounded', 'bound', 'window']
        file.write('\t'.join(header) + '\n')
        for row in sorted(rows, key=lambda row: (row[:6], row[9], row[6])):
            file.write('\t'.join(row[:7]) + '\t%.4f\t%.4f\t%.4f\n' % row[7:])
        for group, entry in sorted(groups.items()):
            if entry['bound_fail']:
                file.write('\t'.join(group) + '\tgroup %d %d\t%.4f\t%.4f\t%.4f\n' % (
                    entry['bound_fail'], entry['window_fail'], entry['grounded'], entry['bound'], entry['window']))

    print('%-5s %-12s %-4s %-12s %-9s %-9s %9s %9s %9s %6s %6s' % (
        'mode', 'corner', 'side', 'check', 'launch', 'capture', 'grounded', 'bound', 'window', 'bound', 'window'))
    for group, entry in sorted(groups.items()):
        if entry['bound_fail']:
            print('%-5s %-12s %-4s %-12s %-9s %-9s %9.3f %9.3f %9.3f %6d %6d' % (
                group + (entry['grounded'], entry['bound'], entry['window'], entry['bound_fail'], entry['window_fail'])))
    for line in probed:
        print('annotation ' + line)
    for line in causes:
        print(line)
    failing = sum(entry['window_fail'] for entry in groups.values())
    bound_failing = sum(entry['bound_fail'] for entry in groups.values())
    print('%d endpoint checks fail the bound, %d the windows' % (bound_failing, failing))
    if failing:
        worst = min(groups.items(), key=lambda item: item[1]['window'])
        fail('%d endpoint checks under the windows, worst %.3f ns at %s (%s)' % (
            failing, worst[1]['window'], worst[1]['worst'], ' '.join(worst[0][:4])))
    print('crosstalk-windows: pass')


# the victim net whose delay the windows moved most, and its overlapping neighbours
def cause(mode, corner, side, endpoint, start, grounded, window, points, couplings):
    after = points.get(('window', side, endpoint), [])
    before = points.get(('grounded', side, endpoint), [])
    victim, change = '-', 0.0
    grounded_increments = {pin: increment for pin, net, increment in before[1:]}
    for pin, net, increment in after[1:]:
        if pin in grounded_increments and abs(increment - grounded_increments[pin]) > abs(change):
            victim, change = net, increment - grounded_increments[pin]
    text = '  %s %s %s %s from %s %.3f -> %.3f' % (mode, corner, side, endpoint, start, grounded, window)
    if victim in couplings:
        entry = couplings[victim]
        neighbours = [item.rsplit(':', 2) for item in entry[5:]]
        text += '  victim %s (%s, %s fF overlapping: %s)' % (
            victim, entry[1], entry[2], ', '.join('%s %s' % (name, value) for name, kind, value in neighbours
                                                   if kind == 'overlap')[:200])
    return text


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('scale')
    command.add_argument('--windows', required=True)
    command.add_argument('--spef', required=True)
    command.add_argument('--resets', choices=['quiet', 'windows'], default='quiet')
    command.add_argument('--late', required=True)
    command.add_argument('--early', required=True)
    command.add_argument('--couplings', required=True)
    command = commands.add_parser('probes')
    command.add_argument('--couplings', required=True)
    command = commands.add_parser('report')
    command.add_argument('--tables', required=True)
    command.add_argument('--windows', required=True)
    command.add_argument('--session', action='append', required=True)
    command.add_argument('--out', required=True)
    arguments = parser.parse_args()
    {'scale': scale, 'probes': probes, 'report': report}[arguments.command](arguments)


if __name__ == '__main__':
    main()
