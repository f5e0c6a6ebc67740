source scripts/check_view_session.tcl
need {TRIAL_VIEWS TRIAL_CORNER TRIAL_ROUTED TRIAL_SDC TRIAL_MODEL_TABLE TRIAL_TIMING}

set corner_rules [dict create $slow_corner $rc_rules_slow $fast_corner $rc_rules_fast]
if {![dict exists $corner_rules $trial_corner]} { miss "no extraction rules for corner $trial_corner"; exit 1 }
set rules [dict get $corner_rules $trial_corner]
set model $trial_views/${design}_$trial_corner.lib
need_files [list $model $trial_routed $trial_sdc $trial_model_table $rules]
file mkdir $trial_timing
set prefix $trial_timing/chip_trial_$trial_corner

# top with the block's model
read_liberty $model
if {![llength [get_lib_cells -quiet */$design]]} { miss "$model has no cell $design"; finish chip_trial_timing }
switch [file extension $trial_routed] {
    .def {
        set abstract $trial_views/$design.lef
        need_files [list $abstract]
        read_lef $tech_lef
        read_lef $abstract
        read_def $trial_routed
        set routed 1
    }
    .odb {
        read_db $trial_routed
        set routed 1
    }
    .v {
        set file [open $trial_routed]
        regexp {module\s+(\w+)} [read $file] -> top
        close $file
        read_verilog $trial_routed
        link_design $top
        set routed 0
    }
    default { miss "$trial_routed is no DEF, database or Verilog"; exit 1 }
}
set instance [get_cells -quiet u_dpd]
if {![llength $instance] || [get_property $instance ref_name] ne $design} { miss "the top holds no $design instance u_dpd"; exit 1 }

# block pins and the top ports on their nets
set ports {}
set directions {}
foreach pin [get_pins u_dpd/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set net [get_nets -quiet -of_objects $pin]
    set port [expr {[llength $net] ? [get_ports -quiet -of_objects $net] : ""}]
    if {[llength $port] != 1} { miss "block pin $name has [llength $port] top ports on its net"; continue }
    dict set ports $name [get_full_name $port]
    dict set directions $name $direction
}
puts "[dict size $ports] block pins on top ports"

read_sdc $trial_sdc

# endpoints
# The forwarded lane clocks leave the chip as clocks, so they are no data endpoints and are judged by
# their latency below.
set lanes {0 1 2 3}
set clock_outputs [lmap lane $lanes { dict get $ports dac${lane}_clk }]
check_setup -verbose -unconstrained_endpoints -generated_clocks > $prefix.setup.rpt
set file [open $prefix.setup.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    if {[regexp {^  (\S+)$} $line -> name] && $name in $clock_outputs} continue
    miss "constraints: [string trim $line]"
}
close $file

# arrivals at both ends of every top net
proc arrivals {object} {
    lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $object $property]
        expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "none"}
    }
}
proc take_figures {} {
    set figures {}
    dict for {name port} $::ports {
        set top [get_ports $port]
        set pin [get_pins u_dpd/$name]
        set net [get_nets -of_objects $pin]
        with_output_to_variable text { report_net -digits 5 $net }
        if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> capacitance]} { miss "unread net report of $port"; set capacitance 0 }
        set load [expr {[dict get $::directions $name] eq "input" ? $pin : $top}]
        set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} { get_property $load slew_max_$edge }]]
        set wire [[ord::get_db_block] findNet [get_full_name $net]]
        set length [expr {$wire eq "NULL" || [$wire getWire] eq "NULL" ? 0.0 : [[$wire getWire] getLength] / $::dbu}]
        dict set figures $name [dict create slacks [port_slacks $top] pin [arrivals $pin] port [arrivals $top] \
            capacitance $capacitance slew $slew length $length]
    }
    return $figures
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bare [take_figures]

