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
write_abstract_lef -edge_detail 10 $views/$design.lef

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
