====
Runs
====

Each row is one run of the flow that decided something. Slacks are at
ss_100C_1v60 in func mode (hold at ff_n40C_1v95), with 5% OCV and 0.4 ns
setup uncertainty; before the clock tree the clocks are ideal. Figures that
involve the SRAM rest on its typical-only timing view and are estimates.
The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001_first_synthesis
     - 4edbc84
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,812,271 (cells and macros)
   * - 002_placement
     - f82d301
     - global placement
     - 0.000 (period 12.15 ns reached)
     - 0.000
     - not run
     - not run
     - not run
     - 1,896,798
   * - 003_sram_supply
     - f82d301
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 004_routing_closure
     - 8af21dc
     - GDS
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0
     - not taken
   * - 005_clock_tree
     - 8af21dc
     - GDS
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0
     - 1,949,727
   * - 006_layout_fixes
     - 383f8a9
     - GDS
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0
     - not taken
   * - 007_first_signoff
     - f8c9735
     - whole sign-off
     - +0.119
     - 0.000
     - +0.133
     - 0
     - 0
     - about 1,897,300 (cells about 371,600 and macros)
   * - 008_sram_pins_adc_lines_eco
     - 5be397d and its ECO padding
     - GDS, sign-off slack, electrical, DRC, LVS, antenna
     - +0.402
     - 0.000
     - +0.082
     - 0
     - 0
     - 1,905,495 (placed, cells and macros)
   * - 009_core_clock_trunk
     - 723937c
     - GDS, sign-off slack, electrical, clocks
     - +0.563
     - 0.000
     - +0.103
     - 0
     - not run
     - 1,905,495 (placed, as run 008)
   * - 010_clock_slew_repeaters
     - the commit that adds this record
     - GDS, sign-off slack, electrical, clocks (clock insertion and slew missed)
     - +0.634
     - 0.000
     - +0.093
     - 0
     - not run
     - 1,905,323 (placed, cells and macros)
   * - 011_strong_clock_cells
     - 40dd66e with the tree cells of 2fe9a73
     - GDS and the project's checks (scratch checkouts)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 1,905,323 (placed, as run 010)
   * - 012_closure_signoff
     - 7b6fce2
     - whole sign-off (SIGNOFF PASS), project checks, views
     - +0.460
     - 0.000
     - +0.100
     - 0
     - 0
     - 1,934,750 (cells 409,050 and macros)
   * - 013_release_1_0
     - 534fc97
     - whole sign-off and release bars (both SIGNOFF PASS), project checks, views
     - +0.460
     - 0.000
     - +0.100
     - 0
     - 0
     - 1,934,750 (cells 409,050 and macros)
   * - 014_clock_gate_branches
     - 3944bbf with the flow of a799b66
     - GDS, the project's checks, sign-off slack and electrical (scratch checkout)
     - +0.564
     - 0.000
     - +0.110
     - 0
     - 0
     - not read
   * - 015_clean_rebuild
     - a799b66
     - whole sign-off (record check failed on the old record), project checks
     - +0.564
     - 0.000
     - +0.110
     - 0
     - 0
     - 1,931,289 (cells 405,589 and macros)
   * - 016_review_fixes
     - e2f654e (three scratch layouts)
     - GDS, the project's checks, sign-off slack and electrical
     - +0.516
     - 0.000
     - +0.083
     - 0
     - not run
     - not read
   * - 017_record_signoff
     - 5ae1c53
     - whole sign-off (SIGNOFF PASS), every project check, record renewed
     - +0.516
     - 0.000
     - +0.083
     - 0
     - 0
     - 1,939,247 (cells 413,547 and macros)
   * - 018_release_1_1
     - 7d72c8e
     - whole sign-off and release bars (both SIGNOFF PASS), every project check, views
     - +0.516
     - 0.000
     - +0.083
     - 0
     - 0
     - 1,939,247 (cells 413,547 and macros)
   * - 019_sram_clock_gates
     - 9403e99, 6a639ff (layouts of the working tree)
     - GDS, whole sign-off (record moved), every project check
     - +0.264
     - 0.000
     - +0.094
     - 0
     - 0
     - 1,937,628 (cells 411,928 and macros)
   * - 020_record_signoff
     - 6a639ff
     - whole sign-off (SIGNOFF PASS), every project check, record renewed
     - +0.264
     - 0.000
     - +0.094
     - 0
     - 0
     - 1,937,628 (cells 411,928 and macros)
   * - 021_release_1_2
     - 5a6a313
     - whole sign-off and release bars (both SIGNOFF PASS), every project check, views
     - +0.264
     - 0.000
     - +0.094
     - 0
     - 0
     - 1,937,628 (cells 411,928 and macros)
   * - 022_clock_trunk_sizes
     - 4fdcb39 (layout B)
     - GDS, sign-off slack and power, every project check
     - +0.616
     - 0.000
     - +0.102
     - 0
     - 0
     - not read
   * - 023_sram_timing_scale
     - 987c669 (layout of run 021)
     - sign-off slack, sdc, constrained and exceptions with the scaled SRAM
     - +0.264
     - 0.000
     - +0.094
     - 0
     - 0
     - 1,937,628 (cells 411,928 and macros)
   * - 024_setup_margin_trunk
     - 0fd0167 (layout 3)
     - GDS, sign-off slack and power, every project check
     - +0.634
     - 0.000
     - +0.088
     - 0
     - 0
     - not read
   * - 025_reset_trees_pin_tracks
     - def62fc (last layout)
     - whole sign-off, all but the record check passed
     - +0.605
     - 0.000
     - +0.113
     - 0
     - 0
     - 1,946,205 (cells 420,505 and macros)
   * - 026_record_signoff
     - 3c3ff6b
     - whole sign-off (SIGNOFF PASS), every project check, record renewed
     - +0.605
     - 0.000
     - +0.113
     - 0
     - 0
     - 1,946,205 (cells 420,505 and macros)
   * - 027_release_1_3
     - b1d04b9
     - whole sign-off and release bars (both SIGNOFF PASS), every project check, views
     - +0.605
     - 0.000
     - +0.113
     - 0
     - 0
     - 1,946,205 (cells 420,505 and macros)
   * - 028_clock_trees_by_rule
     - c3849ac (steps a to e), e447aa1
     - GDS, sign-off slack, clocks and electrical, clock tree and clock slew checks
     - +0.642
     - 0.000
     - +0.076
     - 0
     - 0
     - not read
   * - 029_adc_lane_insertion
     - f8c4b90
     - GDS, clock tree check, capture slacks from the flow's extraction
     - 0.000 (flow)
     - 0.000
     - 0.000 (flow)
     - 0
     - 0
     - not read
   * - 030_reset_tree_plan
     - 315b1fd (attempt 4)
     - GDS, sign-off slack, reset arrival and tree check
     - +0.642
     - 0.000
     - +0.076
     - 0
     - 0
     - not read
   * - 031_decap_fill
     - ce911c6 (on the release 1.3 layout)
     - GDS, sign-off placement, routing, antenna, drc, lvs, power and ir, views
     - not run
     - not run
     - not run
     - 0
     - 0
     - not read
   * - 032_neighbouring_layouts
     - e447aa1 (densities 0.45, 0.44, 0.46)
     - GDS, sign-off slack, clocks and electrical, clock tree, clock slew and reset checks
     - +0.642, +0.674, +0.642
     - 0.000
     - +0.076, +0.123, +0.076
     - 0
     - 0
     - not read
   * - 033_record_signoff
     - e447aa1
     - whole sign-off (SIGNOFF PASS), every project check, record renewed
     - +0.642
     - 0.000
     - +0.076
     - 0
     - 0
     - 1,945,849 (cells 420,149 and macros)
   * - 034_release_1_4
     - 24247ed
     - whole sign-off and release bars (both SIGNOFF PASS), every project check, views
     - +0.642
     - 0.000
     - +0.076
     - 0
     - 0
     - 1,945,849 (cells 420,149 and macros)
   * - 035_pin_plan
     - efb2460
     - whole sign-off (SIGNOFF PASS), record renewed; floorplan check stopped at a bufinv, fixed in 0d51046
     - +0.620
     - 0.000
     - +0.100
     - 0
     - 0
     - 1,946,028 (cells 420,328 and macros)
   * - 036_chip_trial
     - 4c18df9 (views of run 035's layout), and release 1.4's views
     - chip-level top routed, streamed and timed
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (release 1.4's views: 1)
     - n/a
   * - 037_neighbouring_layouts
     - 7ba759d and 67cf443 (densities 0.44, 0.46)
     - GDS, sign-off slack, clocks and electrical, clock tree, clock slew and reset checks; 0.44 failed the ECO, then the skew, before 67cf443
     - +0.609, +0.709
     - 0.000
     - +0.086, +0.070
     - 0
     - 0
     - not read
   * - 038_release_1_5
     - b4de68e
     - whole sign-off and release bars (both SIGNOFF PASS), every project check, views and chip trial
     - +0.620
     - 0.000
     - +0.100
     - 0
     - 0
     - 1,946,028 (cells 420,328 and macros)
   * - 039_reliability_analyses
     - 8ec9490 (power sources 3d7fc11)
     - whole sign-off (SIGNOFF FAIL on stale power sources and the exceptions' record, both renewed), electromigration, MTBF and crosstalk analyses
     - +0.666
     - 0.000
     - +0.103
     - 0
     - 0
     - 1,948,094 (cells 422,394 and macros)
   * - 040_release_1_6
     - 453acc1
     - whole sign-off and release bars (both SIGNOFF PASS), every project check but the listed crosstalk misses, views and chip trial
     - +0.666
     - 0.000
     - +0.103
     - 0
     - 0
     - 1,948,094 (cells 422,394 and macros)
   * - 041_fixed_placement_margin_trial
     - 6c0f8f6 with the fixed placement and the trial's margins, uncommitted
     - final layout, sign-off slack, electrical and clocks, crosstalk
     - +0.477
     - 0.000
     - +0.096
     - 0
     - 0
     - not measured
   * - 042_scan_enable_tree_port_registers
     - 6c0f8f6 with the planned scan_en tree and port registers, uncommitted
     - global route (four layouts), core_clk's latest sink 4.32 to 4.70 ns
     - 0.000 (flow estimate)
     - 0.000
     - -0.186 to -0.314 (flow estimate)
     - 0
     - not run
     - not measured
   * - 043_crosstalk_repair_rules
     - 6c0f8f6 with the repair rules, uncommitted (layouts A to D)
     - final layouts, sign-off slack, electrical and clocks, crosstalk
     - +0.111 to +0.569
     - 0.000
     - +0.086 to +0.105
     - 0
     - 0
     - not measured
   * - 044_release_candidate
     - 38eb2dc with the candidate flows, uncommitted; the last is 3017fee
     - final layouts (seven), sign-off slack, electrical and clocks, crosstalk, the record's figures
     - +0.038 to +0.685
     - 0.000
     - +0.078 to +0.141
     - 0
     - 0
     - 1,959,753 (cells 434,053 and macros), the last layout
   * - 045_release_1_7
     - f706ce4 (record renewed in 1ddf18f, decks and signoff/pending in 6cc2065)
     - whole sign-off (SIGNOFF FAIL on the exceptions' record, renewed), every project check but the listed crosstalk miss, views and chip trial, release bars
     - +0.656
     - 0.000
     - +0.098
     - 0
     - 0
     - 1,956,762 (cells 431,062 and macros)
   * - 046_crosstalk_repair_stage
     - the repair stage of 39f1598 before its last edits, uncommitted, on run 045's routed database
     - crosstalk repair stage alone (three rounds)
     - n/a (stage's own analysis: 117 setup checks under the windows to 0)
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - 047_crosstalk_causes_trials
     - 39f1598 to 8b6211d (trials t20 to t28, in build folders of their own)
     - final layouts, sign-off slack, electrical and clocks, crosstalk
     - +0.603 to +0.706 (t21, t27, t28)
     - 0.000
     - +0.104 to +0.121
     - 0
     - 0
     - n/a
   * - 048_neighbouring_layouts
     - 487e25f at densities 0.44 and 0.46
     - final layouts, sign-off slack, crosstalk
     - +0.623 (0.44), +0.605 (0.46)
     - 0.000
     - +0.104, +0.096
     - 0
     - 0
     - n/a
   * - 049_release_1_8
     - 487e25f
     - whole sign-off (SIGNOFF PASS with its record), every project check with crosstalk, views and chip trial, release bars
     - +0.603
     - 0.000
     - +0.121
     - 0
     - 0
     - 1,960,762 (cells 435,062 and macros)
   * - 050_release_1_9
     - 4528648
     - whole sign-off (SIGNOFF PASS with its record), every project check with crosstalk, views and chip trial, release bars
     - +0.618
     - 0.000
     - +0.107
     - 0
     - 0
     - 1,972,581 (cells 446,881 and macros)