# parasitics of the top nets
if {!$routed} {
    miss "$trial_routed has no routing, so the top nets have no parasitics"
    set wired $bare
} else {
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.spef
    if {![file exists $prefix.spef] || ![file size $prefix.spef]} { miss "no parasitics in $prefix.spef"; finish chip_trial_timing }
    read_spef $prefix.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
            ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        miss "unread parasitic annotation report: [string trim $annotation]"
    } elseif {$unannotated || $partial} {
        miss "top nets without parasitics: [string trim $annotation]"
    }
    set wired [take_figures]
}

# change of an arrival from the bare top to the wired one, or along a wire; late and early, worst edge
proc change {to from} {
    set late ""
    set early ""
    foreach end $to start $from index {0 1 2 3} {
        if {"none" in [list $start $end]} continue
        set value [expr {$end - $start}]
        if {$index < 2} {
            if {$late eq "" || $value > $late} { set late $value }
        } elseif {$early eq "" || $value < $early} {
            set early $value
        }
    }
    list [expr {$late eq "" ? 0.0 : $late}] [expr {$early eq "" ? 0.0 : $early}]
}
proc wire {name} {
    set figures [dict get $::wired $name]
    if {[dict get $::directions $name] eq "input"} {
        change [dict get $figures pin] [dict get $figures port]
    } else {
        change [dict get $figures port] [dict get $figures pin]
    }
}

# model check's figures, without the common path credit, which a model cannot give
set file [open $trial_model_table]
gets $file
set check {}
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { miss "unread line in $trial_model_table: $line"; continue }
    lassign $fields name direction - - setup hold
    dict set check $name [list $direction $setup $hold]
}
close $file
if {![dict size $check]} { miss "$trial_model_table lists no port" }
set clock_pins [concat {core_clk cfg_clk adc0_clk adc1_clk} [lmap lane $lanes { string cat dac${lane}_clk }]]
dict for {name port} $ports {
    if {$name ni $clock_pins && ![dict exists $check $name]} { miss "$name has no figure in the model check" }
}

# slacks by group
set groups {}
set controls {}
dict for {name fields} $check {
    lassign $fields direction check_setup check_hold
    if {![dict exists $ports $name]} { miss "$name of the model check is no pin of the block in the top"; continue }
    if {[dict get $directions $name] ne $direction} { miss "$name is [dict get $directions $name] here, $direction in the model check" }
    set group [port_group $name]
    if {$group eq ""} { lappend controls $name; set group other }
    set side [expr {$direction eq "input" ? "in" : "out"}]
    foreach check_name {setup hold} index {0 1} check_slack [list $check_setup $check_hold] {
        set chip_slack [lindex [dict get $wired $name slacks] $index]
        set bare_slack [lindex [dict get $bare $name slacks] $index]
        if {$chip_slack eq "none" || $check_slack eq "none"} {
            if {$chip_slack ne $check_slack} { miss "$name $check_name slack is $chip_slack at the chip, $check_slack in the model check" }
            continue
        }
        dict lappend groups "$group $side $check_name" [list $chip_slack $bare_slack $check_slack $name]
    }
}
foreach {group patterns} $port_groups {
    if {![llength [lsearch -all -glob [dict keys $groups] "$group *"]]} { miss "no figure for port group $group" }
}

set report [open $prefix.txt w]
puts $report "chip trial at $trial_corner: $model in $trial_routed with $trial_sdc"
puts $report "model check: $trial_model_table, flat layout without the common path credit\n"
puts $report "worst slack by port group (ns): model check, chip without and with the top nets' parasitics"
puts $report [format "  %-8s %-4s %8s %8s %8s %8s   %8s %8s %8s %8s" group "" setup bare chip diff hold bare chip diff]
set worst {}
foreach group [concat [dict keys $port_groups] other] {
    foreach side {in out} {
        if {![llength [lsearch -all -glob [dict keys $groups] "$group $side *"]]} continue
        set line [format "  %-8s %-4s" $group $side]
        foreach check_name {setup hold} {
            if {![dict exists $groups "$group $side $check_name"]} {
                append line [format " %8s %8s %8s %8s  " - - - -]
                continue
            }
            set entries [dict get $groups "$group $side $check_name"]
            lassign [lindex [lsort -real -index 0 $entries] 0] chip_slack - - port
            lassign [lindex [lsort -real -index 1 $entries] 0] - bare_slack - bare_port
            set check_slack [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 2 }]]
            append line [format " %8.3f %8.3f %8.3f %+8.3f  " $check_slack $bare_slack $chip_slack [expr {$chip_slack - $check_slack}]]
            dict set worst "$group $side $check_name" [lsort -unique [list $port $bare_port]]
        }
        puts $report $line
    }
}

