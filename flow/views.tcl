source flow/settings.tcl
set_thread_count $thread_count

set final_db $::env(VIEW_DB)
set views $::env(VIEW_DIR)

foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $final_db.odb

# abstract
# Shapes within 10 um of the outline keep their detail for pin access, and each layer in use is closed
# over the rest, since met1 to met4 belong to the block.
write_abstract_lef -edge_detail 10 $views/$design.lef.raw

# The abstract's obstructions take in the wire by which the block reaches each pin, and merged over a
# pin row they covered every pin but its outer 0.1 to 0.3 um, so that a chip route could end within
# spacing of them. The obstructions on a pin's layer are therefore cut back from the pin by that layer's
# spacing. Only the pin's own net can stand there in a layout free of spacing faults.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_clear {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set spacing [$layer getSpacing]
            dict lappend keep_clear [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
    }
}

proc cut_back {rect windows} {
    set pieces [list $rect]
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} {
                lappend kept $piece
                continue
            }
            if {$x0 < $wx0} { lappend kept [list $x0 $y0 $wx0 $y1] }
            if {$x1 > $wx1} { lappend kept [list $wx1 $y0 $x1 $y1] }
            set mx0 [expr {max($x0, $wx0)}]
            set mx1 [expr {min($x1, $wx1)}]
            if {$y0 < $wy0} { lappend kept [list $mx0 $y0 $mx1 $wy0] }
            if {$y1 > $wy1} { lappend kept [list $mx0 $wy1 $mx1 $y1] }
        }
        set pieces $kept
    }
    return $pieces
}

set raw [open $views/$design.lef.raw]
set lef [open $views/$design.lef w]
set in_obstructions 0
set layer ""
set cut 0
while {[gets $raw line] >= 0} {
    if {[regexp {^  OBS} $line]} { set in_obstructions 1 }
    if {$in_obstructions && [regexp {^  END} $line]} { set in_obstructions 0 }
    if {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        puts $lef $line
        continue
    }
    if {!$in_obstructions || ![dict exists $keep_clear $layer] || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
        puts $lef $line
        continue
    }
    set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set pieces [cut_back $rect [dict get $keep_clear $layer]]
    if {$pieces ne [list $rect]} { incr cut }
    foreach piece $pieces {
        puts $lef [format "%sRECT  %s ;" $indent [join [lmap value $piece { expr {$value / double($dbu)} }] " "]]
    }
}
close $raw
close $lef
file delete $views/$design.lef.raw
puts "abstract: $cut obstructions cut back from the pins"

# netlists
set physical_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {__(fill|tap|decap)} $master]} { lappend physical_cells $master }
}
write_verilog -remove_cells $physical_cells $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# parasitics, max and min extraction rules
foreach {name rules} [list max $rc_rules_slow min $rc_rules_fast] {
    extract_parasitics -ext_model_file $rules
    write_spef $views/${design}_$name.spef
}
