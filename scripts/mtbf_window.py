#!/usr/bin/env python3
import argparse
import csv
import ctypes
import ctypes.util
import json
import math
import multiprocessing
import os
import re
import sys
import time

CAPTURE = 2.5e-9
STOP = CAPTURE + 2.5e-9
STEP = 1e-12
BRACKET = 0.8e-9
RESOLUTION = 1e-17
NOMINAL_SETUP = 0.5e-9
# delta = dt0 - dt, in seconds: the fit takes the region where the delay grows by tau per e-fold alone
FIT_DELTAS = [10 ** (-15 + k / 4) for k in range(9)]
SHOWN_DELTAS = [1e-12, 1e-11, 1e-10]
# the fit's worst residual, as a share of tau, beyond which the measurement counts as undecided
RESIDUAL_SHARE = 0.05
# 20 to 80% slews of the Liberty views, as full-swing ramps
SLEW_SPAN = 0.6

MODELS = "sky130A/libs.tech/combined/sky130.lib.spice"
CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"


def fail(message):
    print(f"mtbf_window: FAIL {message}")
    sys.exit(1)


def corner_conditions(corner):
    match = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d\d)", corner)
    if not match:
        fail(f"unread corner name {corner}")
    section, negative, degrees, volts, hundredths = match.groups()
    temperature = -int(degrees) if negative else int(degrees)
    return section, temperature, int(volts) + int(hundredths) / 100


def cell_ports(cells_file, cell):
    with open(cells_file) as spice:
        for line in spice:
            if line.startswith(f".subckt {cell} "):
                return line.split()[2:]
    fail(f"no subcircuit {cell} in {cells_file}")


def port_nets(ports):
    nets = {"CLK": "clock", "D": "data", "Q": "q", "SCD": "vgnd", "SCE": "vgnd", "RESET_B": "vpwr",
            "SET_B": "vpwr", "VGND": "vgnd", "VNB": "vgnd", "VPB": "vpwr", "VPWR": "vpwr"}
    missing = [port for port in ports if port not in nets]
    if missing:
        return None, missing
    return " ".join(nets[port] for port in ports), []


class Simulator:
    def __init__(self, deck):
        name = os.environ.get("NGSPICE_LIBRARY") or ctypes.util.find_library("ngspice") or "libngspice.so"
        self.library = ctypes.CDLL(name)
        self.errors = []
        text_callback = ctypes.CFUNCTYPE(ctypes.c_int, ctypes.c_char_p, ctypes.c_int, ctypes.c_void_p)
        exit_callback = ctypes.CFUNCTYPE(ctypes.c_int, ctypes.c_int, ctypes.c_bool, ctypes.c_bool, ctypes.c_int,
                                         ctypes.c_void_p)
        self.callbacks = (text_callback(self.output), text_callback(lambda *_: 0), exit_callback(lambda *_: 0))
        self.library.ngSpice_Init(*self.callbacks, None, None, None, None)

        class VectorInfo(ctypes.Structure):
            _fields_ = [("name", ctypes.c_char_p), ("type", ctypes.c_int), ("flags", ctypes.c_short),
                        ("real", ctypes.POINTER(ctypes.c_double)), ("complex", ctypes.c_void_p),
                        ("length", ctypes.c_int)]

        self.library.ngGet_Vec_Info.restype = ctypes.POINTER(VectorInfo)
        self.command("set ngbehavior=hsa")
        self.command("set ng_nomodcheck")
        # ngspice evaluates devices in two threads unless told, and the processes already share the cores
        self.command("set num_threads=1")
        self.command(f"source {deck}")
        if self.errors:
            raise RuntimeError(f"{deck}: {self.errors[0]}")

    def output(self, text, ident, user):
        line = text.decode(errors="replace")
        if re.match(r"stderr (Error|error|.*fatal)", line):
            self.errors.append(line[7:])
        return 0

    def command(self, text):
        if self.library.ngSpice_Command(text.encode()) != 0:
            raise RuntimeError(f"ngspice refused: {text}")

    def vector(self, name):
        pointer = self.library.ngGet_Vec_Info(name.encode())
        if not pointer:
            raise RuntimeError(f"no vector {name}")
        info = pointer.contents
        return [info.real[index] for index in range(info.length)]


