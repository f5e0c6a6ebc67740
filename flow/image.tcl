foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF_RUN)] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# The supply rails and straps cover the cells in a picture of the whole die, so this session drops them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}] $::env(IMAGE_PNG)