# clocks at the block's pins
puts $report "\nclock wires, chip pin to block pin (ns, late:early, worst edge) and wire capacitance (pF)"
set clock_wires {}
foreach clock {core_clk cfg_clk adc0_clk adc1_clk} {
    dict set clock_wires $clock [wire $clock]
    puts $report [format "  %-9s %-18s %6.3f:%-6.3f %8.5f" $clock [dict get $ports $clock] {*}[wire $clock] [dict get $wired $clock capacitance]]
}

# worst ports, with and without the top wires
# A port's change of slack is split along its path: the launch clock's top wire and the model's output
# arc, which now drives the wire, for an output, then the data wire, and the capture clock's arrival,
# which is its top wire for an input and the forwarded clock at the chip pin for a lane output. For an
# input the model's setup or hold arc follows the slew at the block pin, and takes the rest of the change.
puts $report "\nworst ports of each group and their top nets (ns; late figures for setup and early for hold, capture the other way)"
puts $report [format "  %-8s %-4s %-5s %-20s %7s %7s %7s %7s %7s %7s %8s %8s" group "" check port \
    change launch arc data capture slew "cap (pF)" "wire (um)"]
set table [open $prefix.csv w]
puts $table "group,side,check,port,model_check_ns,chip_bare_ns,chip_ns,launch_wire_ns,arc_change_ns,data_wire_ns,capture_change_ns,slew_ns,wire_capacitance_pf,wire_length_um"
foreach {key name} [concat {*}[lmap {key names} $worst { concat {*}[lmap name $names { list $key $name }] }]] {
    lassign $key group side check_name
    set index [expr {$check_name eq "setup" ? 0 : 1}]
    set check_slack [lindex [dict get $check $name] [expr {$index + 1}]]
    set bare_slack [lindex [dict get $bare $name slacks] $index]
    set chip_slack [lindex [dict get $wired $name slacks] $index]
    set change [expr {$chip_slack - $bare_slack}]
    set top [get_ports [dict get $ports $name]]
    set path_delay [expr {$index ? "min" : "max"}]
    set end [lindex [find_timing_paths -path_delay $path_delay {*}[expr {$side eq "in" ? [list -from $top] : [list -to $top]}]] 0]
    set launch_clock [get_name [get_property $end startpoint_clock]]
    set capture_clock [get_name [get_property $end endpoint_clock]]
    set data [lindex [wire $name] $index]
    set launch 0.0
    set capture 0.0
    if {$side eq "in"} {
        set capture [lindex [dict get $clock_wires $capture_clock] [expr {1 - $index}]]
        set arc [expr {$index ? $data - $capture - $change : $capture - $data - $change}]
    } else {
        set launch [lindex [dict get $clock_wires $launch_clock] $index]
        set arc [expr {[lindex [change [dict get $wired $name pin] [dict get $bare $name pin]] $index] - $launch}]
        if {[regexp {^dac[0-3]_clk$} $capture_clock]} {
            set capture [lindex [change [dict get $wired $capture_clock port] [dict get $bare $capture_clock port]] [expr {1 - $index}]]
        }
    }
    set net [dict get $wired $name]
    puts $report [format "  %-8s %-4s %-5s %-20s %+7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8.4f %8.1f" $group $side $check_name \
        [get_full_name $top] $change $launch $arc $data $capture [dict get $net slew] [dict get $net capacitance] [dict get $net length]]
    puts $table [join [concat [list $group $side $check_name $name $check_slack $bare_slack $chip_slack] \
        [lmap value [list $launch $arc $data $capture [dict get $net slew]] { format %.4f $value }] \
        [list [dict get $net capacitance] [format %.1f [dict get $net length]]]] ,]
}
close $table

