source flow/common.tcl

set final_db $::env(VIEW_DB)
set mode $::env(VIEW_MODE)

foreach lef [list $tech_lef $cell_lef $macro_lef] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $final_db.odb

# The clock tree is not marked built, so the port budgets count from the clock at the block's pin
# and name no register inside the block.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# slack of each lane output
proc lane_slacks {} {
    lmap port [get_ports {dac*_data[*] dac*_frame}] {
        list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
    }
}
set before [lane_slacks]

# forwarded clocks
# Each lane clock is defined again on its own port, straight from core_clk, which keeps its uncertainty
# and the lane's output delays and leaves no pin inside the block; the divided clock then has no use.
foreach lane {0 1 2 3} {
    create_generated_clock -name dac${lane}_clk -source [get_ports core_clk] -edges {2 4 6} \
        [get_ports dac${lane}_clk]
    delete_generated_clock [get_clocks dac${lane}_fclk]
}
set_propagated_clock [all_clocks]
foreach old $before new [lane_slacks] {
    lassign $old port setup hold
    lassign $new - new_setup new_hold
    if {abs($new_setup - $setup) > 1e-3 || abs($new_hold - $hold) > 1e-3} {
        fail "$port: slack $setup / $hold ns became $new_setup / $new_hold ns with the lane clocks on their ports"
    }
}

write_sdc -digits 4 $::env(VIEW_SDC)
