# synthesis, layout, simulation and equivalence tools

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# synthesis: script, output folder, mode SDC, then the sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# reference for the equivalence check: the RTL as word-level cells, scan outputs taken off
SYNTH_REF = $(SYNTH) ref --top $(DESIGN) --threads 4 -I rtl --remove-port scan_out
# the same for the synthesized netlist, whose scan outputs are still the RTL's constant
SYNTH_REF_WHOLE = $(SYNTH) ref --top $(DESIGN) --threads 4 -I rtl

# layout: one Tcl stage per call, four threads
PNR_RUN = $(PNR) -no_init -no_splash -threads 4 -exit

# equivalence: a job file in its own real folder
EQUIV_RUN = $(EQUIV) --config

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# messages by which the layout tool tells that a constraint names nothing or does nothing
PNR_SDC_MISSES := STA-[0-9]+\] .*(not found|does nothing)

# scan shift simulation: the simulator's Verilator interface, building a binary of the placed netlist
SCAN_SIM_COMPILE = $(SIM) verilate --binary --timing -j 4 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --timescale 1ns/1ps

# the layout tool's routine lines, left out of the check logs' summaries
PNR_NOISE := ^\[(INFO|WARNING) |generated-by

# four-state reset simulation: the simulator compiles and runs the RTL testbench in one call
RESET_SIM_RUN = $(SIM) sim --top reset_x_tb --seed 1 --threads 1 --build-threads 4

# testbench builds at another tap count: the simulator's Verilator interface
BENCH_COMPILE = $(SIM) verilate --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY=