# block pins over the model's limits
report_check_types -max_capacitance -max_slew -violators > $prefix.limits.rpt
set file [open $prefix.limits.rpt]
set kind ""
set over {}
while {[gets $file line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} continue
    if {[regexp {^(u_dpd/\S+|chip_\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
        dict lappend over $kind [list $pin $limit $value]
    }
}
close $file
puts $report "\npins over the model's limits ($prefix.limits.rpt)"
foreach kind {slew capacitance} {
    if {![dict exists $over $kind]} { puts $report "  $kind: none"; continue }
    lassign [lindex [dict get $over $kind] 0] pin limit value
    puts $report [format "  %s: %d pins, worst %s at %s against %s" $kind [llength [dict get $over $kind]] $pin $value $limit]
}

# resets and test controls
puts $report "\nresets and test controls, setup slack (ns): model check, chip"
foreach name [lsort $controls] {
    lassign [dict get $check $name] - check_setup
    set chip_setup [lindex [dict get $wired $name slacks] 0]
    set note [expr {$chip_setup eq "none" ? "no arc in the model" : ""}]
    puts $report [format "  %-10s %8s %8s  %s" $name $check_setup $chip_setup $note]
}

# forwarded lane clocks
# A lane clock's edge follows the falling edge of core_clk, so its latency is its arrival at the chip
# pin less that of the core_clk fall at the chip pin, from edges of the same time.
set core_fall [sta::time_sta_ui [lindex [[sta::find_clock core_clk] waveform] 1]]
puts $report "\nforwarded clock latency from the core_clk fall at the chip pin (ns, late:early)"
puts $report [format "  %-5s %-15s %-15s %-15s %-15s %8s %8s %8s" lane "rise model" "rise chip" "fall model" "fall chip" core arc wire]
foreach lane $lanes {
    set waveform [lmap edge [[sta::find_clock dac${lane}_clk] waveform] { sta::time_sta_ui $edge }]
    set line [format "  dac%-2s" $lane]
    set found 1
    foreach edge {0 1} {
        foreach figures [list $bare $wired] {
            set dac [lindex [dict get $figures dac${lane}_clk port] $edge]
            set dac_early [lindex [dict get $figures dac${lane}_clk port] [expr {$edge + 2}]]
            set core [lindex [dict get $figures core_clk port] 1]
            set core_early [lindex [dict get $figures core_clk port] 3]
            if {"none" in [list $dac $dac_early $core $core_early]} {
                set found 0
                append line [format " %-15s" none]
                continue
            }
            set offset [expr {[lindex $waveform $edge] - $core_fall}]
            append line [format " %6.3f:%-8.3f" [expr {$dac - $core - $offset}] [expr {$dac_early - $core_early - $offset}]]
        }
    }
    if {!$found} { miss "dac${lane}_clk has no latency at the chip pin" }
    set core_wire [lindex [change [dict get $wired core_clk pin] [dict get $wired core_clk port]] 0]
    set dac_wire [lindex [wire dac${lane}_clk] 0]
    set arc [expr {[lindex [change [dict get $wired dac${lane}_clk pin] [dict get $bare dac${lane}_clk pin]] 0] - $core_wire}]
    puts $report [format "%s %8.3f %8.3f %8.3f" $line $core_wire $arc $dac_wire]
}
close $report

set file [open $prefix.txt]
puts [read $file]
close $file
finish chip_trial_timing
