import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
KINDS = ["sram_clock", "clock_tree", "clock_gate", "flop", "buffer", "logic", "shot_bus", "physical"]
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")
PASSING = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|bufinv)")
FLOP = re.compile(r"__(s?df|s?edf|dl[xr]|dlxtn|dlxtp)")


def fail(text):
    print(f"power table: {text}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1]
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, ports = match.groups()
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", ports, re.S))
        cells[name] = (master, {pin: net.strip().lstrip("\\").strip() for pin, net in pins.items()})
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"unread header: {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unread line: {line.strip()}")
            power[fields[0]] = [float(value) for value in fields[2:]]
    return power


def unit_of_name(name):
    match = re.match(r"(u_[^/]+)/", name)
    return match.group(1) if match else ""


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("dout")


def main(netlist_path, power_path, clock_ports):
    cells = read_netlist(netlist_path)
    power = read_power(power_path)
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = name
            else:
                loads[net].append(name)

    # clock network: from the clock ports through buffers, inverters, delay cells and gates
    clock_cells = {}
    for port in clock_ports:
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                master, pins = cells[load]
                if PASSING.search(master) or "sdlclkp" in master:
                    clock_cells.setdefault(load, port)
                    nets.extend(net for pin, net in pins.items() if is_output(master, pin))

    def kind_of(name):
        master = cells[name][0]
        if PHYSICAL.search(master):
            return "physical"
        if master.startswith("sky130_sram"):
            return "sram"
        if "sdlclkp" in master:
            return "clock_gate"
        if name in clock_cells:
            return "clock_tree"
        if FLOP.search(master):
            return "flop"
        if PASSING.search(master):
            return "buffer"
        return "logic"

    # a cell that no unit holds serves the nearest unit that it feeds, and one that feeds none (such as a
    # buffer in front of an output port) the unit that drives it
    def traced_unit(name):
        nets = [net for pin, net in cells[name][1].items() if is_output(cells[name][0], pin)]
        seen = set()
        while nets:
            net = nets.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                unit = unit_of_name(load)
                if unit:
                    return unit
                nets.extend(n for p, n in cells[load][1].items() if is_output(cells[load][0], p))
        seen = set()
        current = name
        while current not in seen:
            seen.add(current)
            master, pins = cells[current]
            sources = [driver[net] for pin, net in pins.items() if not is_output(master, pin) and net in driver]
            if not sources:
                break
            unit = unit_of_name(sources[0])
            if unit:
                return unit
            current = sources[0]
        return "other"

    table = defaultdict(float)
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} cells of the netlist have no power row, such as {missing[0]}")
    for name, (master, pins) in cells.items():
        internal, switching, leakage, total = power[name]
        kind = kind_of(name)
        if kind == "physical":
            table[("fill, tap and diode", kind)] += total
            continue
        if kind == "clock_tree":
            table[(f"{clock_cells[name]} tree", kind)] += total
            continue
        unit = unit_of_name(name) or traced_unit(name)
        if kind == "sram":
            table[(unit, "sram_clock")] += internal + leakage
            table[(unit, "logic")] += switching
            continue
        if unit == "u_shot":
            kind = "shot_bus"
        table[(unit, kind)] += total

    units = sorted({unit for unit, kind in table})
    print(f"{'unit':24s}" + "".join(f"{kind:>11s}" for kind in KINDS) + f"{'total':>10s}")
    sums = defaultdict(float)
    for unit in units:
        values = [table.get((unit, kind), 0.0) * 1000.0 for kind in KINDS]
        for kind, value in zip(KINDS, values):
            sums[kind] += value
        print(f"{unit:24s}" + "".join(f"{value:11.3f}" for value in values) + f"{sum(values):10.3f}")
    print(f"{'total':24s}" + "".join(f"{sums[kind]:11.3f}" for kind in KINDS) + f"{sum(sums.values()):10.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: power_table.py NETLIST INSTANCES_TSV")
    main(sys.argv[1], sys.argv[2], ["core_clk", "cfg_clk", "adc0_clk", "adc1_clk"])
