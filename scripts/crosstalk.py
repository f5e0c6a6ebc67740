import argparse
import collections
import glob
import heapq
import math
import os
import re
import sys

CORNERS = ['ss_100C_1v60', 'tt_025C_1v80', 'ff_n40C_1v95']
MODES = ['func', 'shift']
SUPPLY = {'ss_100C_1v60': 1.60, 'tt_025C_1v80': 1.80, 'ff_n40C_1v95': 1.95}
MACRO = 'sky130_sram_1kbyte_1rw1r_32x256_8'
PREFIX = 'sky130_fd_sc_hd__'

# threshold pulses: widths (ns) at half height, each a train of rising levels one ns apart from 2 ns
WIDTHS = [0.02, 0.05, 0.1, 0.2, 0.5]
EDGE = 0.02
LEVEL_FIRST = 0.25
LEVEL_STEP = 0.05
LEVEL_COUNT = 16
PULSE_START = 2e-9
PULSE_SPACING = 1e-9
# An enable or scan enable is read only at the clock edge that falls inside the pulse, and the glitch can
# arrive at any moment, so these pins take the widest pulse, whose threshold holds for every narrower one.
SAMPLED_PINS = {'SCE', 'GATE'}
# a deck holds about this many cell instances, because the simulator's set-up grows with the square of its size
DECK_LOAD = 45
# The kit's ss models stop on an hvt device of the delay cell, so the deck leaves it out. It takes the
# lowest threshold and the highest holding resistance that the deck measures at each corner.
UNMEASURED = {'dlygate4sd3_1'}
# Data pins read a glitch only at a clock edge, and the asynchronous pins are measured while the register
# holds its state, so the other quiet level and these pins take the lowest threshold of the corner.
LOWEST_PINS = {'D', 'SCD', 'RESET_B', 'SET_B'}
# The macro's input stage has no netlist, so its clock pins take half the corner's lowest threshold.
MACRO_SHARE = 0.5
# drivers are measured with their output held 0.1 to 0.8 of the supply off the rail
HOLD_OFFSETS = [step / 10 for step in range(1, 9)]
# the port driver of the constraints
PORT_DRIVER = 'buf_4'
# The two timers differ by a few ps per path in delay calculation, so a grounded view more optimistic than
# sign-off fails only beyond this tolerance (ns), and only where that much could turn the bound's verdict.
AGREEMENT_TOLERANCE = 0.005
SEQUENTIAL_PINS = {'CLK', 'CLK_N', 'GATE', 'GATE_N', 'clk0', 'clk1'}


def fail(message):
    print('crosstalk: FAIL ' + message)
    sys.exit(1)


# parasitics
def resolve(token, names):
    token = token.replace('\\', '')
    if token.startswith('*'):
        head, _, tail = token.partition(':')
        head = names.get(head, head).replace('\\', '')
        return head + ':' + tail if tail else head
    return token


def read_spef(path):
    names, nets, pin_net = {}, {}, {}
    c_scale = r_scale = 1.0
    net = section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == '*C_UNIT':
                c_scale = float(fields[1]) * {'PF': 1e3, 'FF': 1.0}[fields[2].upper()]
            elif word == '*R_UNIT':
                r_scale = float(fields[1]) * {'OHM': 1.0, 'KOHM': 1e3}[fields[2].upper()]
            elif word == '*NAME_MAP':
                section = 'map'
            elif word == '*PORTS':
                section = 'ports'
            elif word == '*D_NET':
                name = names.get(fields[1], fields[1]).replace('\\', '')
                net = {'name': name, 'pins': [], 'ground': 0.0, 'couplings': [], 'res': []}
                nets[name] = net
                section = None
            elif word in ('*CONN', '*CAP', '*RES'):
                section = word
            elif word == '*END':
                net = section = None
            elif section == 'map' and word[1:].isdigit():
                names[word] = fields[1]
            elif net is None:
                continue
            elif section == '*CONN':
                node = resolve(fields[1], names)
                cell = fields[fields.index('*D') + 1] if '*D' in fields else None
                net['pins'].append((node, fields[2], cell))
                pin_net[node] = net['name']
            elif section == '*CAP' and len(fields) == 3:
                net['ground'] += float(fields[2]) * c_scale
            elif section == '*CAP':
                net['couplings'].append((resolve(fields[1], names), resolve(fields[2], names), float(fields[3]) * c_scale))
            elif section == '*RES':
                net['res'].append((resolve(fields[1], names), resolve(fields[2], names), float(fields[3]) * r_scale))
    if not nets:
        fail('no nets in %s' % path)
    return nets, pin_net


def write_names(source, target):
    """the parasitics with every name-map index replaced by its name"""
    names = {}
    with open(source) as handle, open(target, 'w') as output:
        section = None
        for line in handle:
            fields = line.split()
            if fields and fields[0] == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map':
                if fields and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    section = None
            output.write(re.sub(r'\*\d+(?=[:\s])', lambda match: names.get(match.group(0), match.group(0)), line))
    if not names:
        fail('no name map in %s' % source)


def owner(node, nets, pin_net):
    if node in pin_net:
        return pin_net[node]
    head = node.rpartition(':')[0]
    return head if head in nets else None


def couplings(net, nets, pin_net):
    """(own node, aggressor net, fF) for each coupling of the net"""
    found = []
    for first, second, value in net['couplings']:
        if owner(first, nets, pin_net) == net['name']:
            found.append((first, owner(second, nets, pin_net), value))
        else:
            found.append((second, owner(first, nets, pin_net), value))
    return found


