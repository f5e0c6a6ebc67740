source flow/settings.tcl
set_thread_count $thread_count

proc read_kit {} {
    foreach lef [list $::tech_lef $::cell_lef $::macro_lef] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
    set_dont_use $::dont_use_cells
}

proc read_stage {name} {
    read_kit
    read_db $::db_dir/$name.odb
}

proc write_stage {name} {
    write_db $::db_dir/$name.odb
    write_def $::db_dir/$name.def
}

proc fail {message} {
    puts stderr "FLOW FAIL: $message"
    exit 1
}

proc set_layer_values {} {
    set_wire_rc -signal -layers $::signal_layers
    set_wire_rc -clock -layers $::clock_layers
}

# every supply pin of every instance is on a supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { fail "$open supply pins are not on a supply net" }
}

# every macro is placed, fixed, inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { fail "macros $name and $other overlap" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
}

# delay stages of an adc clock line, in order from its port
proc delay_line_stages {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set stages {}
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match *__clkdlybuf4s* [[$inst getMaster] getName]]} { set next $inst }
        }
        if {$next eq "NULL"} break
        lappend stages $next
        set net [[$next findITerm X] getNet]
    }
    if {[llength $stages] != $::adc_delay_stages} {
        fail "$port has [llength $stages] delay stages, the settings ask for $::adc_delay_stages"
    }
    return $stages
}

# The tree builder gives each SRAM clock pin a leaf of its own and sizes some down to buf_1 for delay, and
# tree repair does so again. Behind a buf_1 the pin saw 123 ps at tt_025C_1v80, against about 61 ps behind
# a buf_2, so leaves of the weakest drive are taken to the next size.
proc strengthen_macro_clock_leaves {} {
    set count 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set leaf [$driver getInst]
                if {![regexp {^(.*__(clk)?buf_)1$} [[$leaf getMaster] getName] -> stem]} continue
                $leaf swapMaster [[ord::get_db] findMaster ${stem}2]
                incr count
            }
        }
    }
    return $count
}

proc sram_buffered_pin {iterm} {
    if {[$iterm getNet] eq "NULL"} { return 0 }
    set name [[$iterm getMTerm] getName]
    foreach pattern $::sram_buffered_pins { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Timing and slew repair put inv_1 and clkbuf_1 cells in front of the SRAM pin buffers, whose long wires
# gave the buffers up to 1.1 ns of input slew and the SRAM pins 0.088 ns at ss on sign-off's extraction.
# Such feeds are taken to drive 4 and kept from being sized down again.
proc strengthen_sram_pin_feeds {} {
    set count 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {[[$macro getMaster] getName] ne $::sram_master} continue
        foreach iterm [$macro getITerms] {
            if {![sram_buffered_pin $iterm]} continue
            foreach output [[$iterm getNet] getITerms] {
                if {![$output isOutputSignal]} continue
                set input [[$output getInst] findITerm A]
                if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
                foreach feed [[$input getNet] getITerms] {
                    if {![$feed isOutputSignal]} continue
                    set cell [$feed getInst]
                    if {![regexp {^(.*__(clk)?(buf|inv)_)[12]$} [[$cell getMaster] getName] -> stem]} continue
                    $cell swapMaster [[ord::get_db] findMaster ${stem}4]
                    $cell setDoNotTouch 1
                    incr count
                }
            }
        }
    }
    return $count
}

# registers that an input port reaches through buffers, inverters and hold delay cells alone
proc port_registers {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm CLK_N] ne "NULL"} {
                lappend found $inst
            } elseif {[regexp {__(clk)?(buf|inv)_|__bufbuf_|__dlygate4sd|__dlymetal6s|__clkdlybuf4s} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}
