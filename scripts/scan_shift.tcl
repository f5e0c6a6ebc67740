lassign $argv netlist chain_report work_dir
if {$work_dir eq ""} {
    puts stderr "usage: scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR"
    exit 1
}
set compile $env(SCAN_SIM_COMPILE)
set models $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# chain lengths and falling-edge heads from the stitching report
set plusargs {}
set chains 0
set handle [open $chain_report]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s} $line -> chain clock length falling]} continue
    lappend plusargs +length$chain=$length +falling$chain=$falling
    incr chains
}
close $handle
if {$chains != 8} {
    puts stderr "$chain_report lists $chains chains, not 8"
    exit 1
}

# build
file delete -force $work_dir
file mkdir $work_dir
set sources [list $models/primitives.v $models/sky130_fd_sc_hd.v models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    $netlist tests/scan_shift_tb.sv]
if {[catch {exec {*}$compile --top-module scan_shift_tb -Mdir $work_dir/obj -DFUNCTIONAL -DUNIT_DELAY= \
        {*}$sources >& $work_dir/compile.log}]} {
    puts stderr "the scan shift testbench did not build, see $work_dir/compile.log"
    exit 1
}

# shift from a random start state
set status [catch {exec $work_dir/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 {*}$plusargs \
    >& $work_dir/shift.log}]
set handle [open $work_dir/shift.log]
set log [read $handle]
close $handle
puts -nonewline $log
if {$status || ![regexp {SCAN SHIFT PASS} $log]} {
    puts stderr "scan shift failed, see $work_dir/shift.log"
    exit 1
}
