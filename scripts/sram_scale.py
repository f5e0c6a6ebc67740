#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

CELLS = [
    ("sky130_fd_sc_hd__inv_1", "Y", "A"),
    ("sky130_fd_sc_hd__inv_4", "Y", "A"),
    ("sky130_fd_sc_hd__nand2_1", "Y", "A"),
    ("sky130_fd_sc_hd__nor2_1", "Y", "A"),
    ("sky130_fd_sc_hd__buf_4", "X", "A"),
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK"),
]
SLEWS_NS = [0.01, 0.03, 0.06]
LOADS_PF = [0.002, 0.005, 0.015]
CORNERS = {"typical": "tt_025C_1v80", "slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
OCV = 0.05
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        yield match.group(1), block(text, match.start())


def numbers(text, name):
    match = re.search(r"\b%s\s*\(\s*\"([^)]*)\"\s*\)" % name, text)
    if not match:
        raise ValueError(f"no {name}")
    return [float(value) for value in re.sub(r"[\"\\\s]", " ", match.group(1)).replace(",", " ").split()]


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    raise ValueError(f"{value} lies outside {axis[0]} to {axis[-1]}")


def lookup(table, slew, load):
    slews = numbers(table, "index_1")
    loads = numbers(table, "index_2")
    values = numbers(table, "values")
    row, row_fraction = interpolate(slews, slew)
    column, column_fraction = interpolate(loads, load)

    def at(r, c):
        return values[r * len(loads) + c]

    low = at(row, column) * (1 - column_fraction) + at(row, column + 1) * column_fraction
    high = at(row + 1, column) * (1 - column_fraction) + at(row + 1, column + 1) * column_fraction
    return low * (1 - row_fraction) + high * row_fraction


def arc_tables(library, cell, output, related):
    match = re.search(r"\bcell\s*\(\s*\"%s\"\s*\)\s*\{" % re.escape(cell), library)
    if not match:
        raise ValueError(f"{cell} is not in the library")
    cell_text = block(library, match.start())
    for pin, pin_text in groups(cell_text, "pin"):
        if pin != output:
            continue
        for _, timing in groups(pin_text, "timing"):
            if re.search(r"related_pin\s*:\s*\"%s\"" % related, timing):
                tables = {edge: text for edge, (_, text) in
                          ((edge, next(groups(timing, edge))) for edge in ("cell_rise", "cell_fall"))}
                return tables
    raise ValueError(f"{cell} has no arc {related} to {output}")


def delays(library_dir):
    result = {}
    for corner, name in CORNERS.items():
        with open(os.path.join(library_dir, f"sky130_fd_sc_hd__{name}.lib")) as handle:
            library = handle.read()
        for cell, output, related in CELLS:
            tables = arc_tables(library, cell, output, related)
            for edge, table in tables.items():
                for slew in SLEWS_NS:
                    for load in LOADS_PF:
                        result[(corner, cell, edge, slew, load)] = lookup(table, slew, load)
    return result


def sdc_derates(path):
    derates = {}
    uncertainty = {}
    pins_named = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("set_timing_derate") and (SRAM in line or "$sram_cells" in line):
                value = float(next(word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)))
                for side in ("-late", "-early"):
                    for kind in ("-cell_delay", "-cell_check"):
                        if side in words and kind in words:
                            derates[(side, kind)] = value
            if line.startswith("set sram_clock_pins"):
                pins_named = "u_macro/clk" in line
            if line.startswith("set_clock_uncertainty") and "$sram_clock_pins" in line and pins_named:
                for side in ("-setup", "-hold"):
                    if side in words:
                        uncertainty[side] = float(words[words.index(side) + 1])
    return derates, uncertainty


