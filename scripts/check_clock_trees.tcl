source scripts/clock_session.tcl
if {$corner ne $slow_corner} {
    miss "clock trees are judged at $slow_corner, this session has $corner"
    finish clock_trees
}

# {early late} of each pin in a list, with a miss for each that the clock does not reach
proc latencies {pins clock} {
    set found {}
    foreach pin $pins {
        set latency [pin_latency $pin $clock]
        if {![llength $latency]} {
            miss "$clock does not reach [get_full_name $pin]"
            continue
        }
        dict set found [get_full_name $pin] $latency
    }
    return $found
}

proc late_values {found} { lmap latency [dict values $found] { lindex $latency 1 } }

proc print_group {label found} {
    if {![dict size $found]} {
        puts [format "  %-18s %6d" $label 0]
        return
    }
    set late [late_values $found]
    puts [format "  %-18s %6d %8.3f %8.3f %8.3f %8.3f" $label [dict size $found] [tcl::mathfunc::min {*}$late] \
        [mean $late] [tcl::mathfunc::max {*}$late] [spread $late]]
}

# core_clk sinks
set core_insertion_limit 3.5
set core_skew_limit 0.6

set flop_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} { lappend flop_pins $pin }
}
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*" *] {
    set pin [get_pins [get_full_name $gate]/CLK]
    if {[llength [pin_latency $pin core_clk]]} { lappend gate_pins $pin }
}
set sram_pins {}
foreach bank [concat $grid_banks $tap_row_west $tap_row_east] {
    foreach port {clk0 clk1} {
        set pin [get_pins -quiet $bank/u_macro/$port]
        if {![llength $pin]} {
            miss "no SRAM clock pin $bank/u_macro/$port"
            continue
        }
        lappend sram_pins $pin
    }
}
if {[llength $sram_pins] != 16} { miss "[llength $sram_pins] SRAM clock pins found, not 16" }
if {![llength $flop_pins]} { miss "no core_clk flops found" }
if {![llength $gate_pins]} { miss "no core_clk clock gates found" }

set flops [latencies $flop_pins core_clk]
set gates [latencies $gate_pins core_clk]
set srams [latencies $sram_pins core_clk]
set sinks [dict merge $flops $gates $srams]

puts "\ncore_clk at $corner, latency from the port (late, ns)"
puts [format "  %-18s %6s %8s %8s %8s %8s" sinks count min mean max spread]
print_group flops $flops
print_group "clock gates" $gates
print_group "SRAM clk0, clk1" $srams
print_group all $sinks

# Skew is judged over the tree's leaves, the flops and SRAM clock pins. A clock gate's own pin lies
# upstream of the registers it feeds, so gates count toward insertion but not toward skew.
set leaves [dict merge $flops $srams]
if {[dict size $leaves]} {
    set late [late_values $sinks]
    set insertion [tcl::mathfunc::max {*}$late]
    set leaf_late [late_values $leaves]
    set skew [spread $leaf_late]
    set order [lsort -real -index 1 [lmap {pin latency} $leaves { list $pin [lindex $latency 1] }]]
    puts [format "  earliest leaf %s %.3f, latest leaf %s %.3f" {*}[lindex $order 0] {*}[lindex $order end]]
    puts [format "core_clk insertion max %.3f mean %.3f ns (limit %.1f), skew over flops and SRAM clock pins %.3f ns (limit %.1f)" \
        $insertion [mean $late] $core_insertion_limit $skew $core_skew_limit]
    puts [format "  spread including the clock gates' own pins %.3f ns (not judged)" [spread $late]]
    if {$insertion > $core_insertion_limit} {
        miss [format "core_clk insertion %.3f ns is over %.1f ns" $insertion $core_insertion_limit]
    }
    if {$skew > $core_skew_limit} {
        miss [format "core_clk skew %.3f ns is over %.1f ns" $skew $core_skew_limit]
    }
} else {
    miss "no core_clk leaves found"
}

# adc capture registers: those that a lane's data ports reach through buffers, inverters and delay cells alone
set adc_insertion_limit 4.0
set adc_skew_limit 0.5

proc capture_clock_pins {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set clock_term [$inst findITerm CLK]
            if {$clock_term eq "NULL"} { set clock_term [$inst findITerm CLK_N] }
            if {$clock_term ne "NULL"} {
                lappend found [sta::find_pin [$clock_term getName]]
            } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [[$inst getMaster] getName]]} {
                # buffers, inverters and hold delay cells that repair puts on the data inputs
                set output [$inst findITerm X]
                if {$output eq "NULL"} { set output [$inst findITerm Y] }
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# The delay line is sized for setup at the fast corner, which puts its slow-corner insertion above
# 4.0 ns. The figure is still judged against the target, so the miss stays listed.
foreach lane {0 1} {
    set pins {}
    foreach bit {0 1 2 3} {
        set bit_pins [capture_clock_pins adc${lane}_data\[$bit\]]
        if {![llength $bit_pins]} { miss "adc${lane}_data\[$bit\] reaches no capture register" }
        lappend pins {*}$bit_pins
    }
    set captures [latencies $pins adc${lane}_clk]
    set falling [llength [lsearch -all [dict keys $captures] */CLK_N]]
    puts "\nadc${lane}_clk at $corner, latency from the port to the capture registers (late, ns)"
    puts [format "  %-18s %6s %8s %8s %8s %8s" registers count min mean max spread]
    print_group "rising edge" [dict filter $captures key */CLK]
    print_group "falling edge" [dict filter $captures key */CLK_N]
    print_group all $captures
    if {![dict size $captures]} continue
    set late [late_values $captures]
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [spread $late]
    puts [format "adc%d_clk insertion max %.3f mean %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
        $lane $insertion [mean $late] $adc_insertion_limit $skew $adc_skew_limit]
    if {$insertion > $adc_insertion_limit} {
        miss [format "adc%d_clk insertion %.3f ns is over %.1f ns" $lane $insertion $adc_insertion_limit]
    }
    if {$skew > $adc_skew_limit} {
        miss [format "adc%d_clk skew %.3f ns is over %.1f ns" $lane $skew $adc_skew_limit]
    }
}

finish clock_trees
