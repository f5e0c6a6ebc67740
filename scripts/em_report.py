import argparse
import bisect
import collections
import csv
import math
import re
import sys

BOLTZMANN_EV = 8.617333e-5

# Black's equation, MTTF = A J^-n exp(Ea / kT), held at equal life from the kit's temperature to the
# block's hottest corner. n = 2 is Black's own exponent. Ea = 0.9 eV lies at the top of the range usually
# taken for aluminium lines, and a higher Ea cuts the limit further.
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lib", required=True, help="Liberty of the corner that draws the most current")
parser.add_argument("--limits", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--feeds", help="table of the current through every feed point")
parser.add_argument("--nets", nargs="+", default=["vccd1", "vssd1"])
args = parser.parse_args()


def fail(text):
    print(f"MISS: {text}")
    print(f"em: FAIL {text}")
    sys.exit(1)


def read_rows(path, delimiter="\t"):
    try:
        with open(path) as file:
            return list(csv.DictReader(file, delimiter=delimiter))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# kit limits at their own temperature
routing = collections.defaultdict(dict)
cuts = {}
via4_rule = {}
temperatures = set()
layer = kind = None
for line in open(args.tech_lef):
    if match := re.match(r"^LAYER (\S+)", line):
        layer, kind = match.group(1), None
    elif layer is None:
        continue
    elif re.match(rf"^END {re.escape(layer)}\b", line):
        layer = None
    elif match := re.match(r"^\s*TYPE (\S+) ;", line):
        kind = match.group(1)
    elif match := re.match(r"^\s*(?:DC|AC)CURRENTDENSITY (AVERAGE|RMS) ([0-9.]+) ;(.*)", line):
        found = re.search(r"Tj = ([0-9.]+) ?o?C", match.group(3))
        if not found:
            fail(f"no temperature for {layer}'s {match.group(1)} limit in {args.tech_lef}")
        temperatures.add(float(found.group(1)))
        if kind == "CUT":
            cuts[layer] = float(match.group(2)) * 1e-3
        else:
            routing[layer][match.group(1)] = float(match.group(2)) * 1e-3
    elif layer == "via4" and (match := re.match(r"^\s*(WIDTH|SPACING) ([0-9.]+) ;", line)):
        via4_rule[match.group(1)] = float(match.group(2))
    elif layer == "via4" and (match := re.match(r"^\s*ENCLOSURE (BELOW|ABOVE) ([0-9.]+) ([0-9.]+) ;", line)):
        via4_rule[match.group(1)] = max(float(match.group(2)), float(match.group(3)))
metals = ["met1", "met2", "met3", "met4", "met5"]
cut_layers = ["mcon", "via", "via2", "via3", "via4"]
for name in metals:
    for limit in ["AVERAGE", "RMS"]:
        if limit not in routing[name]:
            fail(f"{args.tech_lef} has no {limit} current limit on {name}")
for name in cut_layers:
    if name not in cuts:
        fail(f"{args.tech_lef} has no current limit on {name}")
if len(temperatures) != 1:
    fail(f"limits at several temperatures {sorted(temperatures)} in {args.tech_lef}")
if set(via4_rule) != {"WIDTH", "SPACING", "BELOW", "ABOVE"}:
    fail(f"incomplete via4 rule in {args.tech_lef}")
kit_celsius = temperatures.pop()
stack = ["li1"] + metals
cut_between = dict(zip(zip(stack, stack[1:]), cut_layers))

# the block's hottest corner and the derate to it
corner_celsius = []
allowance = {}
for line in open(args.limits):
    if match := re.match(r'^name = "\w+?_(n?)([0-9]+)C_', line):
        corner_celsius.append(float(match.group(2)) * (-1 if match.group(1) else 1))
    elif match := re.match(r"^\s*macro_mw\.(\S+)\s*=", line):
        allowance[match.group(1)] = True
if not corner_celsius or not allowance:
    fail(f"no corners or no macro allowance in {args.limits}")
hot_celsius = max(corner_celsius)
derate = min(1.0, math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV)
                           * (1 / (hot_celsius + 273.15) - 1 / (kit_celsius + 273.15))))

