# supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern "^$power_net\$"
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern "^$ground_net\$"
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: met1 rails and met4 straps, the straps being the block's supply pins
define_pdn_grid -name core_grid -pins met4 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {met1 met4}

# sram grid: met4 straps over each macro's west and east columns, joined to its met3 rings
define_pdn_grid -macro -name sram_grid -cells $sram_master -starts_with POWER -halo 0
add_pdn_stripe -grid sram_grid -layer met4 -width $strap_width -pitch $macro_strap_pitch \
    -offset $macro_west_column -number_of_straps 4
add_pdn_stripe -grid sram_grid -layer met4 -width $strap_width -pitch $macro_strap_pitch \
    -offset $macro_east_column -number_of_straps 2
add_pdn_connect -grid sram_grid -layers {met3 met4}

pdngen
