foreach variable {EM_DEF EM_NET EM_POWER EM_SOURCES EM_LIMITS EM_OUT} {
    if {![info exists ::env($variable)]} {
        puts "em grid: $variable is not set"
        exit 1
    }
}
set net_name $::env(EM_NET)
set out $::env(EM_OUT)
proc fail {text} {
    puts "em grid: $text"
    exit 1
}

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] { read_lef $lef }
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL"} { fail "no net $net_name in $::env(EM_DEF)" }

# supply of the corner that draws the most current, and the macro view's own
proc nominal_voltage {lib} {
    set file [open $lib]
    set text [read $file 20000]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} { fail "no nom_voltage in $lib" }
    return $volts
}
set volts [nominal_voltage $::env(LIB_FAST)]
set macro_volts [nominal_voltage $::env(LIB_SRAM)]

# allowance of each macro in the power limits (mW)
set allowance {}
set file [open $::env(EM_LIMITS)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} { dict set allowance $master $milliwatts }
}
close $file
if {![dict size $allowance]} { fail "no macro_mw in $::env(EM_LIMITS)" }

# instance power at the fast corner
# A macro has a typical view only. Its power and allowance are scaled by the square of the supply ratio,
# so that its current grows with the supply as the cells' does.
set macro_scale [expr {($volts / $macro_volts) ** 2}]
set file [open $::env(EM_POWER)]
gets $file
set count 0
set total 0.0
set macro_total 0.0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master watts
    if {![string is double -strict $watts]} { fail "unread power line: $line" }
    if {[$block findInst $name] eq "NULL"} { fail "no instance $name in the layout" }
    if {[dict exists $allowance $master]} {
        set watts [expr {($watts + [dict get $allowance $master] * 1e-3) * $macro_scale}]
        set macro_total [expr {$macro_total + $watts}]
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
    incr count
}
close $file
if {$count != [llength [$block getInsts]]} { fail "$count powers for [llength [$block getInsts]] instances" }
puts [format "power %.2f mW at %.2f V, of which macros %.2f mW" [expr {$total * 1e3}] $volts [expr {$macro_total * 1e3}]]
set file [open $out/$net_name.total.tsv w]
puts $file "watts\tvolts\n$total\t$volts"
close $file

# feed points: a square as wide as the chip's met5 strap at each crossing
set sources {}
set strap_width {}
set file [open $::env(EM_SOURCES)]
set rail {}
while {[gets $file line] >= 0} {
    regexp {met5 straps \(([0-9.]+) um wide} $line -> strap_width
    if {[regexp {^sources\.(\S+)\s*=} $line -> rail]} continue
    if {$rail eq $net_name && [regexp {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
        lappend sources [list $x $y]
    }
}
close $file
if {$strap_width eq ""} { fail "$::env(EM_SOURCES) gives no strap width" }
if {![llength $sources]} { fail "no sources for $net_name in $::env(EM_SOURCES)" }
set power_net [expr {[$net getSigType] eq "POWER"}]
set file [open $out/$net_name.sources.csv w]
foreach source $sources { puts $file "[join $source {, }], $strap_width, [expr {$power_net ? $volts : 0}]" }
close $file
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

analyze_power_grid -net $net_name -vsrc $out/$net_name.sources.csv -enable_em -em_outfile $out/$net_name.em.csv \
    -voltage_file $out/$net_name.voltage.csv

# shapes of the net, for widths and cut counts
set file [open $out/$net_name.shapes.tsv w]
puts $file "kind\tlayer\tx0\ty0\tx1\ty1\tcuts\tname"
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.4f [expr {$value / double($::dbu)}] }
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            puts $file [join [list wire [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] 0 -] \t]
            continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set cuts {}
        foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} { dict incr cuts [[$shape getTechLayer] getName] }
        }
        if {[dict size $cuts] != 1} { fail "via [$via getName] at [$box getViaXY] has cuts on [dict size $cuts] layers" }
        lassign [$box getViaXY] x y
        dict for {layer number} $cuts {
            puts $file [join [list via $layer [um $x] [um $y] [um $x] [um $y] $number [$via getName]] \t]
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            puts $file [join [list pin [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] 0 \
                [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]] \t]
        }
    }
}
close $file
puts "em grid $net_name: done"
