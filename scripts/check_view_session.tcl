source flow/settings.tcl
set_thread_count $thread_count

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc finish {name} {
    if {$::misses} {
        puts "$name: $::misses misses"
        exit 1
    }
    puts "$name: pass"
    exit 0
}

# inputs
proc need {variables} {
    foreach variable $variables {
        if {![info exists ::env($variable)]} { miss "$variable is not set"; exit 1 }
        set ::[string tolower $variable] $::env($variable)
    }
}
proc need_files {files} {
    foreach file $files {
        if {![file exists $file]} { miss "$file does not exist"; exit 1 }
    }
}

proc read_corner {corner} {
    uplevel #0 source flow/views_corners.tcl
    if {![dict exists $::view_corners $corner]} { miss "no libraries for corner $corner"; exit 1 }
    lassign [dict get $::view_corners $corner] libs ::corner_rules
    foreach lib $libs { read_liberty $lib }
}

# port groups whose timing the views must keep
set port_groups {step_ {step_*} s_axi_ {s_axi_*} shot_ {shot_*} scan_ {scan_in* scan_out*}}
foreach lane {0 1 2 3} { lappend port_groups dac${lane}_ [list dac${lane}_data* dac${lane}_frame] }
foreach lane {0 1} { lappend port_groups adc${lane}_ [list adc${lane}_data*] }

proc port_group {port} {
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns { if {[string match $pattern $port]} { return $group } }
    }
    return ""
}

# worst setup and hold slack through a port, in ns; "none" where no constrained path passes it
proc port_slacks {port} {
    lmap property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { string cat none } else { format %.4f $slack }
    }
}