def distances(net, source):
    graph = collections.defaultdict(list)
    for first, second, value in net['res']:
        graph[first].append((second, value))
        graph[second].append((first, value))
    reach = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > reach.get(node, math.inf):
            continue
        for other, value in graph[node]:
            if distance + value < reach.get(other, math.inf):
                reach[other] = distance + value
                heapq.heappush(queue, (distance + value, other))
    return reach


def read_liberty_pins(path):
    capacitance = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
            if match and cell and pin and (cell, pin) not in capacitance:
                capacitance[(cell, pin)] = float(match.group(1)) * 1e3
    return capacitance


# threshold decks
def level(step):
    return LEVEL_FIRST + LEVEL_STEP * (step - 1)


def pulse_train(name, width, low, high, clock=False):
    """pulses of the given width at half height from the quiet level, after the opening edges"""
    vdd = '{vdd}'
    quiet_low = name.endswith('_low') and not clock
    first = {'noise_rise_low': '0 0 0.3n 0 0.35n %s 0.8n %s 0.85n 0' % (vdd, vdd),
             'noise_rise_high': '0 0 0.3n 0 0.35n %s' % vdd,
             'noise_fall_low': '0 %s 0.3n %s 0.35n 0' % (vdd, vdd),
             'noise_fall_high': '0 %s 0.3n %s 0.35n 0 0.8n 0 0.85n %s' % (vdd, vdd, vdd),
             'clock_rise': '0 0 0.3n 0 0.35n %s 0.8n %s 0.85n 0' % (vdd, vdd),
             'clock_fall': '0 %s 0.3n %s 0.35n 0 0.8n 0 0.85n %s' % (vdd, vdd, vdd)}
    points = [first.get(name, '0 %s' % (low if quiet_low else high))]
    edge = min(EDGE, width / 2)
    for step in range(1, LEVEL_COUNT + 1):
        start = PULSE_START * 1e9 + PULSE_SPACING * 1e9 * (step - 1)
        if clock:
            rest, active = ('0', vdd) if name == 'clock_rise' else (vdd, '0')
            points.append('%.3fn %s %.3fn %s %.3fn %s %.3fn %s' % (start + 0.35, rest, start + 0.40, active,
                                                                   start + 0.60, active, start + 0.65, rest))
            continue
        rest = low if quiet_low else high
        peak = '{vdd*%.2f}' % (level(step) if quiet_low else 1 - level(step))
        rise = start + edge
        fall = start + width
        points.append('%.3fn %s %.3fn %s %.3fn %s %.3fn %s' % (start, rest, rise, peak, fall, peak, fall + edge, rest))
    return 'v%s %s 0 PWL(%s)' % (name, name, ' '.join(points))


def write_decks(template, folder, corners):
    text = open(template).read()
    lines = text.split('\n')
    measures = [line for line in lines if line.startswith('.meas tran ')]
    tests = [line.split()[2] for line in measures]
    if not tests:
        fail('no measure in %s' % template)
    own = collections.defaultdict(list)
    body = []
    for line in lines:
        if line.startswith(('x', 'b', '.meas')):
            matches = [test for test in tests if re.search(r'(?<![0-9a-z])%s(?![0-9a-z])' % test, line)]
            if len(matches) != 1:
                fail('%s: line belongs to no single test: %s' % (template, line[:60]))
            own[matches[0]].append(line)
        elif line.strip() not in ('@PULSES@', '@TRAN@') and not line.startswith('* receiving'):
            body.append(line)
    units = []
    for test in tests:
        pin = re.match(r'r\d+_(.+_\d+)_([a-z0-9_]+)_(low|high)$', test).group(2).upper()
        widths = [WIDTHS[-1]] if pin in SAMPLED_PINS else WIDTHS
        weight = 3 if re.match(r'r\d+_(sdf|sdl)', test) else 1
        for width in widths:
            index = WIDTHS.index(width)
            renamed = []
            for line in own[test]:
                line = line.replace(test, '%s_w%d' % (test, index))
                line = re.sub(r'\b(noise_(?:rise_|fall_)?(?:low|high)|clock_(?:rise|fall))\b', r'\1_w%d' % index, line)
                renamed.append(line)
            units.append((weight * sum(1 for line in renamed if line.startswith('x')), renamed))
    decks, load, current = [], 0, []
    for weight, unit in units:
        if current and load + weight > DECK_LOAD:
            decks.append(current)
            current, load = [], 0
        current += unit
        load += weight
    decks.append(current)
    os.makedirs(folder, exist_ok=True)
    written = set()
    stop = (PULSE_START + PULSE_SPACING * LEVEL_COUNT) * 1e9
    for corner, (models, process, temperature, supply, cells) in corners.items():
        for number, deck in enumerate(decks):
            sources = sorted(set(re.findall(r'\b((?:noise_(?:rise_|fall_)?(?:low|high)|clock_(?:rise|fall))_w\d)\b', ' '.join(deck))))
            pulses = []
            for source in sources:
                name, index = source.rsplit('_w', 1)
                line = pulse_train(name, WIDTHS[int(index)], '0', '{vdd}', clock=name.startswith('clock'))
                pulses.append(line.replace('v%s %s 0' % (name, name), 'v%s %s 0' % (source, source), 1))
            content = '\n'.join(body).replace('@MODELS@', models).replace('@CORNER@', process).replace(
                '@CELLS@', cells).replace('@TEMP@', temperature).replace('@VDD@', supply)
            content = content.replace('\n.end', '\n' + '\n'.join(pulses) + '\n\n' +
                                      '\n'.join(line for line in deck if not line.startswith('.meas')) +
                                      '\n\n.tran 10p %.0fn\n' % stop +
                                      '\n'.join(line for line in deck if line.startswith('.meas')) + '\n.end')
            path = '%s/noise_threshold_%s_%02d.spice' % (folder, corner, number)
            written.add(os.path.basename(path))
            if not os.path.exists(path) or open(path).read() != content:
                open(path, 'w').write(content)
    for path in glob.glob('%s/noise_threshold_*.spice' % folder):
        if os.path.basename(path) not in written:
            os.remove(path)