def macro_holds(path):
    with open(path) as handle:
        library = handle.read()
    values = []
    for _, timing in groups(library, "timing"):
        if re.search(r"timing_type\s*:\s*\"?hold_", timing):
            for kind in ("rise_constraint", "fall_constraint"):
                for _, table in groups(timing, kind):
                    values += numbers(table, "values")
    if not values:
        raise ValueError(f"{path} has no hold constraint")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--sdc", help="fail unless this SDC derates the macro by the scales")
    parser.add_argument("--macro-lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        f"sky130A/libs.ref/sky130_sram_macros/lib/{SRAM}_TT_1p8V_25C.lib"))
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--setup-uncertainty", type=float, default=0.4)
    arguments = parser.parse_args()

    table = delays(arguments.lib_dir)
    print(f"{'cell':28} {'edge':9} {'slew ns':>7} {'load pF':>7} {'tt ns':>7} {'ss/tt':>6} {'ff/tt':>6}")
    slow_ratios = []
    fast_ratios = []
    for cell, _, _ in CELLS:
        for edge in ("cell_rise", "cell_fall"):
            for slew in SLEWS_NS:
                for load in LOADS_PF:
                    typical = table[("typical", cell, edge, slew, load)]
                    slow = table[("slow", cell, edge, slew, load)] / typical
                    fast = table[("fast", cell, edge, slew, load)] / typical
                    slow_ratios.append((slow, cell, edge, slew, load))
                    fast_ratios.append((fast, cell, edge, slew, load))
                    print(f"{cell:28} {edge:9} {slew:7.3f} {load:7.4f} {typical:7.4f} {slow:6.3f} {fast:6.3f}")

    late = max(slow_ratios)
    early = min(fast_ratios)
    late_derate = round(late[0] * (1 + OCV), 3)
    early_derate = round(early[0] * (1 - OCV), 3)
    print(f"late scale {late[0]:.3f} ({late[1]} {late[2]}, {late[3]} ns, {late[4]} pF), "
          f"with {OCV:.0%} OCV {late_derate:.3f}")
    print(f"early scale {early[0]:.3f} ({early[1]} {early[2]}, {early[3]} ns, {early[4]} pF), "
          f"with {OCV:.0%} OCV {early_derate:.3f}")

    # a negative hold constraint is scaled early, a positive one late, each toward its pessimistic side
    holds = macro_holds(arguments.macro_lib)
    hold_extra = max(value * (early_derate if value < 0 else late_derate) - value for value in holds)
    hold_uncertainty = math.ceil((arguments.hold_uncertainty + max(hold_extra, 0.0)) * 1000 - 1e-9) / 1000
    print(f"macro hold constraints {min(holds):.3f} to {max(holds):.3f} ns, scaled {hold_extra:+.4f} ns at most, "
          f"hold uncertainty at the macro clock pins {hold_uncertainty:.3f} ns")

    if arguments.sdc:
        derates, uncertainty = sdc_derates(arguments.sdc)
        wanted = {("-late", "-cell_delay"): late_derate, ("-late", "-cell_check"): late_derate,
                  ("-early", "-cell_delay"): early_derate}
        misses = [f"{side} {kind} is {derates.get((side, kind))}, not {value:.3f}"
                  for (side, kind), value in wanted.items() if derates.get((side, kind)) != value]
        if ("-early", "-cell_check") in derates:
            misses.append("an early check derate is set, where the hold uncertainty stands in for it")
        if uncertainty.get("-hold") != hold_uncertainty:
            misses.append(f"hold uncertainty at the macro clock pins is {uncertainty.get('-hold')}, "
                          f"not {hold_uncertainty:.3f}")
        # an uncertainty on a pin replaces the clock's, so the setup one must stand there too
        if uncertainty.get("-setup", 0.0) < arguments.setup_uncertainty:
            misses.append(f"setup uncertainty at the macro clock pins is {uncertainty.get('-setup')}, "
                          f"under {arguments.setup_uncertainty}")
        for miss in misses:
            print(f"MISS: {arguments.sdc}: {SRAM} {miss}")
        if misses:
            sys.exit(1)
        print(f"sram scale: pass ({arguments.sdc} scales the macro's delays and checks by these figures)")


if __name__ == "__main__":
    main()
