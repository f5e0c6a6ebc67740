source scripts/clock_session.tcl
set spread_limit 0.5
set table_file $::env(CHECK_TABLE)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

# the flop that launches a port, through the buffers between them
proc launching_flop {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { miss "$port has no driving flop"; return NULL }
        set inst [$driver getInst]
        foreach name {CLK CLK_N} {
            if {[$inst findITerm $name] ne "NULL"} { return [$inst findITerm $name] }
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} {
            miss "[$inst getName] stands between $port and its flop"
            return NULL
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# {pin transition} from a flop's clock pin back to the clock port, the transition being the one that
# launches the flop
proc clock_path {clock_pin} {
    set transition [expr {[[$clock_pin getMTerm] getName] eq "CLK_N" ? "f" : "r"}]
    set path [list [list [$clock_pin getName] $transition]]
    set net [$clock_pin getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { miss "clock net [$net getName] has no driver"; return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend path [list [$driver getName] $transition]
        if {[regexp {__(clk)?inv(lp)?_[0-9]+$} $master]} {
            set transition [expr {$transition eq "r" ? "f" : "r"}]
            set input [$inst findITerm A]
        } elseif {[regexp {__(clk)?buf_[0-9]+$|__clkdlybuf4s[0-9]+_[0-9]+$} $master]} {
            set input [$inst findITerm A]
        } elseif {[string match *sdlclkp* $master]} {
            set input [$inst findITerm CLK]
        } else {
            miss "unread clock cell $master at [$inst getName]"
            return {}
        }
        lappend path [list [$input getName] $transition]
        set net [$input getNet]
    }
    return [lreverse $path]
}

# late less early arrival of one transition at a pin of the clock tree
proc common_spread {pin transition} {
    foreach arrival [arrivals [sta::find_pin $pin]] {
        lassign $arrival clock edge pin_transition early late
        if {$clock eq "core_clk" && $pin_transition eq $transition} { return [expr {$late - $early}] }
    }
    miss "no core_clk arrival at $pin"
    return 0.0
}

# table header
puts "# Delays run from the core_clk port edge that launches each port (falling for dacN_clk, through the"
puts "# divider, and rising for data and frame) to the port, rise and fall, with the SDC's derates."
puts "# spread: the larger of the spread among the lane's early arrivals and the spread among its late arrivals."
puts "# late-early: the latest arrival of one port less the earliest arrival of another port of the lane, with"
puts "# the late-early difference of the clock path that both launches share credited (CPPR). Where the two"
puts "# start from opposite core_clk edges, the smaller of that path's rise and fall differences is credited."
puts [format "# Both are held to %.1f ns at each corner." $spread_limit]
set table [open $table_file w]
puts $table "lane,corner,port,rise_early_ns,rise_late_ns,fall_early_ns,fall_late_ns"
puts "\nclock-to-port delay at $corner (ns, early:late)"
puts [format "  %-5s %-15s %-15s %-15s %-15s %-7s %s" lane clk data0 data1 frame spread "late-early"]
set worst_pairs {}
foreach lane {0 1 2 3} {
    set early {}
    set late {}
    set port_early {}
    set port_late {}
    set paths {}
    set line [format "  dac%-2d" $lane]
    set ports [list dac${lane}_clk dac${lane}_data\[0\] dac${lane}_data\[1\] dac${lane}_frame]
    foreach port $ports {
        set values [dict create r {} f {}]
        foreach arrival [arrivals [get_ports $port]] {
            lassign $arrival clock edge transition arrival_early arrival_late
            dict set values $transition [list $arrival_early $arrival_late]
        }
        if {![llength [dict get $values r]] || ![llength [dict get $values f]]} {
            miss "$port has no rising and falling arrival at $corner"
            continue
        }
        lassign [dict get $values r] rise_early rise_late
        lassign [dict get $values f] fall_early fall_late
        puts $table [format "%d,%s,%s,%.3f,%.3f,%.3f,%.3f" $lane $corner $port $rise_early $rise_late $fall_early $fall_late]
        append line [format " %6.3f:%-8.3f" [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
        lappend early $rise_early $fall_early
        lappend late $rise_late $fall_late
        dict set port_early $port [expr {min($rise_early, $fall_early)}]
        dict set port_late $port [expr {max($rise_late, $fall_late)}]
        set flop [launching_flop $port]
        if {$flop ne "NULL"} { dict set paths $port [clock_path $flop] }
    }
    if {[dict size $port_late] != 4} continue
    set lane_spread [expr {max([spread $early], [spread $late])}]
    if {$lane_spread > $spread_limit} {
        miss [format "dac%d spread %.3f ns at %s is over %.1f ns" $lane $lane_spread $corner $spread_limit]
    }
    if {[dict size $paths] != 4} {
        puts [format "%s %6.3f  %6s" $line $lane_spread -]
        continue
    }

    # latest port against the earliest other port, less the late-early spread of the clock path that
    # both launches share
    set worst {}
    foreach first $ports {
        foreach second $ports {
            if {$first eq $second} continue
            set common {}
            foreach a [dict get $paths $first] b [dict get $paths $second] {
                if {[lindex $a 0] ne [lindex $b 0]} break
                set common [list [lindex $a 0] [lindex $a 1] [lindex $b 1]]
            }
            if {![llength $common]} { miss "$first and $second share no clock path"; continue }
            lassign $common pin first_transition second_transition
            # Launches from opposite core_clk edges cross the shared cells on opposite transitions, so
            # only the smaller of the two spreads is credited.
            set credit [expr {min([common_spread $pin $first_transition], [common_spread $pin $second_transition])}]
            set value [expr {[dict get $port_late $first] - [dict get $port_early $second] - $credit}]
            if {![llength $worst] || $value > [lindex $worst 0]} {
                set worst [list $value $first $second $pin $credit]
            }
        }
    }
    if {![llength $worst]} continue
    puts [format "%s %6.3f  %6.3f" $line $lane_spread [lindex $worst 0]]
    lappend worst_pairs [format "  dac%d: %s late against %s early, %.3f ns credited at %s" $lane \
        [lindex $worst 1] [lindex $worst 2] [lindex $worst 4] [lindex $worst 3]]
    if {[lindex $worst 0] > $spread_limit} {
        miss [format "dac%d spread, late against early, %.3f ns at %s is over %.1f ns" $lane [lindex $worst 0] \
            $corner $spread_limit]
    }
}
close $table
puts "worst pair of each lane at $corner:"
foreach line $worst_pairs { puts $line }

finish dac_skew
