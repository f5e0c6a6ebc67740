# cells on each reset tree: read the layout alone, list the cells and fail on any that a later stage added
if {[info exists ::env(RESET_ARRIVAL_DEF)]} {
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    read_def $::env(RESET_ARRIVAL_DEF)
    set block [ord::get_db_block]

    proc sequential {inst} {
        if {[[$inst getMaster] isBlock]} { return 1 }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} { return 1 }
        }
        return 0
    }
    proc output_net {inst} {
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
        return NULL
    }

    # combinational cells behind any asynchronous pin
    set behind {}
    set nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $behind [$inst getName]] || [sequential $inst]} continue
            dict set behind [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }

    # A tree is every cell from the last stage forward that leads on to an asynchronous pin. Planned cells
    # carry the tree's prefix, or reset_ where both trees share them, and synthesis' own cells are numbered (_123_) or keep their RTL path. Every
    # other name comes from a later stage: repair (load_slew, rebuffer, split, hold, remap), port and
    # antenna buffers, clock trees.
    set failed 0
    foreach synchronizer {u_core_reset u_cfg_reset} {
        set prefix [string range $synchronizer 2 end]
        set last NULL
        foreach inst [$block getInsts] {
            if {[string match $synchronizer/stage3_q* [string map {\\ {}} [$inst getName]]]} { set last $inst }
        }
        if {$last eq "NULL"} {
            puts "MISS: no last stage $synchronizer/stage3_q"
            set failed 1
            continue
        }
        set tree {}
        set pins 0
        set nets [list [[$last findITerm Q] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { incr pins }
                if {![dict exists $behind [$inst getName]] || [dict exists $tree [$inst getName]]} continue
                dict set tree [$inst getName] $inst
                lappend nets [output_net $inst]
            }
        }
        set foreign {}
        set lines {}
        foreach name [lsort -dictionary [dict keys $tree]] {
            set inst [dict get $tree $name]
            set fanout 0
            foreach iterm [[output_net $inst] getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
            if {[string match ${prefix}_* $name] || [string match reset_* $name]} {
                set origin planned
            } elseif {[regexp {^_[0-9]+_$} $name] || [string first / $name] >= 0} {
                set origin synthesis
            } else {
                set origin repair
                lappend foreign $name
            }
            lappend lines [format "  %-40s %-28s %5d  %s" $name [[$inst getMaster] getName] $fanout $origin]
        }
        puts "reset tree $synchronizer: [llength $lines] cells to $pins asynchronous pins"
        puts [join $lines \n]
        if {!$pins} {
            puts "$synchronizer tree: reaches no asynchronous pin"
            set failed 1
        } elseif {[llength $foreign]} {
            puts "$synchronizer tree: [llength $foreign] of [llength $lines] cells come from repair: [lrange $foreign 0 9]"
            set failed 1
        } else {
            puts "$synchronizer tree: pass"
        }
    }
    exit $failed
}

set run $::env(RESET_ARRIVAL_RUN)
set corner $::env(RESET_ARRIVAL_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(LIB_SRAM)
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(RESET_ARRIVAL_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins -quiet -hierarchical */RESET_B]
set pins [concat $pins [get_pins -quiet -hierarchical */SET_B]]
set latest {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $end startpoint]]
        # in shift mode the ports bypass the synchronizers
        if {[regexp {^(core|cfg)_rst_n$} $start -> port]} {
            set reset u_${port}_reset
        } elseif {![regexp {^(u_[a-z0-9]+_reset)/} $start -> reset]} {
            continue
        }
        set pin [get_full_name [get_property $end endpoint]]
        set unit [lindex [split $pin /] 0]
        set arrival [expr {[get_property [lindex [get_property $end points] end] arrival] }]
        set slack [get_property $end slack]
        set key [list $reset $unit $side]
        if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0]} {
            dict set latest $key [list $arrival $pin]
        }
        set worst_key [list $reset $side]
        if {![dict exists $latest $worst_key] || $slack < [lindex [dict get $latest $worst_key] 0]} {
            dict set latest $worst_key [list $slack $pin]
        }
    }
}
puts "reset release at $corner with [file tail $::env(RESET_ARRIVAL_SDC)] on $run (latest arrival from the clock edge at the port, ns)"
foreach reset {u_cfg_reset u_core_reset} {
    foreach side {max min} check {recovery removal} {
        if {![dict exists $latest [list $reset $side]]} { puts [format "%-14s %-9s no path" $reset $check] }
    }
}
foreach key [lsort [dict keys $latest]] {
    lassign $key reset unit side
    if {$side eq ""} {
        lassign [dict get $latest $key] slack pin
        set check [expr {$unit eq "max" ? "recovery" : "removal"}]
        puts [format "%-14s %-9s worst slack %7.3f at %s" $reset $check $slack $pin]
    } elseif {$side eq "max"} {
        lassign [dict get $latest $key] arrival pin
        puts [format "%-14s %-14s %7.3f  %s" $reset $unit $arrival $pin]
    }
}
