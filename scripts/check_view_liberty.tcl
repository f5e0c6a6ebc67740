source scripts/check_view_session.tcl
need {VIEW_SIDE VIEW_CORNER VIEW_SDC VIEW_TABLE}

# Setup and hold of each port may differ between the model and the flat layout by the larger of 20 ps
# and 1% of the flat figure. A model has no common clock path to credit, so it is held to the flat
# slack without that credit, which the DAC lanes' data and forwarded clock share up to their leaf.
set tolerance_ns 0.020
set tolerance_share 0.01

switch $view_side {
    layout {
        need {VIEW_DB VIEW_WRAPPER}
        need_files [list $view_db.odb $view_sdc]
        foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
        read_corner $view_corner
        read_db $view_db.odb
        read_sdc $view_sdc
        extract_parasitics -ext_model_file $corner_rules -for_timing

        # flat slacks of every signal port that is no clock source
        set clock_sources {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
        }
        set directions {}
        set bits {}
        set slacks {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            if {$direction ni {input output}} continue
            if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { set base $name; set bit "" }
            dict set directions $base $direction
            if {$bit ne ""} { dict lappend bits $base $bit }
            if {$name in $clock_sources} continue
            dict set slacks $name [list $direction {*}[port_slacks $port]]
        }
        set ::sta_crpr_enabled 0
        set table [open $view_table w]
        puts $table "port,direction,setup_ns,hold_ns,setup_without_credit_ns,hold_without_credit_ns"
        dict for {name fields} $slacks {
            puts $table [join [list $name {*}$fields {*}[port_slacks [get_ports $name]]] ,]
        }
        close $table

        # a top that holds the model as its only instance, with the design's own ports
        set file [open $view_wrapper w]
        puts $file "module ${design}_model_top ([join [dict keys $directions] {, }]);"
        dict for {base direction} $directions {
            set range ""
            if {[dict exists $bits $base]} {
                set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
            }
            puts $file "  $direction $range$base;"
        }
        puts $file "  $design u_model ([join [lmap base [dict keys $directions] { string cat .$base ($base) }] {, }]);"
        puts $file "endmodule"
        close $file
        puts "flat layout $view_db.odb at $view_corner: [dict size $directions] ports and buses, table $view_table"
        finish view_liberty_layout
    }
    model {
        need {VIEW_LIB VIEW_WRAPPER}
        need_files [list $view_lib $view_sdc $view_table $view_wrapper]
    }
    default { miss "VIEW_SIDE is $view_side, neither layout nor model"; exit 1 }
}

# model in a top of its own
read_liberty $view_lib
if {![llength [get_lib_cells -quiet */$design]]} { miss "$view_lib has no cell $design"; finish view_liberty }
read_verilog $view_wrapper
link_design ${design}_model_top
# The model's delay arcs carry no derate and its checks carry those of the paths inside, so the SDC's
# derates stay on. Its SRAM derate names a library that this session lacks and is left out.
read_sdc $view_sdc

# every port of the layout is a pin of the model, in the same direction
set file [open $view_table]
gets $file
set flat {}
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { miss "unread line in $view_table: $line"; continue }
    dict set flat [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {![dict size $flat]} { miss "$view_table lists no port" }
dict for {name fields} $flat {
    set pin [get_pins -quiet u_model/$name]
    if {![llength $pin]} { miss "port $name is no pin of the model"; dict unset flat $name; continue }
    if {[get_property $pin direction] ne [lindex $fields 0]} {
        miss "port $name is [get_property $pin direction] in the model, [lindex $fields 0] in the layout"
    }
}

# slacks against the flat layout's, port by port
set groups {}
dict for {name fields} $flat {
    lassign $fields direction flat_setup flat_hold plain_setup plain_hold
    lassign [port_slacks [get_ports $name]] model_setup model_hold
    set side [expr {$direction eq "input" ? "in" : "out"}]
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] plain_slack [list $plain_setup $plain_hold] \
            model_slack [list $model_setup $model_hold] {
        if {"none" in [list $flat_slack $plain_slack $model_slack]} {
            if {$flat_slack ne "none" || $plain_slack ne "none" || $model_slack ne "none"} {
                miss "$name $check slack is $model_slack in the model, $flat_slack in the layout"
            }
            continue
        }
        set difference [expr {$model_slack - $plain_slack}]
        set allowed [expr {max($tolerance_ns, $tolerance_share * abs($plain_slack))}]
        set group [port_group $name]
        # Resets and test controls are bounded by a maximum delay without clock latency, which a model
        # cannot hold because the latency lies inside its arcs, so they are reported and not held.
        if {$group eq ""} {
            set group other
        } elseif {abs($difference) > $allowed} {
            miss [format "%s %s slack %.3f ns in the model, %.3f ns in the layout without the common path credit" \
                $name $check $model_slack $plain_slack]
        }
        dict lappend groups "$group $side $check" [list $flat_slack $model_slack $difference [expr {$flat_slack - $plain_slack}]]
    }
}

# worst slack of each group on both sides
puts "\nmodel $view_lib against the flat layout at $view_corner, worst slack (ns)"
puts [format "  %-8s %-4s %9s %9s %9s %9s %9s %9s" group "" setup model credit hold model credit]
foreach group [concat [dict keys $port_groups] other] {
    foreach direction {in out} {
        set line [format "  %-8s %-4s" $group $direction]
        set found 0
        set deviation 0.0
        foreach check {setup hold} {
            if {![dict exists $groups "$group $direction $check"]} { append line [format " %9s %9s %9s" - - -]; continue }
            set entries [dict get $groups "$group $direction $check"]
            set found 1
            set worst_flat [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
            set worst_model [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
            set credit [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 3 }]]
            set deviation [tcl::mathfunc::max $deviation {*}[lmap entry $entries { expr {abs([lindex $entry 2])} }]]
            append line [format " %9.3f %9.3f %9.3f" $worst_flat $worst_model $credit]
        }
        if {$found} { puts [format "%s   largest difference %.3f" $line $deviation] }
    }
}
foreach {group patterns} $port_groups {
    if {![llength [lsearch -all -glob [dict keys $groups] "$group *"]]} { miss "no timed port in group $group" }
}
finish view_liberty
