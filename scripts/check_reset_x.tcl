lassign $argv work_dir options
if {$work_dir eq ""} {
    puts stderr "usage: check_reset_x.tcl WORK_DIR ?OPTION_FILE?"
    exit 1
}
set simulate $env(RESET_SIM_RUN)
set models $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# four-state run of the RTL with the quiet SRAM model and the kit's cell models
file delete -force $work_dir
file mkdir $work_dir
set sources [list models/sky130_sram_1kbyte_1rw1r_32x256_8.v {*}[lsort [glob rtl/*.sv]] tests/reset_x_tb.sv]
set extra [expr {$options eq "" ? {} : [list -f $options]}]
set status [catch {exec {*}$simulate -DFUNCTIONAL -DUNIT_DELAY= {*}$extra -I rtl -v $models/primitives.v \
    -v $models/sky130_fd_sc_hd.v {*}$sources >& $work_dir/sim.log}]

set handle [open $work_dir/sim.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
    if {[regexp {RESET X|unknown|released|shot_out|[a-z0-9_]+ is [01xz]+$} $line] && ![regexp {warning} $line]} {
        puts $line
    }
}
if {$status || ![regexp {RESET X PASS} $log]} {
    set reason [expr {[regexp {RESET X FAIL: [^\n]*} $log found] ? $found : "no pass line, see $work_dir/sim.log"}]
    puts "MISS: $reason"
    exit 1
}
puts "reset_x: pass"
