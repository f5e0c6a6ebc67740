# design
set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set db_dir $build/db
set report_dir $build/reports
set netlist $build/synth/$design.v
set sdc_func constraints/func.sdc
set thread_count 4

# kit
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF_RUN)
set macro_lef $::env(SRAM_LEF_RUN)
set slow_libs [list $::env(LIB_SLOW) $::env(SRAM_LIB_RUN)]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
# cells whose npc layer breaks npc.2 beside some neighbours (seen in sign-off's DRC): a free site each side
set padded_cells [list $tie_cell sky130_fd_sc_hd__o21ai_0]
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
# The ADC data lines are the only users of this delay cell, whose simulation model carries its delay, so
# no stage may add one. The lines' own cells stay, since a dont_use cell is only never chosen anew.
set data_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set data_delay_stages 7
lappend dont_use_cells $data_delay_cell
set tap_distance 14
set routing_layers met1-met4
set signal_layers {met2 met3}
set clock_layers {met3 met4}

# floorplan
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set utilization 0.46
set aspect_width 3.0
set aspect_height 2.0
set core_margin 10.0
set north_band 180.0
set south_band 300.0
set macro_channel 40.0
set tap_row_center_gap 400.0
set grid_banks {u_grid_bank0 u_grid_bank1 u_grid_bank2 u_grid_bank3}
set tap_row_west {u_tap_bank0 u_tap_bank1}
set tap_row_east {u_hist_bank0 u_hist_bank1}
set grid_orientation MX
set tap_row_orientation R0
set gcell_pitch 6.9
set macro_top_offset 0.8
set macro_row_halo 1.0
set center_lanes_width 400.0

# pin plan, in tracks of the pin's layer (met2 0.46 um north and south, met3 0.68 um west and east)
set north_pin_inset 8.0
set north_pin_pitch 2
set shot_pin_pitch 2
set dac_pin_pitch 10
set adc_pin_pitch 20
set test_pin_pitch 2
# release 1.4's places of the clocks, resets, test and scan ports, in met2 tracks east of the core's centre
set north_center_pins {core_clk 0 cfg_clk 3 core_rst_n 101 cfg_rst_n 103}
set adc_pin_offset 244
set south_test_pin_offset 479
set scan_enable_pin_offset 519
set scan_in_pin_offset 1285

# power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_width 1.6
set strap_pitch 60.0
set strap_offset 15.0
set macro_strap_reach 24.0
set macro_face_clearance 5.0

# scan: chain k is clocked from element k, and a chain never ends on a synchronizer's first stage
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk cfg_clk adc0_clk adc1_clk}
set sync_first_stage_pattern {(_sync|_reset)\\?/stage1_q}
set scan_band_height 20.0
set scan_out_buffer_cell sky130_fd_sc_hd__buf_2
set scan_hold_cell sky130_fd_sc_hd__dlygate4sd1_1

# placement
# A neighbouring layout of the robustness test takes its density from the environment.
set placement_density 0.45
if {[info exists ::env(FLOW_PLACEMENT_DENSITY)] && $::env(FLOW_PLACEMENT_DENSITY) ne ""} { set placement_density $::env(FLOW_PLACEMENT_DENSITY) }
set adc_lane_reach 100.0
set adc_lane_height 200.0

# reset distribution
# No repair mends the trees' nets, so they are sized to half the data limit on estimates from the
# extraction rules, which the routed root nets came up to 1.7 times over.
set reset_synchronizers {u_core_reset u_cfg_reset}
set reset_buffer_cell sky130_fd_sc_hd__buf_8
set reset_root_cell sky130_fd_sc_hd__buf_16
set reset_mux_cell sky130_fd_sc_hd__mux2_8
# Each last stage drives its mux, its early reset's gate and a tap, which took 0.81 ns as an sdfxtp_2.
set reset_last_stage_cells {u_core_reset sky130_fd_sc_hd__sdfxtp_4 u_cfg_reset sky130_fd_sc_hd__sdfxtp_4}
set reset_meeting_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set reset_tap_cell sky130_fd_sc_hd__buf_4
set reset_leaf_fanout 32
set reset_leaf_span 250.0
set reset_leaf_least 4
set reset_region_fanout 10
set reset_region_span 400.0
set reset_root_fanout 4
set reset_root_span 400.0
set reset_repeater_spacing 500.0
# The DAC dividers capture on the falling edge, so their recovery check has half a cycle.
set reset_own_branch_units {u_dac0 u_dac1 u_dac2 u_dac3}
set reset_slew_aim 0.5

