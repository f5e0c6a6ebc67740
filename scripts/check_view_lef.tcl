source scripts/check_view_session.tcl
need {VIEW_DB VIEW_LEF}
need_files [list $view_db.odb $view_lef]

foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
read_db $view_db.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_lef $view_lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { miss "$view_lef has no macro $design"; finish view_lef }
puts "abstract $view_lef against $view_db.odb"

proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# outline
# Layout shapes count from the die's lower left corner, abstract shapes from the macro's origin.
set die [$block getDieArea]
set outline [list [$master getOrigin] [microns [$master getWidth]] [microns [$master getHeight]]]
set expected [list {0 0} [microns [$die dx]] [microns [$die dy]]]
if {$outline ne $expected} {
    miss "abstract outline is $outline (origin, width, height), the layout's die gives $expected"
}

# pins: direction, use and every shape on its layer
proc shape {box {x 0} {y 0}} {
    list [[$box getTechLayer] getName] [microns [expr {[$box xMin] - $x}]] [microns [expr {[$box yMin] - $y}]] \
        [microns [expr {[$box xMax] - $x}]] [microns [expr {[$box yMax] - $y}]]
}
set checked 0
set shapes 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { miss "pin $name is not in the abstract"; continue }
    incr checked
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        miss "pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [shape $box [$die xMin] [$die yMin]]
        }
    }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} { lappend abstract_shapes [shape $box] }
        }
    }
    set layout_shapes [lsort $layout_shapes]
    set abstract_shapes [lsort $abstract_shapes]
    incr shapes [llength $layout_shapes]
    if {$layout_shapes ne $abstract_shapes} {
        set lost [lmap item $layout_shapes { if {$item in $abstract_shapes} continue; set item }]
        set extra [lmap item $abstract_shapes { if {$item in $layout_shapes} continue; set item }]
        miss "pin $name: [llength $lost] layout shapes missing from the abstract ([lrange $lost 0 1]),\
            [llength $extra] not in the layout ([lrange $extra 0 1])"
    }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} { miss "abstract pin [$mterm getName] is not in the layout" }
}

# supplies on the block's top layer
foreach net_name [list $power_net $ground_net] {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} continue
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "met4"} { miss "$net_name pins are on [join $layers {, }], not on met4 alone" }
}

# obstructions over met1 to met4, none above
set obstructed [lsort -unique [lmap box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    [$box getTechLayer] getName
}]]
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructed} { miss "no obstruction on $layer" }
}
foreach layer $obstructed {
    if {$layer in {met5 via4}} { miss "an obstruction on $layer, which the chip grid owns" }
}

# no obstruction within its layer's spacing of a signal pin, so that a chip route can end anywhere on it
set crowded 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
            set layer [$pin_box getTechLayer]
            set spacing [$layer getSpacing]
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] ne $layer} continue
                if {[$box xMax] <= [$pin_box xMin] - $spacing || [$box xMin] >= [$pin_box xMax] + $spacing} continue
                if {[$box yMax] <= [$pin_box yMin] - $spacing || [$box yMin] >= [$pin_box yMax] + $spacing} continue
                incr crowded
                if {$crowded <= 10} {
                    miss [format "an obstruction on %s at (%.3f %.3f) (%.3f %.3f) stands within spacing of pin %s" \
                        [$layer getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$mterm getName]]
                }
            }
        }
    }
}
if {$crowded > 10} { miss "[expr {$crowded - 10}] more obstructions within spacing of a pin" }

# antenna areas: a gate area on every input that reaches a gate, a diffusion area on every output
set antenna {}
set file [open $view_lef]
while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} { dict set antenna $pin {} }
    if {[regexp {^    (ANTENNAGATEAREA|ANTENNADIFFAREA) } $line -> keyword] && [info exists pin]} {
        dict lappend antenna $pin $keyword
    }
    if {[regexp {^  END } $line]} { unset -nocomplain pin }
}
close $file
set gates 0
set diffusions 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {![dict exists $antenna $name]} { miss "pin $name has no PIN section in $view_lef"; continue }
    set gate [expr {"ANTENNAGATEAREA" in [dict get $antenna $name]}]
    set diffusion [expr {"ANTENNADIFFAREA" in [dict get $antenna $name]}]
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {[$bterm getIoType] eq "INPUT" && $loads} {
        incr gates
        if {!$gate} { miss "input $name reaches $loads gates and has no ANTENNAGATEAREA" }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        incr diffusions
        if {!$diffusion} { miss "output $name has no ANTENNADIFFAREA" }
    }
}

puts [format "outline %s x %s um, %d pins with %d shapes, obstructions on %s, antenna areas on %d inputs and %d outputs" \
    [lindex $expected 1] [lindex $expected 2] $checked $shapes [join $obstructed " "] $gates $diffusions]
if {$checked == 0} { miss "no pin was compared" }
finish view_lef
