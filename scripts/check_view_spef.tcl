source scripts/check_view_session.tcl
need {VIEW_SIDE VIEW_CORNER VIEW_TABLE}

# The netlist with the SPEF must give the flat layout's slacks within 5 ps.
set tolerance_ns 0.005

# layout or netlist at one corner, timed as sign-off reads it
switch $view_side {
    layout {
        need {VIEW_DB}
        need_files [list $view_db.odb]
        foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
        read_corner $view_corner
        read_db $view_db.odb
        set source "flat layout $view_db.odb"
    }
    netlist {
        need {VIEW_NETLIST VIEW_SPEF}
        need_files [list $view_netlist $view_spef $view_table]
        read_corner $view_corner
        read_verilog $view_netlist
        link_design $design
        set source "netlist $view_netlist with $view_spef"
    }
    default { miss "VIEW_SIDE is $view_side, neither layout nor netlist"; exit 1 }
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {$view_side eq "layout"} {
    extract_parasitics -ext_model_file $corner_rules -for_timing
} else {
    read_spef $view_spef
}

# Drivers without parasitics must be the same few on both sides: those whose nets have no wire.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    miss "unread parasitic annotation report: [string trim $annotation]"
    finish view_spef
}

# figures
set figures [dict create unannotated_drivers $unannotated partial_drivers $partial \
    setup_slack [worst_slack -max] hold_slack [worst_slack -min] \
    setup_tns [total_negative_slack -max] hold_tns [total_negative_slack -min]]
foreach {group patterns} $port_groups {
    set ports [get_ports $patterns]
    foreach check {setup hold} index {0 1} {
        set slacks [lmap port $ports { set slack [lindex [port_slacks $port] $index]; if {$slack eq "none"} continue; set slack }]
        if {[llength $slacks]} { dict set figures ${group}_$check [tcl::mathfunc::min {*}$slacks] }
    }
}

if {$view_side eq "layout"} {
    set table [open $view_table w]
    dict for {name value} $figures { puts $table [format "%s,%.4f" $name $value] }
    close $table
    puts "$source at $view_corner: [dict size $figures] figures, table $view_table"
    finish view_spef_layout
}

# against the flat layout
set file [open $view_table]
set flat {}
while {[gets $file line] >= 0} {
    if {![regexp {^([a-z0-9_]+),(-?[0-9.]+)$} $line -> name value]} { miss "unread line in $view_table: $line"; continue }
    dict set flat $name $value
}
close $file
if {![dict exists $flat setup_slack]} { miss "$view_table has no setup slack" }
puts "\n$source against the flat layout at $view_corner (ns)"
puts [format "  %-16s %10s %10s" figure layout netlist]
dict for {name value} $flat {
    if {![dict exists $figures $name]} { miss "$name is in the layout's figures only"; continue }
    set netlist_value [dict get $figures $name]
    puts [format "  %-16s %10.4f %10.4f" $name $value $netlist_value]
    if {[string match *_drivers $name]} {
        if {$netlist_value != $value} {
            miss [format "%s is %.0f with the netlist and SPEF, %.0f on the flat layout" $name $netlist_value $value]
        }
    } elseif {abs($netlist_value - $value) > $tolerance_ns} {
        miss [format "%s is %.4f ns with the netlist and SPEF, %.4f ns on the flat layout" $name $netlist_value $value]
    }
}
foreach name [dict keys $figures] {
    if {![dict exists $flat $name]} { miss "$name is in the netlist's figures only" }
}
finish view_spef