# scan enable distribution
set scan_enable_cell sky130_fd_sc_hd__buf_16
set scan_enable_small_cell sky130_fd_sc_hd__buf_8
set scan_enable_leaf_fanout 24
set scan_enable_leaf_span 150.0
set scan_enable_region_fanout 12
set scan_enable_region_span 300.0
set scan_enable_root_fanout 2
set scan_enable_root_span 200.0
set scan_enable_repeater_spacing 180.0
set scan_enable_slew_aim 0.5
# glitch model of the planned trees: routed scan_en wire of run 039 (coupling at the 90th percentile,
# fF and ohm per um), the fastest aggressor edge at ff_n40C_1v95, the receivers' lowest thresholds less
# a margin of 0.10 of the supply, and the holding resistances of the crosstalk decks at half the supply
set glitch_coupling 0.10
set glitch_ground 0.05
set glitch_wire_resistance 0.8
set glitch_detour 1.2
set glitch_edge 0.020
set glitch_bounds {low 0.35 high 0.45}
set glitch_holding {sky130_fd_sc_hd__buf_16 {153 482} sky130_fd_sc_hd__buf_8 {305 964}}

# corners
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set fast_libs [list $::env(LIB_FAST) $::env(SRAM_LIB_RUN)]
set rc_rules_slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# clock trees
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
# The tree builder picks from the strong clock cells only. With the library's other buffers (clkbuf_4 and
# buf_2 to buf_12) core_clk came 0.2 to 0.8 ns later at ss on the same placement (run 011).
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set clock_entry_inverter sky130_fd_sc_hd__clkinv_8
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_max_skew 0.4
set clock_slew_limit 0.2
# On the run 008 layout, sign-off's extraction gave nine in ten clock pins above 0.17 ns at most 5%
# more slew than the flow's own, so the tree and the repairs aim 5% under every slew limit. Repaired to
# the data limit itself, three scan_en pins read 1.084 ns against 1.0 ns in sign-off.
set slew_margin 5
# Sign-off's extraction read over 1.0 ns on data pins that the flow had repaired 5% and 10% under it,
# and the ECO's repair with its own parasitics left them so (run 012), so data nets are repaired 20% under it.
set data_slew_limit 1.0
set data_slew_margin 20
# Sign-off's extraction read 28.6 fF on an SRAM read data pin whose limit is 27.56 fF, where the flow's
# own extraction had it within the limit (run 016), and 27.75 fF on one that the ECO had held 10% under
# it (run 028), so data nets keep 20% of capacitance in hand.
set data_cap_margin 20
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set gate_branch_inverter sky130_fd_sc_hd__clkinv_8
set gate_branch_excluded {sky130_fd_sc_hd__clkinv_16}
# Clock nets that no repair may change are built 15% under the limit, since sign-off's extraction read up
# to 12% more than the flow's estimate on data nets (run 012).
set marked_clock_net_aim 0.17
set clock_gate_tile 600.0
set clock_gate_most 64
set clock_gate_group 48
set clock_gate_spread 1000.0
# Trees built to 0.19 ns on the estimate left 30 to 64 clock pins over the aim on the extracted wires, and
# the ECO's copies did not settle in eight rounds (run 025), so every trial aims at 0.17 ns.
set clock_tree_trials {{0.17 0} {0.17 1}}
set lane_buffer_cell sky130_fd_sc_hd__clkbuf_4
set lane_scan_cell sky130_fd_sc_hd__buf_1
set port_buffer_cell sky130_fd_sc_hd__buf_4
set cfg_delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
# A delay cell chosen at the marked nets' aim came to 0.1713 ns once later legalisations had moved its
# neighbours (run 028), so the choice keeps 0.01 ns in hand.
set cfg_delay_slew_aim 0.16
set sram_driven_pins {{addr0\[*} {addr1\[*} {wmask0\[*} csb0 csb1 web0}
set sram_pin_inverter sky130_fd_sc_hd__clkinv_16
# The macro's Liberty measures slew from 10 to 90%, the cells' from 20 to 80%, so its 0.04 ns is 0.030 ns
# in the cells' terms. A clkinv_8 in front gives the pin about 0.041 ns at ss, a clkinv_16 about 0.037.
set sram_pin_feed_inverter sky130_fd_sc_hd__clkinv_16
# rows start 5 um from a macro's top and bottom faces, so pins there get their inverter 9 to 15 um away
set sram_pin_distance 15.0
set sram_pin_slew 0.04
set sram_feed_slew 0.15
# A feed input of 0.148 ns left grid bank 2's wmask0[3] at 0.0401 ns, where feeds near 0.12 ns left
# their pins near 0.038 ns (run 032). A pin still over the macro's limit therefore has its feed counted
# slow too, and a buffered feed gets a buf_16: behind a buf_8, 176 feeds stayed over 0.12 ns (run 032).
set sram_feed_buffer sky130_fd_sc_hd__buf_16
set setup_margin 0.05
set hold_margin 0.1
# Coupling doubled on a net adds about (R_driver + r L / 2) k L to its delay. With k = 0.10 fF/um, r = 0.8
# ohm/um and a buf_4's 1.5 kohm at ss, 500 um keeps that under 0.1 ns; the setup victims of run 039 ran
# 817 and 1180 um behind single inverters (section Crosstalk).
set max_wire_length 500.0
# The step link and AXI inputs' long wires run side by side and switch together, and with their couplings
# removed the hold checks behind them lost up to 0.19 ns at ff_n40C_1v95 under switching windows (run 039).
# Hold repair on the global routes takes their minimum input delay this much earlier, on those paths alone.
set input_hold_margin 0.3

# global route
# The global routes' estimate of a clock net came within 1.08 times of the routed extraction for nine nets
# in ten and 1.28 times at most (run 028), so clock nets leave this stage under 0.17 ns on it.
set clock_route_aim 0.17
set clock_route_rounds 6
set global_route_adjustments {met1 0 met2 0 met3 0 met4 0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# detailed route
set route_threads 4
set route_time_limit 3000
set antenna_rounds 3

# eco: only what still fails on the extracted wires is repaired; a clock net below a slow one waits a round
# for it, so a chain of slow nets takes a round for each
# Setup at ss on the routed layouts of one flow came out anywhere from +0.04 to +0.65 ns (run 044), so
# the eco repairs setup up to the +0.5 ns that the releases keep, with sign-off's extraction within 50 ps
# of this stage's own (run 012).
set eco_setup_margin 0.55
set eco_rounds 5
set eco_hold_margin 0.02
# and2_0 beside a buf_1 that the eco's repair put there broke npc.2 in run 008
set eco_padded_cells [concat $padded_cells sky130_fd_sc_hd__and2_0]

# crosstalk repair
# Repairs time the paths on the switching windows' parasitics of the routed layout, sizing alone: with
# buffers allowed one round put in 1,489 to 2,035 buffers, with a limit of 0.2% on them or without, and
# their reroutes took up to 0.28 ns from the grounded setup. The stage's extraction read up to 0.22 ns less
# under the windows than sign-off's on the same layout, so a setup check counts as failing, and is sized,
# below the margin. A victim that the repairs leave unchanged takes double spacing when its windows add
# this much delay to it (ns); 0.1 ns is the largest delay that the wire rule's derivation allows a net
# (section Crosstalk).
set crosstalk_rounds 4
set crosstalk_setup_margin 0.25
set crosstalk_setup_moves size
set crosstalk_spacing_delay 0.1

# finish
# The filler takes the widest cell that fits and, between cells of one width, the first listed, so the
# decaps stand ahead of the plain fill of their width.
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3}
set plain_fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set filler_cells [concat $decap_cells $plain_fill_cells]