with open(args.lib) as lib:
    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", lib.read(20000))
if not match:
    fail(f"no nom_voltage in {args.lib}")
volts = float(match.group(1))


def wire_limit(name, width, kind="AVERAGE"):
    return routing[name][kind] * width * derate


def cut_limit(name, number):
    return cuts[name] * number * derate


def ma(amps):
    return f"{amps * 1e3:.3f}"


worst = {}
by_macro = {}
over = {}


def hold(group, ratio, text, amps, limit, macro=None):
    item = (ratio, text, amps, limit)
    if group not in worst or ratio > worst[group][0]:
        worst[group] = item
    if macro and ((macro, group) not in by_macro or ratio > by_macro[(macro, group)][0]):
        by_macro[(macro, group)] = item
    if ratio > 1.0:
        over[text] = item
    return item


# supply grid
class Shapes:
    size = 20.0

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, shape):
        for bx in range(int(shape[1] // self.size), int(shape[3] // self.size) + 1):
            for by in range(int(shape[2] // self.size), int(shape[4] // self.size) + 1):
                self.bins[(shape[0], bx, by)].append(shape)

    def near(self, shape):
        found = set()
        for bx in range(int(shape[1] // self.size), int(shape[3] // self.size) + 1):
            for by in range(int(shape[2] // self.size), int(shape[4] // self.size) + 1):
                found.update(self.bins.get((shape[0], bx, by), []))
        return found

    def at(self, name, x, y):
        return {shape for shape in self.bins.get((name, int(x // self.size), int(y // self.size)), [])
                if shape[1] - 1e-3 <= x <= shape[3] + 1e-3 and shape[2] - 1e-3 <= y <= shape[4] + 1e-3}


def width(shape):
    return min(shape[3] - shape[1], shape[4] - shape[2])


def touches(a, b):
    return a[1] <= b[3] + 1e-3 and b[1] <= a[3] + 1e-3 and a[2] <= b[4] + 1e-3 and b[2] <= a[4] + 1e-3


sources_of = collections.defaultdict(list)
rail = None
source_text = open(args.sources).read()
for line in source_text.splitlines():
    if match := re.match(r"^sources\.(\S+)\s*=", line):
        rail = match.group(1)
    elif rail and (match := re.search(r'\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]', line)):
        sources_of[rail].append((match.group(1), float(match.group(2)), float(match.group(3))))
if not (match := re.search(r"met5 straps \(([0-9.]+) um wide", source_text)):
    fail(f"{args.sources} gives no strap width")
strap_width = float(match.group(1))


def fitting(span, enclosure):
    pitch = via4_rule["WIDTH"] + via4_rule["SPACING"]
    return max(0, int((span - 2 * enclosure + via4_rule["SPACING"]) / pitch + 1e-9))


instances = read_rows(f"{args.work}/instances.tsv")
power = {row["instance"]: float(row["watts"]) for row in instances if row["master"] not in allowance}
lines = []
feeds_of = {}
for net in args.nets:
    totals = read_rows(f"{args.work}/{net}.total.tsv")
    if len(totals) != 1:
        fail(f"unread {args.work}/{net}.total.tsv")
    drawn = float(totals[0]["watts"]) / float(totals[0]["volts"])

    shapes = Shapes()
    vias = {}
    macro_pins = collections.defaultdict(list)
    for row in read_rows(f"{args.work}/{net}.shapes.tsv"):
        x0, y0, x1, y1 = (float(row[key]) for key in ["x0", "y0", "x1", "y1"])
        if row["kind"] == "via":
            key = (row["layer"], round(x0, 3), round(y0, 3))
            if key in vias:
                fail(f"two {row['layer']} vias at {x0} {y0} on {net}")
            vias[key] = int(row["cuts"])
        else:
            shape = (row["layer"], x0, y0, x1, y1, row["kind"], row["name"].rsplit("/", 1)[0])
            shapes.add(shape)
            if row["kind"] == "pin":
                macro_pins[shape[6]].append(shape)
    if not vias or not macro_pins:
        fail(f"no vias or no macro pins on {net} in {args.work}/{net}.shapes.tsv")

    # block wires that touch a macro's supply pins feed it
    feeds = {}
    for macro, pins in macro_pins.items():
        for pin in pins:
            for shape in shapes.near(pin):
                if shape[5] == "wire" and touches(shape, pin):
                    feeds[shape] = macro

    # cell current along each rail, so that a rail piece carries its own taps on top of the solver's figure
    taps = collections.defaultdict(list)
    for row in read_rows(f"{args.work}/{net}.voltage.csv", ","):
        if row["Instance"] in power:
            taps[round(float(row["Y location"]), 2)].append((float(row["X location"]), power[row["Instance"]] / volts))
    tap_sums = {}
    for y, points in taps.items():
        points.sort()
        running = [0.0]
        for _, amps in points:
            running.append(running[-1] + amps)
        tap_sums[y] = ([x for x, _ in points], running)

    def tap_current(y, x0, x1):
        if round(y, 2) not in tap_sums:
            return 0.0
        xs, running = tap_sums[round(y, 2)]
        return running[bisect.bisect_right(xs, max(x0, x1) + 1e-3)] - running[bisect.bisect_left(xs, min(x0, x1) - 1e-3)]

    outflow = collections.defaultdict(float)
    via_items = {}
    macro_joins = pieces = 0
    rows = read_rows(f"{args.work}/{net}.em.csv", ",")
    if not rows or len(rows[0]) != 7:
        fail(f"unread {args.work}/{net}.em.csv")
    for row in rows:
        values = list(row.values())
        try:
            a = (values[0], round(float(values[1]), 3), round(float(values[2]), 3))
            b = (values[3], round(float(values[4]), 3), round(float(values[5]), 3))
            amps = float(values[6])
        except (TypeError, ValueError):
            fail(f"unread line in {args.work}/{net}.em.csv: {values}")
        outflow[a] += amps
        outflow[b] += amps
        if a[0] == b[0]:
            ends = [shapes.at(*a), shapes.at(*b)]
            common = ends[0] & ends[1]
            if common:
                shape = max(common, key=width)
            elif ends[0] and ends[1]:
                shape = min((max(end, key=width) for end in ends), key=width)
            else:
                fail(f"{net} {a[0]} piece {a[1]} {a[2]} to {b[1]} {b[2]} lies on no shape")
            if a[0] == "met1":
                amps += tap_current(a[2], a[1], b[1])
            limit = wire_limit(a[0], width(shape))
            macro = None
            if shape[5] == "pin":
                macro = shape[6]
                group, where = "SRAM pins", f"pin of {macro}"
            elif shape in feeds:
                macro = feeds[shape]
                group, where = "SRAM feed straps", f"strap to {macro}"
            else:
                group, where = f"grid {a[0]}", {"met1": "rail", "met4": "strap"}.get(a[0], "wire")
            hold(group, amps / limit, f"{net} {a[0]} {where} {a[1]:.2f} {a[2]:.2f} to {b[1]:.2f} {b[2]:.2f}, "
                 f"{width(shape):.2f} um", amps, limit, macro)
            pieces += 1
        else:
            low, high = sorted([a, b], key=lambda end: stack.index(end[0]) if end[0] in stack else -1)
            if (low[0], high[0]) not in cut_between or (low[1], low[2]) != (high[1], high[2]):
                fail(f"{net} resistor joins {low} and {high}")
            cut = cut_between[(low[0], high[0])]
            key = (cut, low[1], low[2])
            if key not in vias:
                # the solver joins a macro's own pin shapes where they overlap, inside the macro's view
                inside = [pin for pins in macro_pins.values() for pin in pins
                          if pin[0] in (low[0], high[0]) and touches(pin, (pin[0], low[1], low[2], low[1], low[2]))]
                if len(inside) < 2:
                    fail(f"{net} {cut} resistor at {low[1]} {low[2]} matches no via of the layout")
                macro_joins += 1
                continue
            number = vias[key]
            limit = cut_limit(cut, number)
            fed = {feeds[shape] for name in metals for shape in shapes.at(name, low[1], low[2]) if shape in feeds}
            group = "SRAM feed vias" if fed else f"grid {cut}"
            where = f"under strap to {min(fed)}" if fed else "stack"
            via_items[key] = hold(group, amps / limit, f"{net} {cut} {where} at {low[1]:.2f} {low[2]:.2f}, {number} cuts",
                                  amps, limit, min(fed) if fed else None)
    unheld = [key for key in vias if key not in via_items]
    if unheld:
        fail(f"{len(unheld)} vias of {net} have no current from the solver, first {unheld[0]}")

    # feed points: the crossing's current, the via4 cuts that it can hold, and the nearest stack each side
    fed_total = 0.0
    feed_rows = feeds_of.setdefault(net, [])
    for layer_name, x, y in sources_of[net]:
        strap = [shape for shape in shapes.at(layer_name, x, y) if shape[5] == "wire"]
        if not strap:
            fail(f"{net} feed point {x} {y} lies on no {layer_name} wire")
        span = width(max(strap, key=width))
        amps = sum(current for (name, nx, ny), current in outflow.items()
                   if name == layer_name and abs(nx - x) < 1e-3 and abs(ny - y) <= strap_width / 2 + 1e-3)
        fed_total += amps
        feed_rows.append((net, x, y, amps))
        number = fitting(span, via4_rule["BELOW"]) * fitting(strap_width, via4_rule["ABOVE"])
        if number < 1:
            fail(f"no via4 cut fits the crossing at {x} {y}")
        hold("feed crossings (via4)", amps / cut_limit("via4", number),
             f"{net} feed {x:.2f} {y:.2f}, {ma(amps)} mA on the {number} via4 cuts that fit", amps, cut_limit("via4", number))
        beside = [key for key in via_items if abs(key[1] - x) < span / 2]
        for side in (1, -1):
            near = [key for key in beside if (key[2] - y) * side >= 0]
            if near:
                nearest = min(abs(key[2] - y) for key in near)
                for key in near:
                    if abs(key[2] - y) == nearest:
                        hold("stacks at feed points", *via_items[key])
    if abs(fed_total - drawn) > 0.02 * drawn:
        fail(f"{net}: the feed points carry {ma(fed_total)} mA of the {ma(drawn)} mA drawn")
    lines.append(f"{net}: {ma(drawn)} mA drawn, {ma(fed_total)} mA through {len(sources_of[net])} feed points; "
                 f"{pieces} wire pieces and {len(via_items)} via arrays held, {macro_joins} joins inside macro views left out")
    macros = sorted(macro_pins)


# signal and clock nets
# A transition moves the charge C V in about the driver's 10-90% slew t, taken as a rectangular pulse:
# peak C V / t, average C V r and RMS C V sqrt(r / t) at r transitions a second. The whole net's current
# is held against its narrowest wire and its fewest cuts, wherever they lie on the net.
nets = read_rows(f"{args.work}/nets.tsv")
if not nets:
    fail(f"no nets in {args.work}/nets.tsv")
net_items = []
for row in nets:
    try:
        cap = float(row["cap_pf"]) * 1e-12
        slew = float(row["slew_ns"]) * 1e-9
        rate = float(row["rate_per_s"])
        widths = [(entry.split(":")[0], float(entry.split(":")[1])) for entry in row["widths_um"].split(",")]
        net_cuts = [(entry.split(":")[0], int(entry.split(":")[1])) for entry in row["cuts"].split(",") if entry]
    except (TypeError, ValueError, IndexError):
        fail(f"unread line in {args.work}/nets.tsv: {row}")
    if slew <= 0 or cap <= 0:
        fail(f"net {row['net']} has no slew or no capacitance")
    for name in [name for name, _ in widths if name not in routing] + [name for name, _ in net_cuts if name not in cuts]:
        fail(f"net {row['net']} runs on {name}, for which the kit gives no limit")
    rms = cap * volts * math.sqrt(rate / slew)
    average = cap * volts * rate
    peak = cap * volts / slew
    narrowest = min(widths, key=lambda entry: wire_limit(entry[0], entry[1], "RMS"))
    wire = wire_limit(*narrowest, "RMS")
    fewest = min(net_cuts, key=lambda entry: cut_limit(*entry)) if net_cuts else None
    via = cut_limit(*fewest) if fewest else math.inf
    ratio = max(rms / wire, average / via)
    row["limits"] = (cap, slew, wire, via)
    kind = "clock" if row["kind"] == "clock" else "data"
    text = (f"{row['net']} ({row['cell']}, {cap * 1e12:.3f} pF, {slew * 1e9:.3f} ns, {rate / 1e6:.1f} M/s): "
            f"RMS {ma(rms)} on {narrowest[0]} {narrowest[1]:.2f} um (limit {ma(wire)}), "
            f"average {ma(average)} on {fewest[1] if fewest else 0} {fewest[0] if fewest else 'cut'} (limit {ma(via)}), peak {ma(peak)}")
    item = hold(f"{kind} nets", ratio, text, rms, wire)
    net_items.append((ratio, row, item, peak))

report = []
out = report.append
out(f"# generated by make em (scripts/em_nets.tcl, scripts/em_grid.tcl, scripts/em_report.py) on {args.layout}")
out(f"Currents at {volts:.2f} V, the fast corner's supply, with the largest extracted capacitance. Limits are the kit's")
out(f"at Tj = {kit_celsius:.0f} C times {derate:.3f} for {hot_celsius:.0f} C (Black's equation, n = {CURRENT_EXPONENT:.0f}, "
    f"Ea = {ACTIVATION_EV} eV).")
out("")
out("limit            DC (mA/um or mA/cut)  AC RMS (mA/um)")
for name in metals:
    out(f"  {name:15s} {routing[name]['AVERAGE'] * 1e3 * derate:8.3f}  {routing[name]['RMS'] * 1e3 * derate:14.3f}")
for name in cut_layers:
    out(f"  {name:15s} {cuts[name] * 1e3 * derate:8.3f}")
out("")
out("supply grid")
for line in lines:
    out(f"  {line}")
out("")
out("feed points: current that the chip grid's met5 strap and vias bring in at each crossing (mA)")
for net in args.nets:
    currents = sorted(amps for _, _, _, amps in feeds_of[net])
    out(f"  {net}: {len(currents)} points, largest {ma(currents[-1])}, median {ma(currents[len(currents) // 2])}, "
        f"smallest {ma(currents[0])}, total {ma(sum(currents))}")
out("")
out("worst ratio of current to limit by class")
order = [group for group in worst if group.startswith("grid met")] + \
        [group for group in worst if group.startswith("grid ") and not group.startswith("grid met")] + \
        ["feed crossings (via4)", "stacks at feed points", "SRAM pins", "SRAM feed straps", "SRAM feed vias",
         "clock nets", "data nets"]
for group in order:
    if group not in worst:
        fail(f"class {group} holds nothing")
    ratio, text, amps, limit = worst[group]
    out(f"  {group:22s} {ratio:6.3f}  {ma(amps)} mA of {ma(limit)}  {text}")
out("")


def tagged(pattern):
    return [(ratio, row, item, peak) for ratio, row, item, peak in net_items if re.search(pattern, row["tags"])]


def show(title, entries, count=None):
    entries = sorted(entries, key=lambda entry: -entry[0])[:count]
    if not entries:
        fail(f"no net for {title}")
    out(title)
    for ratio, row, item, peak in entries:
        out(f"  {ratio:6.3f}  {item[1]}")


out("SRAM supply, worst ratio on each macro's pins, the straps that feed them and the vias under those straps")
for macro in macros:
    for group in ["SRAM pins", "SRAM feed straps", "SRAM feed vias"]:
        if (macro, group) not in by_macro:
            fail(f"{macro} has no {group}")
        ratio, text, amps, limit = by_macro[(macro, group)]
        out(f"  {ratio:6.3f}  {text}: {ma(amps)} mA of {ma(limit)}")
out("")
show("core_clk trunk (port net and three levels below)", tagged(r"\btrunk[0-3]\b"))
show("largest clock nets", [entry for entry in net_items if entry[1]["kind"] == "clock"], 5)
show("DAC forwarded clocks", tagged(r"port:dac\d+_clk\b"))
show("SRAM clock pins", tagged(r"macro:[^,]*/clk[01]\b"))
show("SRAM address pins, worst five", tagged(r"macro:[^,]*/addr[01]\["), 5)
show("data nets, worst five", [entry for entry in net_items if entry[1]["kind"] == "data"], 5)
peak = max(net_items, key=lambda entry: entry[3])
out(f"largest peak {ma(peak[3])} mA on {peak[1]['net']}, for which the kit gives no limit")
counts = collections.Counter(row["rate_from"] for _, row, _, _ in net_items)
left_out = read_rows(f"{args.work}/nets_left_out.tsv")
if len(left_out) != 1:
    fail(f"unread {args.work}/nets_left_out.tsv")
out(f"rates: {counts['clock']} clock nets at their clocks, {counts['workload']} data nets at the workload's activity; "
    f"{left_out[0]['constant']} nets held constant by the mode and {left_out[0]['unrouted']} single-pin nets left out")

# not judged: the data nets that one transition in every core_clk cycle would take over their limit
CORE_RATE = 80e6
faster = 0
for ratio, row, item, peak in net_items:
    if row["kind"] == "clock" or float(row["rate_per_s"]) >= CORE_RATE:
        continue
    cap, slew, wire, via = row["limits"]
    if max(cap * volts * math.sqrt(CORE_RATE / slew) / wire, cap * volts * CORE_RATE / via) > 1.0:
        faster += 1
out(f"at one transition in every core_clk cycle, {faster} data nets would be over their limit (not judged)")
out("")
if over:
    out(f"{len(over)} items over their limit:")
    for ratio, text, amps, limit in sorted(over.values(), reverse=True):
        out(f"  {ratio:6.3f}  {text}")
else:
    out("no item is over its limit")

with open(args.report, "w") as file:
    file.write("\n".join(report) + "\n")
if args.feeds:
    with open(args.feeds, "w") as file:
        file.write(f"# generated by make em (scripts/em_report.py) on {args.layout}\n")
        file.write(f"# current through each feed point at {volts:.2f} V, the fast corner's supply\n")
        file.write("rail\tx_um\ty_um\tcurrent_ma\n")
        for net in args.nets:
            for _, x, y, amps in feeds_of[net]:
                file.write(f"{net}\t{x:.3f}\t{y:.3f}\t{ma(amps)}\n")
print("\n".join(report[1:]))
for ratio, text, amps, limit in sorted(over.values(), reverse=True):
    print(f"MISS: {text}: {ma(amps)} mA over {ma(limit)} mA (ratio {ratio:.2f})")
if over:
    print(f"em: FAIL {len(over)} items over their limit")
    sys.exit(1)
print("em: pass")