def measure(job):
    try:
        return measure_edge(job)
    except RuntimeError as error:
        return {**job, "error": str(error)}


# one cell, corner and data edge
def measure_edge(job):
    simulator = Simulator(job["deck"])
    supply = job["supply"]
    old, new = (0.0, supply) if job["edge"] == "rise" else (supply, 0.0)
    ramp = job["data_ramp"]
    runs = 0

    def run(offset):
        nonlocal runs
        runs += 1
        edge = CAPTURE + offset
        simulator.command(f"alter @vdata[pwl] = [ 0 {old} {edge - ramp / 2:.17e} {old} {edge + ramp / 2:.17e} {new} ]")
        simulator.command(f"tran {STEP} {STOP} 0 {STEP}")
        if simulator.errors:
            raise RuntimeError(simulator.errors[-1])
        times = simulator.vector("time")
        output = simulator.vector("q")
        simulator.command("destroy all")
        half = supply / 2
        took = (output[-1] > half) == (new > half)
        settled = abs(output[-1] - new) < 0.1 * supply or abs(output[-1] - old) < 0.1 * supply
        crossing = None
        for index in range(len(times) - 1, 0, -1):
            if times[index] <= CAPTURE:
                break
            if (output[index] - half) * (output[index - 1] - half) <= 0 and output[index] != output[index - 1]:
                fraction = (half - output[index - 1]) / (output[index] - output[index - 1])
                crossing = times[index - 1] + fraction * (times[index] - times[index - 1]) - CAPTURE
                break
        return took, settled, crossing

    early, late = -BRACKET, BRACKET
    took_early, _, _ = run(early)
    took_late, _, _ = run(late)
    if not took_early or took_late:
        return {**job, "error": f"offsets {early * 1e12:.0f} and {late * 1e12:.0f} ps do not bracket the capture"}
    while late - early > RESOLUTION:
        middle = (early + late) / 2
        took, _, _ = run(middle)
        if took:
            early = middle
        else:
            late = middle
    balance = (early + late) / 2

    points = []
    for delta in FIT_DELTAS + SHOWN_DELTAS:
        took, settled, crossing = run(balance - delta)
        points.append({"delta": delta, "took": took, "settled": settled, "delay": crossing,
                       "fitted": delta in FIT_DELTAS})
    took, settled, nominal = run(balance - NOMINAL_SETUP)
    if not took or not settled or nominal is None:
        return {**job, "error": "no clock-to-output delay at the nominal setup"}

    bad = [point for point in points if not point["took"] or not point["settled"] or point["delay"] is None]
    if bad:
        return {**job, "error": f"output unresolved or not taken at delta {bad[0]['delta']:.1e} s"}

    # least squares of delay on -ln(delta)
    fitted = [point for point in points if point["fitted"]]
    xs = [-math.log(point["delta"]) for point in fitted]
    ys = [point["delay"] for point in fitted]
    count = len(xs)
    mean_x, mean_y = sum(xs) / count, sum(ys) / count
    tau = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    t0 = mean_y - tau * mean_x
    for point in points:
        point["residual"] = point["delay"] - (t0 - tau * math.log(point["delta"]))
    worst = max(abs(point["residual"]) for point in fitted)
    # both sides of the balance point count toward the window, which the latch's linear response makes even
    window = 2 * math.exp((t0 - nominal) / tau)
    return {**job, "balance": balance, "tau": tau, "t0": t0, "nominal": nominal, "window": window,
            "worst_residual": worst, "points": points, "runs": runs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", required=True, action="append", help="CORNER=TABLE from the layout session")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True, help="folder for the decks and windows.json")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    models, cells = os.path.join(kit, MODELS), os.path.join(kit, CELLS)
    for path in (models, cells, arguments.deck):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    with open(arguments.deck) as deck_file:
        template = deck_file.read()
    os.makedirs(arguments.out, exist_ok=True)

    # worst placed load and slews for each first-stage cell at each corner
    jobs = []
    for entry in arguments.stages:
        corner, _, table = entry.partition("=")
        section, temperature, supply = corner_conditions(corner)
        with open(table) as table_file:
            rows = list(csv.DictReader(table_file, delimiter="\t"))
        if not rows:
            fail(f"no synchronizer in {table}")
        conditions = {}
        for row in rows:
            cell = row["stages"].split(",")[0].removeprefix("sky130_fd_sc_hd__")
            worst = conditions.setdefault(cell, {"load": 0.0, "clock_slew": 0.0, "data_slew": 0.0})
            for key, column in (("load", "load_ff"), ("clock_slew", "clock_slew_ns"), ("data_slew", "data_slew_ns")):
                worst[key] = max(worst[key], float(row[column]))
        for cell, worst in sorted(conditions.items()):
            full = f"sky130_fd_sc_hd__{cell}"
            ports, missing = port_nets(cell_ports(cells, full))
            if missing:
                fail(f"{full} has pins the deck does not tie: {missing}")
            for edge in ("rise", "fall"):
                old, new = ("0", "{supply}") if edge == "rise" else ("{supply}", "0")
                fields = {"MODELS": models, "SECTION": section, "CELLS": cells, "TEMPERATURE": str(temperature),
                          "SUPPLY": f"{supply:.2f}", "CLOCK_RAMP": f"{worst['clock_slew'] / SLEW_SPAN:.4f}n",
                          "DATA_RAMP": f"{worst['data_slew'] / SLEW_SPAN:.4f}n", "CAPTURE": f"{CAPTURE * 1e9:.2f}n",
                          "OLD": old, "NEW": new, "PORTS": ports, "CELL": full, "LOAD": f"{worst['load']:.3f}f"}
                deck = template
                for key, value in fields.items():
                    deck = deck.replace(f"@{key}@", value)
                if "@" in deck:
                    fail(f"unfilled field in {arguments.deck}: {re.search(r'@[A-Z_]*@', deck).group(0)}")
                path = os.path.join(arguments.out, f"{cell}_{corner}_{edge}.sp")
                with open(path, "w") as out:
                    out.write(deck)
                jobs.append({"cell": full, "corner": corner, "edge": edge, "deck": os.path.abspath(path),
                             "supply": supply, "load_ff": worst["load"], "clock_slew_ns": worst["clock_slew"],
                             "data_slew_ns": worst["data_slew"], "data_ramp": worst["data_slew"] / SLEW_SPAN * 1e-9})

    start = time.time()
    context = multiprocessing.get_context("spawn")
    with context.Pool(arguments.jobs, maxtasksperchild=1) as pool:
        results = pool.map(measure, jobs, chunksize=1)
    elapsed = time.time() - start

    errors = [result for result in results if "error" in result]
    for result in results:
        if "error" in result:
            print(f"MISS: {result['cell']} {result['corner']} data {result['edge']}: {result['error']}")
            continue
        share = result["worst_residual"] / result["tau"]
        print(f"{result['cell']:28} {result['corner']:13} data {result['edge']:4}  tau {result['tau'] * 1e12:7.2f} ps  "
              f"T_w {result['window'] * 1e12:8.3f} ps  t_cq {result['nominal'] * 1e12:6.1f} ps  "
              f"worst residual {result['worst_residual'] * 1e12:5.2f} ps  {result['runs']} runs")
        if share > RESIDUAL_SHARE:
            print(f"MISS: {result['cell']} {result['corner']} data {result['edge']}: residual "
                  f"{result['worst_residual'] * 1e12:.2f} ps is over {RESIDUAL_SHARE:.0%} of tau")
            errors.append(result)
    with open(os.path.join(arguments.out, "windows.json"), "w") as out:
        json.dump({"deck": arguments.deck, "seconds": elapsed, "results": results}, out, indent=1)
    print(f"{len(jobs)} measurements in {elapsed:.0f} s")
    if errors:
        fail(f"{len(errors)} of {len(jobs)} measurements undecided")
    print("mtbf_window: pass")


if __name__ == "__main__":
    main()