def read_measures(path):
    values, failed = {}, set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^([rd]\d*_\S+)\s*=\s*([-0-9.eE+]+)', line)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = re.search(r'measure\s+([rd]\d*_\S+)', line, re.IGNORECASE)
            if match:
                failed.add(match.group(1).lower())
    deck = re.sub(r'\.log$', '.spice', path)
    try:
        expected = sum(1 for line in open(deck) if line.startswith('.meas tran '))
    except OSError:
        fail('no deck %s' % deck)
    if len(values) + len(failed) != expected:
        fail('%s answers %d of the %d measures of %s' % (path, len(values) + len(failed), expected, deck))
    return values, failed


def read_thresholds(folder, corner):
    values, failed = {}, set()
    paths = sorted(glob.glob('%s/noise_threshold_%s_*.log' % (folder, corner)))
    decks = sorted(glob.glob('%s/noise_threshold_%s_*.spice' % (folder, corner)))
    if not decks or len(paths) != len(decks):
        fail('%d threshold decks and %d results for %s in %s' % (len(decks), len(paths), corner, folder))
    for path in paths:
        found, missed = read_measures(path)
        values.update(found)
        failed |= missed
    curves = collections.defaultdict(dict)
    for name in set(values) | failed:
        match = re.match(r'r\d+_(.+_\d+)_([a-z0-9_]+)_(low|high)_w(\d)$', name)
        if not match:
            fail('unparsed measure %s in %s' % (name, folder))
        cell, pin, quiet, index = match.group(1), match.group(2).upper(), match.group(3), int(match.group(4))
        if name in values:
            if values[name] < PULSE_START:
                fail('%s/%s moves before the first pulse at %s' % (cell, pin, corner))
            upset = int((values[name] - PULSE_START) // PULSE_SPACING) + 1
            threshold = level(upset - 1) if upset > 1 else 0.0
        else:
            threshold = level(LEVEL_COUNT)
        curves[(cell, pin, quiet)][WIDTHS[index]] = threshold
    if not curves:
        fail('no thresholds for %s in %s' % (corner, folder))
    # a wider pulse never needs a higher level, so each point is capped by the narrower ones
    for key, curve in curves.items():
        lowest = math.inf
        for width in sorted(curve):
            lowest = min(lowest, curve[width])
            curve[width] = lowest
    return curves


def threshold_at(curve, width):
    points = sorted(curve.items())
    if width <= points[0][0]:
        return points[0][1]
    for (left, low), (right, high) in zip(points, points[1:]):
        if width <= right:
            return low + (high - low) * (width - left) / (right - left)
    return points[-1][1]


def glitch(ohms, total, edges):
    """peak (fraction of the supply) and area (fraction times s) of the glitch with every aggressor aligned"""
    constant = ohms * total * 1e-15
    peak = area = 0.0
    for (_, slew), value in edges.items():
        if slew <= 0 or constant <= 0:
            peak += value / total
        else:
            ramp = slew * 1e-9
            peak += ohms * value * 1e-15 / ramp * (1 - math.exp(-ramp / constant))
        area += ohms * value * 1e-15
    return peak, area


def limit(peak, width, curve):
    """the threshold that the glitch's charge meets at its own or any wider width, as a level at its own width"""
    # Spread wider at the same area, the glitch is lower. Between two measured widths the excess is convex, so
    # the measured widths above the glitch's own are the only other places to look.
    excess = max(peak * width / wider - threshold_at(curve, wider) for wider in [width] + [point for point in curve if point > width])
    return peak - excess


def read_holding(path, supply):
    values, failed = read_measures(path)
    if failed:
        fail('holding measures without an answer in %s: %s' % (path, ', '.join(sorted(failed)[:3])))
    resistance = collections.defaultdict(dict)
    for name, value in values.items():
        match = re.match(r'd_(.+_\d+)_(low|high)_(\d)$', name)
        if not match:
            fail('unparsed measure %s in %s' % (name, path))
        if value == 0:
            fail('driver %s holds no current in %s' % (match.group(1), path))
        offset = int(match.group(3)) / 10
        resistance[(match.group(1), match.group(2))][offset] = offset * supply / abs(value)
    if not resistance:
        fail('no holding resistances in %s' % path)
    # the resistance at an offset holds for every glitch up to it, so it never falls with the offset
    for curve in resistance.values():
        highest = 0.0
        for offset in sorted(curve):
            highest = max(highest, curve[offset])
            curve[offset] = highest
    return resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--tables', required=True)
    parser.add_argument('--spef', action='append', default=[])
    parser.add_argument('--decks', required=True, help='folder of the threshold and holding-resistance results')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--agreement', help="sign-off's timing folder, whose slacks the grounded view must repeat")
    parser.add_argument('--window-table', help="the window analysis's endpoints that fail the full bound")
    parser.add_argument('--target', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--detail', required=True)
    options = parser.parse_args()
    spefs = dict(item.split('=', 1) for item in options.spef)
    libraries = dict(item.split('=', 1) for item in options.liberty)
    for corner in CORNERS:
        for kind, table in (('SPEF', spefs), ('Liberty', libraries)):
            if corner not in table:
                fail('no %s for %s' % (kind, corner))

    report, detail, misses = [], [], []

    # delay bound
    groups, failing, slews, clock_nets, points, clock_paths, probes = {}, {}, {}, set(), {}, {}, []
    for mode in MODES:
        for corner in CORNERS:
            session = (mode, corner)
            path = '%s/%s_%s.tsv' % (options.tables, mode, corner)
            try:
                handle = open(path)
            except OSError:
                fail('no timing table %s' % path)
            endpoints = {'grounded': {}, 'bound': {}}
            with handle:
                for line in handle:
                    fields = line.rstrip('\n').split('\t')
                    if fields[0] == 'endpoint':
                        _, view, side, check, launch, capture, slack, endpoint, start = fields
                        key = (side, check, launch, capture)
                        entry = groups.setdefault(session, {}).setdefault(key, {})
                        slack = float(slack)
                        if view not in entry or slack < entry[view][0]:
                            entry[view] = (slack, endpoint, start)
                        if (side, endpoint) not in endpoints[view] or slack < endpoints[view][(side, endpoint)][0]:
                            endpoints[view][(side, endpoint)] = (slack, key, start)
                    elif fields[0] == 'point':
                        _, view, side, endpoint, pin, net, arrival, increment = fields
                        points.setdefault((session, view, side, endpoint), []).append((pin, net, float(increment)))
                    elif fields[0] == 'clock_nets':
                        clock_paths[(session, fields[1], fields[2], fields[3])] = fields[4:]
                    elif fields[0] == 'net':
                        slew = float(fields[2])
                        if slew > 0:
                            slews.setdefault(corner, {})
                            slews[corner][fields[1]] = min(slews[corner].get(fields[1], slew), slew)
                        if fields[3] == '1':
                            clock_nets.add(fields[1])
                    elif fields[0] == 'capacitance':
                        probes.append((mode, corner) + tuple(fields[1:]))
                    else:
                        fail('unparsed line in %s: %s' % (path, line[:80]))
            if not endpoints['grounded'] or len(endpoints['grounded']) != len(endpoints['bound']):
                fail('%s: grounded and bound views time different endpoints' % path)
            for key, (slack, group, start) in endpoints['bound'].items():
                if slack < 0:
                    failing[(session,) + key] = (endpoints['grounded'][key][0], slack, group, start)

            if options.agreement:
                source = '%s/%s/%s/sta.tsv' % (options.agreement, mode, corner)
                try:
                    rows = [line.rstrip('\n').split('\t') for line in open(source)]
                except OSError:
                    fail('no sign-off timing table %s' % source)
                worst = (0.0, '')
                signoff = {}
                for row in rows:
                    if row[0] == 'slack':
                        key = (row[1], row[5])
                        signoff[key] = min(signoff.get(key, math.inf), float(row[4]))
                if not signoff:
                    fail('no slack in %s' % source)
                for key, slack in signoff.items():
                    if key not in endpoints['grounded']:
                        misses.append('grounded view lacks %s %s %s of sign-off' % (mode, corner, key[1]))
                        continue
                    difference = endpoints['grounded'][key][0] - slack
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, key[1])
                    bound = endpoints['bound'][key][0] if key in endpoints['bound'] else -math.inf
                    if difference > AGREEMENT_TOLERANCE and bound - difference < 0 <= bound:
                        misses.append('grounded view reads %.4f ns more than sign-off at %s (%s %s), where the bound keeps %.4f ns' % (
                            difference, key[1], mode, corner, bound))
                detail.append('agreement %s %s: largest difference from sign-off %+.4f ns (%s)' % (mode, corner, worst[0], worst[1] or '-'))

    # two annotations seen on one net
    for mode, corner, view, net, low, high in probes:
        detail.append('capacitance %s %s %s %s: %s to %s fF' % (mode, corner, view, net, low, high))
    bound_probes = [probe for probe in probes if probe[2] == 'bound']
    if not bound_probes or any(float(low) >= float(high) for _, _, _, _, low, high in bound_probes):
        fail('the bound does not give the early and late sides two annotations')

    # parasitics of every corner
    parasitics = {}
    for corner in CORNERS:
        parasitics[corner] = read_spef(spefs[corner])

    # causes of failing endpoints
    nets_ss, pins_ss = parasitics['ss_100C_1v60']
    def aggressors(name, count=3):
        net = nets_ss.get(name)
        if net is None:
            return 0.0, '-'
        total = collections.defaultdict(float)
        for _, other, value in couplings(net, nets_ss, pins_ss):
            total[other or '?'] += value
        ranked = sorted(total.items(), key=lambda item: -item[1])[:count]
        return sum(total.values()), ', '.join('%s %.1f' % item for item in ranked)

    victims = collections.defaultdict(lambda: [0, 0.0, set()])
    cause_lines = []
    for key in sorted(failing, key=lambda item: failing[item][1]):
        session, side, endpoint = key
        grounded, bound, group, start = failing[key]
        bound_points = points.get((session, 'bound', side, endpoint), [])
        grounded_points = points.get((session, 'grounded', side, endpoint), [])
        data = clock = None
        ranked = []
        if bound_points and [p[0] for p in bound_points] == [p[0] for p in grounded_points]:
            launch = bound_points[0][2] - grounded_points[0][2]
            changes = collections.defaultdict(float)
            for (pin, net, after), (_, _, before) in zip(bound_points[1:], grounded_points[1:]):
                changes[net] += after - before
            data = sum(changes.values())
            ranked = sorted(changes.items(), key=lambda item: -abs(item[1]))[:2]
            sign = -1 if side == 'max' else 1
            clock = (bound - grounded) - sign * data
        clock_net = '-'
        launch_nets = clock_paths.get((session, side, endpoint, 'launch'), [])
        capture_nets = clock_paths.get((session, side, endpoint, 'capture'), [])
        branch = [net for net in launch_nets + capture_nets if not (net in launch_nets and net in capture_nets)]
        if branch:
            clock_net = max(branch, key=lambda net: aggressors(net)[0])
        if data is None:
            share = 'path changed between the views'
            fix = 'inspect the path'
        elif abs(clock) >= abs(data):
            share = 'clock branches %+.3f, data %+.3f' % (clock, data)
            fix = 'space or shield %s (clock net above the leaves on double spacing, leaves too)' % clock_net
        else:
            share = 'data %+.3f, clock branches %+.3f' % (data, clock)
            victim = ranked[0][0] if ranked else '-'
            if side == 'max':
                fix = 'space %s from its aggressors or size up its driver' % victim
            else:
                fix = 'hold buffer on %s ahead of the endpoint' % victim
        for net, change in ranked:
            entry = victims[(side, net)]
            entry[0] += 1
            entry[1] = max(entry[1], abs(change))
            entry[2].add('%s %s' % session)
        coupled, named = aggressors(ranked[0][0]) if ranked else aggressors(clock_net)
        cause_lines.append('%-5s %-12s %-5s %8.3f %8.3f  %s  %s  victim %s (%.1f fF coupled: %s)  fix: %s' % (
            session[0], session[1], side, grounded, bound, endpoint, share,
            ranked[0][0] if ranked and abs(data) > abs(clock) else clock_net, coupled, named, fix))

    # glitch bound
    nets_typ, pins_typ = parasitics['ss_100C_1v60']
    instances = collections.defaultdict(list)
    for net in nets_typ.values():
        for node, direction, cell in net['pins']:
            if cell:
                instance, _, pin = node.rpartition(':')
                instances[instance].append((pin, direction, cell, net['name']))

    def sequential(instance):
        return any(pin in SEQUENTIAL_PINS for pin, _, _, _ in instances[instance])

    reset_nets, waiting = set(), []
    for instance, pins in instances.items():
        waiting += [net for pin, _, _, net in pins if pin in ('RESET_B', 'SET_B')]
    while waiting:
        name = waiting.pop()
        if name in reset_nets or name not in nets_typ:
            continue
        reset_nets.add(name)
        for node, direction, cell in nets_typ[name]['pins']:
            instance = node.rpartition(':')[0]
            if direction == 'O' and cell and not sequential(instance):
                waiting += [net for pin, way, _, net in instances[instance] if way == 'I']
    scan_nets, waiting = set(), ['scan_en']
    while waiting:
        name = waiting.pop()
        if name in scan_nets or name not in nets_typ:
            continue
        scan_nets.add(name)
        for node, direction, cell in nets_typ[name]['pins']:
            if direction == 'I' and cell and re.search(r'__(clk)?(buf|inv)_|__bufbuf_|__dlygate', cell):
                instance = node.rpartition(':')[0]
                waiting += [net for pin, way, _, net in instances[instance] if way == 'O']
    if 'scan_en' not in scan_nets or not reset_nets or not clock_nets:
        fail('no clock, reset or scan_en nets found')
    kinds = {}
    for name in clock_nets:
        kinds[name] = 'clock'
    for name in reset_nets:
        kinds.setdefault(name, 'reset')
    for name in scan_nets:
        kinds.setdefault(name, 'scan_en')

    glitches = []
    curves_of, holding_of = {}, {}
    for corner in CORNERS:
        supply = SUPPLY[corner]
        nets, pin_net = parasitics[corner]
        curves = read_thresholds(options.decks, corner)
        resistance = read_holding('%s/hold_resistance_%s.log' % (options.decks, corner), supply)
        curves_of[corner], holding_of[corner] = curves, resistance
        pin_capacitance = read_liberty_pins(libraries[corner])
        lowest = {quiet: min(min(curve.values()) for key, curve in curves.items() if key[2] == quiet) for quiet in ('low', 'high')}
        weakest = {quiet: {offset: max(curve[offset] for key, curve in resistance.items() if key[1] == quiet)
                           for offset in HOLD_OFFSETS} for quiet in ('low', 'high')}
        fastest_by_cell = {}
        for name, slew in slews.get(corner, {}).items():
            net = nets.get(name)
            if net is None:
                continue
            cells = [cell for _, direction, cell in net['pins'] if direction == 'O' and cell] or [PREFIX + PORT_DRIVER]
            for cell in cells:
                fastest_by_cell[cell] = min(fastest_by_cell.get(cell, slew), slew)
        for name, kind in sorted(kinds.items()):
            net = nets.get(name)
            if net is None:
                misses.append('glitch: %s has no parasitics at %s' % (name, corner))
                continue
            drivers = [(node, cell) for node, direction, cell in net['pins'] if direction == 'O' and cell]
            ports = [node for node, direction, cell in net['pins'] if direction == 'I' and not cell]
            if drivers:
                source, cell = drivers[0]
                driver = cell.replace(PREFIX, '')
            elif ports:
                source, driver = ports[0], PORT_DRIVER
            else:
                misses.append('glitch: %s has no driver' % name)
                continue
            if driver not in UNMEASURED and (driver, 'low') not in resistance:
                misses.append('glitch: no holding resistance for %s, the driver of %s' % (driver, name))
                continue
            receivers, ground, sinks = {'low': [], 'high': []}, net['ground'], []
            for node, direction, cell in net['pins']:
                if direction != 'I' or not cell or 'diode' in cell:
                    continue
                pin = node.rpartition(':')[2]
                ground += pin_capacitance.get((cell, pin), 0.0)
                sinks.append(node)
                short = cell.replace(PREFIX, '')
                for quiet in ('low', 'high'):
                    if cell == MACRO:
                        curve = {WIDTHS[-1]: lowest[quiet] * MACRO_SHARE}
                    elif short in UNMEASURED or pin in LOWEST_PINS and (short, pin, quiet) not in curves:
                        curve = {WIDTHS[-1]: lowest[quiet]}
                    elif (short, pin, quiet) in curves:
                        curve = curves[(short, pin, quiet)]
                    else:
                        misses.append('glitch: no threshold for %s/%s on %s' % (short, pin, name))
                        break
                    receivers[quiet].append(('%s/%s' % (short, pin), curve))
            if not receivers['low'] or not receivers['high']:
                continue
            reach = distances(net, source)
            wire = max([reach.get(node, 0.0) for node in sinks] or [0.0])
            if any(node not in reach for node in sinks) and len(reach) > 1:
                wire = max(wire, max(reach.values()))

            # aggressors: a tie cell never switches, and an edge of unknown length is taken as a step
            coupled = 0.0
            per_aggressor = collections.defaultdict(float)
            edges = collections.defaultdict(float)
            for node, other, value in couplings(net, nets, pin_net):
                coupled += value
                per_aggressor[other or '?'] += value
                slew = slews.get(corner, {}).get(other)
                if slew is None and other in nets:
                    cells = [cell for _, direction, cell in nets[other]['pins'] if direction == 'O' and cell] or [PREFIX + PORT_DRIVER]
                    known = [fastest_by_cell[cell] for cell in cells if cell in fastest_by_cell]
                    slew = min(known) if known else None
                    if slew is None and all('conb' in cell for cell in cells):
                        continue
                edges[(other or '?', slew if slew else 0.0)] += value
            total = coupled + ground
            top = ', '.join('%s %.1f' % item for item in sorted(per_aggressor.items(), key=lambda item: -item[1])[:3])
            for quiet in ('low', 'high'):
                offsets = weakest[quiet] if driver in UNMEASURED else resistance[(driver, quiet)]
                for offset in HOLD_OFFSETS:
                    ohms = offsets[offset] + wire
                    peak, area = glitch(ohms, total, edges)
                    if peak <= offset + 1e-9:
                        break
                width = area / peak * 1e9 if peak > 0 else WIDTHS[0]
                limits = [(limit(peak, width, curve), receiver) for receiver, curve in receivers[quiet]]
                threshold, receiver = min(limits)
                glitches.append((peak - threshold, corner, kind, name, peak, width, threshold, receiver,
                                 '%s held %s' % (driver, quiet), offsets[offset], wire, coupled, ground, top, edges))
    glitches.sort(key=lambda entry: -entry[0])
    glitch_fails = [entry for entry in glitches if entry[0] > 0]

    # clock tree levels
    ndr = set()
    with open(options.layout) as handle:
        in_nets, current = False, None
        for line in handle:
            if line.startswith('NETS '):
                in_nets = True
            elif line.startswith('END NETS'):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith('- '):
                    current = stripped.split()[1].replace('\\', '')
                if 'NONDEFAULTRULE' in stripped and current:
                    ndr.add(current)
    levels = {}
    nets, pin_net = parasitics['ss_100C_1v60']
    trunk, waiting = set(), [name for name in clock_nets if name in nets and
                             not any(direction == 'O' and cell for _, direction, cell in nets[name]['pins'])]
    while waiting:
        name = waiting.pop()
        trunk.add(name)
        loads = [(node, cell) for node, direction, cell in nets[name]['pins'] if direction == 'I' and cell and 'diode' not in cell]
        if len(loads) == 1 and re.search(r'__(clk)?(buf|inv)_|__clkdlybuf|__dlygate', loads[0][1]):
            instance = loads[0][0].rpartition(':')[0]
            waiting += [net for pin, way, _, net in instances[instance] if way == 'O' and net in clock_nets and net not in trunk]
    for name in clock_nets:
        net = nets.get(name)
        if net is None:
            continue
        if any(node.rpartition(':')[2] in SEQUENTIAL_PINS for node, direction, cell in net['pins'] if direction == 'I' and cell):
            levels[name] = 'leaves'
        elif name in trunk:
            levels[name] = 'root and trunk'
        else:
            levels[name] = 'upper levels'
    shares = {}
    for corner in CORNERS:
        nets, pin_net = parasitics[corner]
        for name, level in levels.items():
            net = nets.get(name)
            coupled = sum(value for _, _, value in couplings(net, nets, pin_net))
            entry = shares.setdefault((level, corner), [0, 0.0, 0.0, 0])
            entry[0] += 1
            entry[1] += coupled
            entry[2] += coupled + net['ground']
            entry[3] += name in ndr

    # window analysis
    windows = {}
    if options.window_table:
        try:
            handle = open(options.window_table)
        except OSError:
            fail('no window table %s' % options.window_table)
        with handle:
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                if not line.strip() or line.startswith('#') or fields[0] in ('mode', 'summary', 'group'):
                    continue
                if len(fields) != 10 or fields[0] not in MODES or fields[1] not in CORNERS or fields[2] not in ('max', 'min'):
                    fail('unparsed line in %s: %s' % (options.window_table, line[:80]))
                try:
                    windows[((fields[0], fields[1]), fields[2], fields[6])] = tuple(float(field) for field in fields[7:])
                except ValueError:
                    fail('unparsed line in %s: %s' % (options.window_table, line[:80]))
        if not windows and failing:
            fail('the window table %s lists none of the %d checks that fail the bound' % (options.window_table, len(failing)))
    delay_fails = sorted((key for key in failing if not options.window_table or key not in windows or windows[key][2] < 0),
                         key=lambda key: windows[key][2] if key in windows else failing[key][1])
    unlisted = [key for key in failing if options.window_table and key not in windows]
    strangers = [key for key in windows if key not in failing]

    # report
    late_fail = [key for key in failing if key[1] == 'max']
    early_fail = [key for key in failing if key[1] == 'min']
    report.append('# generated by make %s (scripts/crosstalk_timing.tcl, scripts/crosstalk.py) on %s of %s' % (
        options.target, options.layout, options.run))
    report.append('# Delay bound: couplings doubled on the late side and removed on the early side of each corner, beside')
    report.append('# the grounded couplings that sign-off times. Glitch: the lumped RC peak and width on every clock, reset')
    report.append('# and scan_en net with every aggressor aligned, against the noise threshold of its receivers at that width.')
    report.append('')
    report.append('delay bound, worst slack (ns) of each failing group; groups that pass are in the detail file')
    report.append('%-5s %-12s %-4s %-13s %-10s %-10s %9s %9s %6s' % ('mode', 'corner', 'side', 'check', 'launch', 'capture',
                                                                   'grounded', 'bound', 'fail'))
    count = collections.Counter((key[0],) + failing[key][2] for key in failing)
    passing = 0
    for session in [(mode, corner) for mode in MODES for corner in CORNERS]:
        for key, entry in sorted(groups.get(session, {}).items()):
            grounded = entry.get('grounded', (math.nan, '', ''))[0]
            bound = entry.get('bound', (math.nan, '', ''))[0]
            line = '%-5s %-12s %-4s %-13s %-10s %-10s %9.3f %9.3f %6d' % (session + key + (grounded, bound, count[(session,) + key]))
            detail.append('group ' + line + '  ' + entry.get('bound', ('', '-', ''))[1])
            if bound < 0:
                report.append(line)
            else:
                passing += 1
    report.append('%d other groups keep positive slack under the bound.' % passing)
    report.append('')
    report.append('%d late and %d early endpoint checks fail the bound. The worst of each kind, with the cause:' % (
        len(late_fail), len(early_fail)))
    shown = [line for line in cause_lines if ' max ' in line[:30]][:5] + [line for line in cause_lines if ' min ' in line[:30]][:5]
    report += ['  ' + line for line in shown]
    report.append('Victim nets on the most failing data paths (side, net, paths, largest change in ns):')
    for (side, net), (paths, change, sessions) in sorted(victims.items(), key=lambda item: -item[1][0])[:8]:
        report.append('  %-4s %-40s %4d %7.3f  %s' % (side, net, paths, change, aggressors(net)[1]))
    report.append('')
    if options.window_table:
        report.append('')
        report.append('Under timing windows %d of these %d checks keep negative slack, and %d have no row in the window table.' % (
            len(delay_fails) - len(unlisted), len(failing), len(unlisted)))
        report.append('%-5s %-12s %-4s %9s %9s %9s  %s' % ('mode', 'corner', 'side', 'grounded', 'bound', 'window', 'endpoint'))
        for key in delay_fails[:10]:
            window = '%9.3f' % windows[key][2] if key in windows else '%9s' % 'no row'
            report.append('%-5s %-12s %-4s %9.3f %9.3f %s  %s' % (key[0] + (key[1], failing[key][0], failing[key][1], window, key[2])))
        if strangers:
            report.append('%d rows of the window table name checks that pass the bound here.' % len(strangers))
    report.append('')

    classes = ('clock', 'reset', 'scan_en')
    report.append('glitch analysis (fractions of the supply, width in ns), the ten with the least margin')
    report.append('%-12s %-7s %-40s %6s %6s %9s  %s' % ('corner', 'kind', 'net', 'peak', 'width', 'threshold', 'receiver, driver'))
    for entry in glitches[:10]:
        margin, corner, kind, name, peak, width, threshold, receiver, driver, ohms, wire, coupled, ground, top, edges = entry
        report.append('%-12s %-7s %-40s %6.3f %6.3f %9.3f  %s, %s %.0f + %.0f ohm' % (
            corner, kind, name, peak, width, threshold, receiver, driver, ohms, wire))
    for kind in classes:
        names = {name for name, value in kinds.items() if value == kind}
        pairs = [entry for entry in glitches if entry[2] == kind]
        failed = [entry for entry in glitch_fails if entry[2] == kind]
        report.append('%-8s %d of %d nets fail, in %d of %d cases of corner and quiet level.' % (
            kind, len({entry[3] for entry in failed}), len(names), len(failed), len(pairs)))
    failing_nets = {}
    for entry in glitch_fails:
        failing_nets.setdefault(entry[3], entry)
    report.append('In all %d nets fail, in %d of %d cases.' % (len(failing_nets), len(glitch_fails), len(glitches)))
    if failing_nets:
        report.append('')
        report.append('Failing nets, worst case, cause and the smallest change that clears every case of the net:')
    for name, entry in sorted(failing_nets.items(), key=lambda item: -item[1][0]):
        margin, corner, kind, _, peak, width, threshold, receiver, driver, ohms, wire, coupled, ground, top, edges = entry
        report.append('  %-8s %-36s %s %.3f over %.3f (%s), %s %.0f ohm, wire %.0f ohm, %.1f fF coupled to %.1f fF beside %s; %s' % (
            kind, name, corner, peak, threshold, receiver, driver, ohms, wire, coupled, ground, top, remedy(name, glitches)))
    report.append('')

    report.append('noise thresholds (fraction of the supply) by pulse width at half height, lowest of the family and corners,')
    report.append('quiet low / quiet high; 1.00 means that no pulse upset the pin')
    families = collections.defaultdict(dict)
    for corner in CORNERS:
        for (cell, pin, quiet), curve in curves_of[corner].items():
            family = re.sub(r'_\d+$', '', cell)
            for width, value in curve.items():
                families[(family, pin)][(width, quiet)] = min(families[(family, pin)].get((width, quiet), 9.0), value)
    report.append('%-16s %s' % ('cell/pin', ' '.join('%11s' % ('%.2f ns' % width) for width in WIDTHS)))
    for (family, pin), values in sorted(families.items()):
        report.append('%-16s %s' % ('%s/%s' % (family, pin), ' '.join(
            '%11s' % ('%s / %s' % tuple('%.2f' % values[(width, quiet)] if (width, quiet) in values else '-'
                                        for quiet in ('low', 'high'))) for width in WIDTHS)))
    report.append('')
    report.append('clock tree levels: coupling share of the total capacitance, and nets with the non-default rule')
    report.append('%-16s %6s %6s %s' % ('level', 'nets', 'rule', ' '.join('%12s' % corner for corner in CORNERS)))
    for level_name in ('root and trunk', 'upper levels', 'leaves'):
        entries = [shares.get((level_name, corner), [0, 0.0, 1.0, 0]) for corner in CORNERS]
        report.append('%-16s %6d %6d %s' % (level_name, entries[0][0], entries[0][3],
                                            ' '.join('%12.3f' % (entry[1] / entry[2] if entry[2] else 0) for entry in entries)))
    report.append('')

    detail += ['cause ' + line for line in cause_lines]
    for key in sorted(failing, key=lambda item: failing[item][1]):
        window = windows.get(key)
        detail.append('bound %s %s %s %s grounded %.4f bound %.4f window %s' % (key[0][0], key[0][1], key[1], key[2], failing[key][0],
                                                                             failing[key][1], '%.4f' % window[2] if window else '-'))
    for entry in glitches:
        margin, corner, kind, name, peak, width, threshold, receiver, driver, ohms, wire, coupled, ground, top, edges = entry
        detail.append('glitch %-12s %-7s %-44s peak %.3f width %.3f ns threshold %.3f receiver %s driver %s %.0f ohm wire %.0f ohm '
                      'coupled %.1f fF ground %.1f fF aggressors %s' % (corner, kind, name, peak, width, threshold, receiver,
                                                                       driver, ohms, wire, coupled, ground, top))
    for corner in CORNERS:
        for (driver, quiet), curve in sorted(holding_of[corner].items()):
            detail.append('holding %s %s %s %s' % (corner, driver, quiet, ' '.join('%.0f' % curve[offset] for offset in sorted(curve))))
        for (cell, pin, quiet), curve in sorted(curves_of[corner].items()):
            detail.append('threshold %s %s/%s quiet %s %s' % (corner, cell, pin, quiet,
                                                            ' '.join('%g:%.2f' % item for item in sorted(curve.items()))))

    glitch_misses = ['glitch %.3f over threshold %.3f at %.3f ns on %s %s at %s quiet %s (%s)' % (
        entry[4], entry[6], entry[5], entry[2], entry[3], entry[1], entry[8].rpartition(' ')[2], entry[7]) for entry in glitch_fails]
    delay_misses = []
    for key in delay_fails:
        session, side, endpoint = key
        window = (', window %.3f ns' % windows[key][2]) if key in windows else (', no window row' if options.window_table else '')
        delay_misses.append('delay bound %.3f ns at %s (%s %s %s, grounded %.3f%s)' % (
            failing[key][1], endpoint, session[0], session[1], 'setup' if side == 'max' else 'hold', failing[key][0], window))
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    with open(options.detail, 'w') as handle:
        handle.write('\n'.join(detail) + '\n')
    print('\n'.join(report))
    for miss in glitch_misses[:20] + delay_misses[:20] + misses:
        print('MISS: ' + miss)
    if glitch_misses or delay_misses or misses:
        print('crosstalk: FAIL %d delay checks, %d glitch cases on %d nets, %d other misses' % (
            len(delay_misses), len(glitch_misses), len(failing_nets), len(misses)))
        sys.exit(1)
    print('crosstalk: pass')


def remedy(name, glitches):
    """the first of a larger driver, wider spacing from the two largest aggressors, or both, that clears every case"""
    cases = [entry for entry in glitches if entry[3] == name]
    trials = [('weak holding driver, fix: a driver of twice the strength', 0.5, 1.0),
              ('long parallel run, fix: twice the spacing from the two largest aggressors', 1.0, 0.5),
              ('weak driver and long parallel run, fix: both', 0.5, 0.5)]
    for label, driver_share, coupling_share in trials:
        cleared = True
        for entry in cases:
            _, corner, kind, _, peak, width, threshold, receiver, driver, ohms, wire, coupled, ground, top, edges = entry
            largest = sorted({key[0] for key in edges}, key=lambda other: -sum(value for key, value in edges.items() if key[0] == other))[:2]
            changed = {key: value * (coupling_share if key[0] in largest else 1.0) for key, value in edges.items()}
            total = ground + coupled
            new_peak, area = glitch(ohms * driver_share + wire, total, changed)
            if new_peak > threshold:
                cleared = False
                break
        if cleared:
            return label
    return 'long net, fix: split it with a buffer near its far end'


if __name__ == '__main__':
    if sys.argv[1:2] == ['decks']:
        parser = argparse.ArgumentParser()
        parser.add_argument('command')
        parser.add_argument('--template', required=True)
        parser.add_argument('--out', required=True)
        parser.add_argument('--models', required=True)
        parser.add_argument('--cells', required=True)
        parser.add_argument('--corner', action='append', default=[], help='NAME:PROCESS:TEMPERATURE:SUPPLY')
        options = parser.parse_args()
        corners = {}
        for item in options.corner:
            name, process, temperature, supply = item.split(':')
            corners[name] = (options.models, process, temperature, supply, options.cells)
        write_decks(options.template, options.out, corners)
    elif sys.argv[1:2] == ['names']:
        write_names(sys.argv[2], sys.argv[3])
    else:
        main()
