# libraries and extraction rules by corner
set rc_rules_typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set view_corners [dict create \
    $slow_corner [list $slow_libs $rc_rules_slow] \
    tt_025C_1v80 [list [list $::env(VIEW_LIB_TYPICAL) $::env(SRAM_LIB_RUN)] $rc_rules_typical] \
    $fast_corner [list $fast_libs $rc_rules_fast]]
