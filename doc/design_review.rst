=======================
Syrma-DPD design review
=======================

The plan of Syrma-DPD was reviewed against the requirements before design work,
by reviewers who had no part in it. Each finding was shown with a failing case
worked through the plan, and the plan was changed as stated. No requirement was
eased. Section names refer to Syrma-DPD specification unless Syrma-DPD interface
is named.

Tests are testbench runs named by their plusargs, and layout findings name the
run or check that covers them. The status column gives the state at the commit that changes this table. Runs are those of the testbench (syrma_dpd_tb) and of the directed testbench (syrma_dpd_directed_tb).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Taps {2, -1}, a step from 0 to 1000 and then 20 frames without a step.
       The filter repeated its last word (2000) for the whole dwell, and the
       history counted steps while the detector counts frames, so D no longer
       matched.
     - serious
     - Frames run every 8 cycles with or without a step, and a frame without one
       runs the FIR, model, history and LMS on the last corrected coordinates
       and set (section Channels and conventions).
     - idle_delay, workload
     - passes
   * - R2
     - D = 12, set 5 for steps 0 to 99 and set 9 after. Updates 100 to 114
       carried errors made with set 5 into set 9, and with sets alternating
       every step every update went to the wrong set.
     - serious
     - Set s(n) is updated only when every frame from n - D - TAPS - 3 to n
       used it, through a run count (section Set-run rule).
     - two_sets
     - passes
   * - R3
     - Full step rate with adaptation on. Port 1 of T0 and T1 served the filter
       and port 0 the write-back at every edge, so an AXI tap read waited for
       ever and software could not reach the register that stops adaptation.
     - serious
     - A tap read takes port 0 and the write-back due at that edge is skipped
       and counted. Tap writes are made only with adaptation stopped and
       drained, else SLVERR (Syrma-DPD interface, section Requests that meet).
     - workload (a tap read every 100 cycles with its bound), interface
     - passes
   * - R4
     - Delay cells are 2.5 to 2.8 times faster at ff_n40C_1v95 than at
       ss_100C_1v60. A delay line on the ADC lane clock that meets setup at ff
       puts the capture insertion at about 5 ns at ss or more, against the
       4.0 ns target, and its rise and fall delays differ, which spreads the
       capture edges by more than 0.5 ns. The first implementation measured 6.4
       to 6.6 ns and 0.54 ns.
     - serious
     - The delay moves onto the data. Each data bit passes its own delay line
       beside its pin, a half-bit is captured by the next, opposite edge, and
       the lane clock reaches its registers through its input buffer and a
       small tree. The line is bounded at both corners (section ADC capture
       window).
     - sign-off slack at ss, tt and ff, and the ADC insertion and skew check
       after the tree
     - passes: lane clock insertion 1.949 and 1.792 ns, skew 0.092 and 0.007 ns at ss; setup and hold met at ss, tt and ff (run 012)
   * - R5
     - With the data delayed, the first implementation's exceptions (setup
       multicycle 0 between like edges, setup cut between opposite edges)
       would cut the only setup check that binds, from each edge to the next
       opposite one.
     - serious
     - No exception inside an ADC clock. The default relations are the true
       ones: setup from each edge to the next opposite edge, hold against the
       same edge (Syrma-DPD interface, section Timing constraints).
     - sign-off slack and sdc checks, hold at ss and ff in func mode
     - passes (run 012)
   * - R6
     - With one register for each named stage, an error word ending on a
       falling-edge nibble reached the tap memory after 18.4 cycles and one
       ending on a rising-edge nibble after 19.4, above the 18 allowed.
     - serious
     - A 17-cycle path listed stage by stage, with the FIFO written from the
       deserializer, a two-flop synchronizer, the products formed while waiting
       for the slot and the write-back registers beside port 0 (section Error
       path budget).
     - adc_phase (worst 16.64 cycles to the port-0 write, run 012)
     - passes
   * - R7
     - A 4-deep FIFO in steady traffic. On adc_rst_n the write side jumped to
       its lagging copy of the read pointer, so the read side saw 6 words and
       popped stale ones, some twice. With both resets together the pointers
       swapped.
     - serious
     - Only adc_rst_n clears the write pointer, and the read side holds its
       pointer equal to the synchronized write pointer during core reset and
       the core's copy of adc_rst_n (section Resets).
     - core_reset, cfg_reset, adc_phase
     - passes
   * - R8
     - core_rst_n asserted 2 ns before an edge with step_valid and step_ready
       high. The neighbor counted a step that the cleared input register
       dropped, and a reset inside the SRAM's setup and hold window could latch
       a write into word 0.
     - serious
     - Every reset takes effect and is released at an edge of its domain's
       clock. Ready outputs and SRAM csb and web go inactive one edge before the
       rest of the domain clears, and SRAM address and data registers carry no
       reset (section Resets).
     - core_reset, cfg_reset (every cycle of a memory access, memory checksums)
     - passes
   * - R9
     - A step in every frame and cfg_rst_n alone. step_ready stayed high, and
       every step during and after the reset left with reset coefficients until
       software had reloaded about 40 registers.
     - serious
     - step_ready is gated by RUN, which cfg_rst_n clears (section Step input).
     - cfg_reset, cfg_drain
     - passes
   * - R10
     - At ss with only the 6.9 fF pin load, a buf_8 gives about 44 ps and a
       scan flop about 74 ps on the SRAM address and mask pins, against the
       macro's 40 ps limit, on 160 pins.
     - serious
     - An inverter pair at every SRAM address, mask, chip-select and
       write-enable pin, ending in a clkinv_16 within about 10 um of the pin
       (review A2). SRAM timing figures are marked as estimates (section
       Memories).
     - sign-off electrical at every corner
     - passes: worst 0.039 ns at ss, 0.026 ns at tt, 0.020 ns at ff against 0.04 ns (run 012)
   * - R11
     - Rounding to nearest with 16-bit taps. At MU_SHIFT = 19 and a
       quarter-scale reference, any error below 32 LSB changed no tap, so the
       LMS stalled far above the taps' resolution.
     - serious
     - Dithered rounding from a 32-bit LFSR below the cut (section LMS update).
     - converge (1 to 2 LSB)
     - passes
   * - R12
     - TAPS = 6 and odd values did not fit the tap layout.
     - minor
     - TAPS takes 4, 6 or 8, and tap pairs alternate between T0 and T1, so every
       value uses both banks (section FIR).
     - make bench-taps4
     - passes
   * - R13
     - Taps {2, -1} on a step from -30000 to +30000 gave 90,000, and x = -32768
       gave x^2 = +1.0, beyond Q1.15.
     - minor
     - The FIR output saturates, monomials are 17 bits, and the grid residual
       uses nested linear interpolation with no 17-bit weight of 1 - f
       (sections Number formats, Grid and FIR).
     - converge, poly
     - passes
   * - R14
     - The shot pipe's reset dropped shots on a bus with no handshake.
     - minor
     - The shot pipe has no reset, and shots pass during core reset.
     - shot_out checked at every edge of every run, core resets included
     - passes
   * - R15
     - D = 0 read the history word being written, and a change of D during a
       run paired errors with the wrong references.
     - minor
     - D is clamped to 1 to 255, and a write of DELAY restarts the wait before
       updates (section Set-run rule).
     - idle_delay (D = 1, changed, 255)
     - passes
   * - R16
     - The plan claimed that paths between cfg_clk and core_clk see no extra
       skew, but the two trees share no buffer and get no common-path credit.
     - minor
     - The 12.5 ns budget of those paths takes the variation of both trees
       (section Timing).
     - sign-off slack on the routed layout
     - passes
   * - R17
     - SRAM pins lie on three faces (addr1[7:4] on the port-0 face, addr1[3:1]
       and csb1 on the east face, addr0, csb0 and web0 on the west face), so
       channels on the port faces alone leave pins that no wire can reach, and
       the tap and history row must fit its channels within the core width.
     - minor
     - Channels of at least 40 um on every face with pins, the center gap
       narrowed to 400 um, and each macro row checked against the core width
       (section Bands).
     - the floorplan check in CI, global route
     - passes, no overflow
   * - R18
     - Four bits on both edges carry exactly two words per frame with no frame
       pin, so a lane cannot find word boundaries from its data.
     - minor
     - Alignment on a training pair under an ALIGN bit, with lock reported
       (Syrma-DPD interface, section ADC lanes).
     - adc_phase (every nibble and word phase)
     - passes
   * - R19
     - The latency from the last ADC bit to the error register cannot be fixed
       across an asynchronous crossing.
     - minor
     - The range is stated, and D aligns within one sample (section
       ADC-to-error latency).
     - adc_phase (4.1 to 5.96 cycles to the error register, run 012)
     - passes
   * - R20
     - Scan chain 7 crossed between the two asynchronous ADC clocks.
     - minor
     - One chain for each ADC clock (section Scan and clock gating).
     - the scan shift simulation
     - passes

Second review
=============

A second review of the fixed plan worked four more cases through it. Each fix is
in the specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - Both lanes aligned, ALIGN clear and adaptation on, then adc_rst_n alone.
       The reset restarted the lane's nibble, word and channel phase while
       ALIGN and ADAPT kept their values. With eight possible positions in a
       pair, the restarted phase was right only by chance, and the lane went on
       delivering words. Once the run count allowed updates, taps were trained
       on shifted words or on one channel's errors applied to the other, and
       the damaged taps stayed in memory through every later reset.
     - serious
     - adc_rst_n clears LOCK. A lane writes error words only while it is locked
       and its ALIGN bit is clear, and software aligns it again after the reset
       (Syrma-DPD interface, section ALIGN procedure).
     - adc_phase (lanes after ADC reset)
     - passes
   * - C2
     - cfg_rst_n taking effect one edge after a step was accepted cleared RUN
       and the coefficients together. The accepted step was computed with reset
       or mixed coefficients and was then sent in every frame until RUN was set
       again. ADAPT and MU_SHIFT also cleared while the LMS still had up to 8
       cycles of updates in flight, so an update could be scaled by the reset
       MU_SHIFT and written to tap memory, which survives the reset.
     - serious
     - At the early edge of cfg_rst_n, step_ready is held low and LMS write-back
       stops. The registers clear 16 cfg_clk cycles later, after accepted steps
       have left the correction units, and this drain is part of the reset's
       minimum length (section Resets).
     - cfg_reset, cfg_drain
     - passes
   * - C3
     - With a skid buffer and free-running frames, a step accepted in frame
       cycle 1 waited 7 cycles for the next frame and one accepted in cycle 6
       waited 2, so the step-to-DAC latency was not fixed. A sustained run with
       a step every 8 cycles always hit the same phase and passed.
     - serious
     - step_ready is high in frame cycle 7 only, with no queue, and the
       accepted step starts in the next cycle (sections Step input and
       Step-to-DAC latency).
     - interface (a step offered in every frame cycle)
     - passes
   * - C4
     - D = 200 and set 3 in use for over 300 frames. Software cleared ADAPT,
       rewrote set 3 through the tap window and set ADAPT again. Neither the set
       nor D had changed, so updates started at once and applied about 200
       frames of errors made with the old taps to the new ones. A rewrite of the
       secondary-path coefficients had the same effect.
     - serious
     - Every tap-window write that is made and every SEC_M write restart the
       run count (section Set-run rule).
     - interface
     - passes

Implementation findings
=======================

Work after the plan found one more fault in it, which was reviewed in the same
way before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - I1
     - The plan joined each SRAM's vccd1 and vssd1 rings by met4 straps over
       the macro's side columns, taken to be free of met4. The kit's abstract
       marks almost all of the macro's met4 as obstruction, and thin strips at
       its top and bottom edges seal the four met4 ring strips. No strap could
       reach a ring without met5, which belongs to the chip grid, and
       check_power_grid found all eight macros cut off.
     - serious
     - The run-time copy of the abstract opens the column of each ring strip
       between the strip's end and the macro edge, after checking that the
       macro's layout holds no met4 there. A met4 strap on each ring strip
       crosses both edges and joins the core rails in the channel.
     - check_power_grid in the floorplan stage, the opening script's failing
       case, routing DRC and sign-off's drc, lvs and ir checks
     - passes: grid, routing, drc, lvs and ir in the whole sign-off (run 007)

Amendment review
================

The first whole sign-off missed the ADC insertion and skew targets and left the
SRAM address and mask pins over the macro Liberty's 0.04 ns. The plan was
amended in its ADC capture and SRAM pin paragraphs, and the amendment was
reviewed in the same way as the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - A1
     - Kit cells carry no delay in RTL or netlist runs. A board model that
       changes the data to half-bit B 0.8 ns before the falling edge F0 makes
       the falling register take B where it should take A, the rising register
       at R1 take B again, and C is never sampled, so alignment fails or drops
       lock.
     - serious
     - The data lines use a delay cell that nothing else in the netlist uses,
       and the sign-off's simulation models give it its delay in RTL and
       netlist runs.
     - adc_phase (changes anywhere within 1.2 ns of each edge, both extremes pinned), make bench-adc-window-case (changes 3.5 ns early must fail)
     - passes; the case fails as it must
   * - A2
     - At ss_100C_1v60 into 8.9 fF, buf_8 gives 0.049/0.041 ns and clkbuf_16
       0.054/0.048 ns on an SRAM address pin, because their first stage is
       weak, while clkinv_16 with a 0.08 ns input edge gives 0.030/0.028 ns.
       Listing the pins as ones that no cell meets was wrong, and held them to a
       design-wide limit near 0.3 ns.
     - serious
     - An inverter pair ending in clkinv_16 within about 10 um of every
       address, mask, chip-select and write-enable pin. Sign-off holds the pins
       to the Liberty's 0.04 ns, with no listing and no own SRAM pin check.
     - sign-off electrical at every corner
     - passes (run 012, see R10)
   * - A3
     - With the port budget counted from the mean arrival, hold at ff needs
       only 1.35 ns of line, and five cells pass at +0.17 ns while the port
       sees -0.36 ns.
     - minor
     - The limits give the adcM_data budgets against the pin on both edges in
       func mode, and the constraints time them against adcM_clk itself.
     - sign-off sdc and slack checks
     - passes (run 012)
   * - A4
     - Capture moves by 12.5 ns plus the new insertion less the old 6.5 ns,
       about 7 ns at ss and 11 ns at ff, not the 6 ns that the plan gave. The
       worst error path is about 16.3 cycles.
     - minor
     - The error path is recounted stage by stage (section Error path budget).
     - adc_phase (worst 16.64 cycles in simulation), goal bench_error_to_tap_max_cycles
     - passes: 17.28 cycles at ss by count, 16.64 in simulation, against 18
   * - A5
     - R4 and R5 described the first implementation, and R5's exceptions would
       cut the only setup check that binds.
     - minor
     - R4 and R5 above are rewritten for the data lines.
     - this table
     - done

Review of the implementation's departures
=========================================

Where the implementation of the amendment departs from the amended plan, or adds
to it, the departures were reviewed by one reviewer who had no part in them, with
the requirements, the amended plan and a statement of each departure.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - The error path recounted for the capture at the next, opposite edge is
       17.28 cycles at ss, beyond the plan's 17-cycle budget. Counted with a
       wait of up to 8 cycles for the channel's sample edge, a word popped at
       that edge itself, it is 18.28 cycles, beyond the requirement's 18.
     - serious
     - No change. A word popped at its channel's sample edge is taken at that
       edge (bypass, section Error sample and products), so the wait is at most
       7 cycles and the worst case is 17.28 cycles at ss and 17.12 at ff. A
       metastable pointer flop adds nothing beyond the worst phase, so no cycle
       is kept in reserve (section Error path budget).
     - adc_phase (sweep over frame phases and both launch edges, bound 17.0 in
       simulation), goal bench_error_to_tap_max_cycles
     - passes: 16.64 cycles in simulation (run 012)
   * - D2
     - Seven delay cells give 1.91 ns at ff on a falling edge. With a lane clock
       insertion of 0.6 ns at ff, hold on the ADC data has only +0.02 ns.
     - minor
     - No change while the lane clock's insertion at ff stays near 0.4 ns.
       Eight cells would add about 0.28 ns.
     - sign-off slack, hold at ff
     - passes: hold met at ff in sign-off (run 012)
   * - D3
     - Synthesis times the ADC data pins with one arrival per pin and misses by
       6.4 ns on a relation that does not exist.
     - minor
     - The synthesis script alone cuts setup from the ADC data pins. The paths
       are the instantiated delay lines into a flop, and the true setup slack
       at ss is about 5.8 ns.
     - sign-off slack
     - holds
   * - D4
     - A clkinv_4 or clkinv_8 in front of the clkinv_16 leaves the SRAM pin at
       0.041 to 0.046 ns at ss, because the macro's Liberty measures slew from
       10 to 90%, and 0.04 ns is about 0.030 ns in the cells' terms.
     - serious
     - The first stage is a clkinv_16 as well (section Memories).
     - sign-off electrical at every corner
     - passes (run 012, see R10)
   * - D5
     - The block took the whole 3% of static drop, while the drop of the chip's
       met5 straps over the block adds to it (one strap is about 23 ohm across
       the block, about 6 mV for the SRAM current alone).
     - minor
     - The block takes 1.5% per rail and leaves 1.5% to the chip (section Power
       grid and IR drop). The locked limits hold the block to 1.5% per rail.
     - sign-off ir, fed at the met5 crossings
     - passes: 0.79% on vccd1 and 0.76% on vssd1 (run 012)
   * - D6
     - Near the phase at which a word pops within one core cycle of its sample
       edge, a missed update and an overrun come in pairs at any ADC clock
       frequency, up to about one frame in four, so OVERRUN does not measure the
       difference of the clock rates.
     - minor
     - The interface says so (Syrma-DPD interface, section Requests that meet).
     - adc_boundary (channels 0 and 3 held where their words pop within one
       core cycle of the sample edge, OVERRUN checked exactly and the missed
       updates in turn with it); make bench-adc-boundary-case fails on an
       OVERRUN held to the clock rates; adc_clock (both ends of the tolerance)
     - passes at seeds 1 to 21

Review of the clock gate rule
=============================

The rule for clock gate branches and the clock net repair after the tree
(section Clock trees) were reviewed by one reviewer who had no part in them,
with the requirements and the changed sections Slew limits and Clock trees
alone. The runs named are those of the release 1.1 layout unless another is
given.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - K1
     - A clkinv_8 below an sdlclkp_4 is over 0.19 ns. It cannot become a
       clkinv_16, so the repair copies it, and the gate's net then carries
       2 x 21.6 fF and the gate rises in about 0.23 ns, over the limit, which
       only a further round can mend.
     - serious
     - A cell right below a gate is copied together with a copy of the gate,
       so that each gate drives one cell.
     - ECO report (clock pins over 0.2 ns at ss), clock slew check
     - passes: no clock pin over 0.2 ns at any corner
   * - K2
     - Clock nets of cells marked do-not-touch (the trunk and root, the DAC
       lanes' leaf) have no repair, so a net built to 0.19 ns on the flow's
       estimate that extraction reads 6% higher leaves the ECO nothing to do
       but fail. The repair could also load such a net from below.
     - serious
     - The repair never changes a marked net, and the tree stage fails unless
       every marked clock net is under 0.17 ns at ss on its estimate. The ECO
       fails on any clock pin over 0.2 ns.
     - tree stage check, ECO report
     - passes: worst marked clock net 0.153 ns at the tree stage (run 014)
   * - K3
     - The clkinv_8 figure of 107 fF is its rising edge at a sharp input; its
       falling edge is over 0.19 ns from about 96 fF, and its rising input is
       21.6 fF, not 20.4 fF.
     - minor
     - The figures are corrected to 95 fF and 21.6 fF (section Clock trees).
     - this table
     - done
   * - K4
     - The ss to tt ratio of 1.4 to 2.5 compared table entries by position;
       at equal input and load it is 1.1 to 1.9, so 0.2 / 1.4 bounds nothing.
     - minor
     - The bound is stated cell by cell (about 0.145 ns at tt for 0.2 ns at
       ss), and the clock slew check measures tt itself (section Slew limits).
     - clock slew check at tt_025C_1v80
     - passes: worst 0.118 ns at tt
   * - K5
     - Taking gates back to sdlclkp_4 after the tree moves each gated branch
       by up to about 30 ps against the builder's balance, which the
       builder's skew does not show, and hold at ff has 50 ps of uncertainty.
     - minor
     - No change to the flow. The specification no longer claims the balance
       of the sized gates, and skew and hold are judged on the routed layout.
     - clock tree check, sign-off slack (hold at ff)
     - passes: skew and hold met
   * - K6
     - A driver at its largest size with a single load cannot share it with a
       copy.
     - minor
     - A single buffer, inverter or gate load is moved toward its driver, so
       that it drives part of the wire (beside the driver until run 019, and
       halfway since, because a leaf moved beside its driver left its flops
       200 um away).
     - ECO report
     - passes: no clock pin over 0.2 ns
   * - K7
     - The DAC window rests on core_clk's falling edge, whose place (the
       clock's duty cycle) is bounded nowhere. With a 0.5 ns lane mismatch, a
       falling edge 0.8 ns early leaves 4.95 ns against 5.0 ns.
     - minor
     - The integration notes bound the falling edge to 0.35 ns of the middle
       of the period at the block's pin (47.2% to 52.8%), jitter included.
     - integration notes, section Clocks
     - done

Review of the SRAM clock gates
==============================

The clock gates in front of the SRAM clock pins (specification, sections Power
and SRAM clock gates) change the clocking plan and the SRAM timing. Before the
RTL change, the changed plan was reviewed by one reviewer who had no part in it,
with the requirements and the changed plan alone. The plan then had one gate per
pin enabled by that port's select alone. The runs named are those of run 020.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - The macro's control logic latches the select at the rising edge and
       keeps the row's word line and its read or write enable on while the
       clock is low, so an access ends only at the next rising edge. With that
       edge gated off, the last row stays open until the port's next access.
       History bank H0 at D = 1: port 1 opens word m - 1 at E_3 and port 0
       writes word m, in the same row whenever m is odd, at E_5, against
       port 1's discharged bit lines. Grid loads with RUN clear and a grid
       write held behind a step read meet the same open row.
     - serious
     - Each gate also passes the edge after every access (enable !csb or a
       register of !csb from the edge before), so the macro samples its select
       high and closes the access as it did ungated. The SRAM simulation model
       stops a run in which one port reaches a row that the other port opened
       at an earlier edge and has not closed.
     - every testbench run (the model's check); make bench-sram-row-case, in
       which the gates pass no closing edge and the model stops the main
       testbench
     - passes
   * - P2
     - The gate's delay is 0.30 to 0.37 ns at ss, not 0.2 to 0.3 ns, and it
       adds to the macro pins' insertion unless the tree reaches the gate
       earlier.
     - minor
     - The gate stands within 15 um of its pin, and the tree builder balances
       the macro pin through the gate. The clock tree check reports the
       sixteen pins against the insertion and skew targets.
     - clock tree check
     - passes: the sixteen pins at 2.75 to 3.14 ns at ss, insertion 3.14 ns
       (set by u_grid_bank1 clk0), skew 0.44 ns
   * - P3
     - The saving exists in the macro's Liberty, which charges 9.59 pJ at every
       edge whatever the port does. In the macro's netlist a deselected edge
       only clocks its input flops and clock driver, so silicon saves less than
       the figure.
     - minor
     - The specification marks the SRAM power and the saving as estimates on
       the typical-only, state-independent view (section Power).
     - sign-off power
     - done
   * - P4
     - Grid read at the half cycle: data from the falling edge after the gate,
       captured at E_3 beside the banks, at ss with the derates and 0.4 ns of
       uncertainty.
     - none
     - The gate takes 0.385 ns of a slack of about 3.9 ns, and the same comes off
       every SRAM read.
     - sign-off slack at ss
     - passes: +3.64 ns at the grid capture, +2.67 ns on the worst SRAM read
       (port 0 data into u_mem)
   * - P5
     - A gated macro's first access after a long idle, on either port.
     - none
     - The gate passes a clean edge (high for 6.26 ns against the macro's
       0.8955 ns minimum pulse), the macro samples its inputs at it, and every
       read is captured at the next edge.
     - workload, grid_memory, windows (grid banks idle between steps and
       accesses)
     - passes
   * - P6
     - An AXI access to a gated bank at the edge at which a unit's access is
       due (a tap read with adaptation on, a history read against the history
       write, a grid write held behind a step read).
     - none
     - csb0 comes from the same register at every due edge, so each gate
       passes the edge. The open row of the held grid write is P1.
     - interface, windows, grid_write_edge
     - passes
   * - P7
     - Each reset alone around an SRAM access (core_rst_n, cfg_rst_n,
       adc_rst_n).
     - none
     - The selects go inactive one cycle before the domain clears, at least
       0.45 ns after the early edge at ff, after the gate's latch has closed,
       so no partial or extra edge passes and no access is cut.
     - core_reset, cfg_reset, cfg_drain, adc_phase
     - passes
   * - P8
     - Scan shift and capture.
     - none
     - scan_en opens every gate in shift, and the macros see the same edges
       as before. In capture each gate follows its scan-loaded select.
     - scan shift simulation, sign-off in shift mode
     - passes
   * - P9
     - Hold at ff at the macro's input pins and at each gate's enable pin, with
       the gate between the tree and the pin.
     - none
     - About 0.16 ns at equal clock arrival and about 0.03 ns with the skew of
       run 017 scaled to ff. Hold repair may add cells between the register and
       the pin pair, whose nets are not marked.
     - sign-off slack at ff
     - passes: +0.143 ns at the macro inputs, +0.290 ns at the gates' enable
       pins, +0.094 ns worst hold of the design

Findings on the release 1.2 layout
==================================

Release 1.2 (commit 5a6a313) was read again through its constraints, run
records and layout. These findings come from that reading, and the fixes are
release 1.3's. The figures in the last column are those of run 026.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - The macros were signed off at ss_100C_1v60 and ff_n40C_1v95 on their
       typical view with a 10% derate on their delays and none on their checks,
       while the kit's buf_4 is 1.86 times slower at ss and 0.68 times as fast
       at ff. A read that the macro gives 0.4 ns after its edge at tt takes
       about 0.9 ns at ss, and its 0.103 ns setup about 0.24 ns.
     - serious
     - The SDC scales the macro by the kit's own cells (specification, section
       SRAM timing scale): 2.379 late on delays and setup checks, 0.427 early
       on delays, and 0.083 ns of hold uncertainty at its clock pins, at every
       corner. make check-sram-scale holds the SDC to the script's figures.
     - run 023, sign-off slack and sdc, make check-sram-scale and its case
     - passes: sign-off slack and sdc with the scale; grid read +1.544 ns at ss, macro input hold +0.137 ns at ff
   * - L2
     - The record of run 020 named a recovery check (core reset to DAC lane
       2's divider, +1.003 ns) as the worst setup path. The worst was
       u_grid/product_q[1][0] to u_grid/row_x_q[1][15] at +0.264 ns.
     - minor
     - The record is corrected, and the fall from run 017's +0.516 ns is
       traced part by part.
     - run 024
     - done
   * - L3
     - Synthesis timed by ideal clocks and built the grid's 18-bit sums as
       ripple chains of twelve fa_2 cells that just met the period, so the
       tree's skew between a launching branch and a gated capturing branch
       (0.38 ns there) left +0.264 ns.
     - minor
     - Synthesis builds core_clk and cfg_clk paths with 0.8 ns of setup
       uncertainty, the tree's skew bound of 0.4 ns on top of the 0.4 ns of
       the constraints.
     - run 024, sign-off slack at ss
     - passes: +0.605 ns worst (DAC ports), +0.730 ns register to register
   * - L4
     - The core reset reached the DAC dividers through the test mux and about
       twenty buffers in series that electrical repair had strung, arriving at
       8.06 ns at ss, with +1.003 ns of recovery on a half-cycle path.
     - minor
     - Leaves and region buffers are planned from where the pins stand and
       marked do-not-touch (specification, section Reset distribution). The
       roots' long nets from the synchronizer are still left to repair.
     - run 025, sign-off recovery and removal at every corner and mode, the
       reset testbench runs
     - open: leaves and regions planned, the roots' nets still repair chains; recovery +1.450 ns at ss, removal +0.590 ns at ff
   * - L5
     - The root's input on the core_clk trunk read 0.193 ns at ss against the
       0.2 ns limit, because a copy of the root also hung on the trunk.
     - minor
     - The root stands alone on the trunk and its first cells stand beside
       it. The project's clock slew check holds every trunk pin to 0.18 ns.
     - runs 022 and 024, make check-clock-slew
     - passes: 0.157 ns at most on the trunk at ss in both modes
   * - L6
     - 113 of 270 clkbuf_16 cells met the slew limit one size down, so the
       trees drew more than their loads need.
     - minor
     - After the tree is built each clkbuf_16 and clkinv_16 is taken to drive
       8 wherever its net stays under 0.19 ns and the latest sink below it
       comes no later than its clock's latest sink.
     - run 022, sign-off power
     - done: 189 clkbuf_16 and 80 clkinv_16 against 270 and 95; trees 8.80 against 8.99 mW

Findings on the release 1.3 layout
==================================

Release 1.3 (commit b1d04b9) was read again through its flow, run records and
layout. These findings come from that reading and from the layouts built to
fix them, and the fixes are release 1.4's. The figures in the last column are
those of the release layout, the flow's own of run 032.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - The ECO met the clock-path limit on the release layout but on none of
       eight layouts from the same netlist (run 025). Clock nets below the
       five upper levels were routed at minimum spacing, so their coupling
       changed with every placement. They came up to 1.30 times the global
       routes' estimate once routed, the placement estimate read up to 1.76
       times low on nets over 400 um, and no step mended them on the final
       global routes. 61 clock pins were over 0.19 ns before the ECO.
     - serious
     - Every clock net above the leaves carries the tree's spacing rule, also
       nets that repairs make. After the second global route up to three
       rounds mend every clock net to 0.17 ns and route again what they
       changed. A driver that no repair may copy, and a single load that
       cannot move, get a repeater (specification, section Clock trees).
     - runs 028 and 032
     - passes: no routed clock net over 0.2 ns before the ECO on three layouts; ECO 1 to 3 rounds
   * - M2
     - The two history shift gates of u_adapt drove 162 and 169 registers
       through five levels below the gate, which set core_clk's insertion at
       3.514 ns on a placement that differed from release 1.3's only at the
       ADC lanes.
     - minor
     - A gate of more than 64 registers gets a copy for each group of at most
       48 of them, split by place, before the tree is built.
     - run 028, make check-clock-trees
     - passes: 3.137 ns, skew 0.391 ns
   * - M3
     - The core reset's roots were chains of up to seventeen buffers that
       electrical repair had strung, and reached u_mem at 10.29 ns at ss, with
       +1.450 ns of recovery at the DAC dividers.
     - minor
     - Every net from each synchronizer's last stage to the pins is planned,
       repeaters along the roots' way included, with a delay cell where both
       early resets meet at step_ready and the test mux sized and marked once
       the port buffers stand (specification, section Reset distribution).
       make reset-arrival fails where a tree cell came from repair.
     - run 030, make reset-arrival and make reset-tree-case
     - passes: recovery +3.191 ns at ss, removal +0.570 and +0.323 ns at ff, no repair cell
   * - M4
     - The fill held no decoupling capacitance: more than half of the core
       carried plain fill cells.
     - minor
     - The rows take the kit's decap cells wherever they fit, and plain fill
       only in stretches of one, two and five sites, beside padded cells and
       in the macro channels (specification, section Decoupling fill).
     - run 031, sign-off drc, lvs and power
     - done: 161,744 decaps, 44.8% of the core
   * - M5
     - adc0_clk's insertion rose from 1.074 to 2.368 ns because global
       placement drew the lane's deserializer and FIFO write side 900 um north
       of its pins, and hold repair put 20 cells in front of the data lines.
     - minor
     - Every register and clock gate of a lane's clock is held in a box over
       the ADC pins during global placement.
     - run 029, make check-clock-trees
     - passes: 1.335 and 1.774 ns, skew 0.043 and 0.028 ns
   * - M6
     - Sign-off read an SRAM read data pin at 27.75 fF against its 27.56 fF
       where the ECO held it 10% under the limit on its own extraction, and a
       mask pin at 0.0401 ns behind a feed at 0.148 ns. Sharpening every feed
       to 0.12 ns instead buffered 176 feeds in every ECO round.
     - minor
     - Data nets keep 20% of capacitance in hand. The feed of any SRAM pin
       over its limit is buffered once with a buf_16.
     - runs 028 and 032, sign-off electrical
     - passes

Findings on the release 1.4 views
=================================

Release 1.4 (commit 24247ed) was read again as the chip team will use it: its
pin order on the final DEF, and its views placed, routed and timed in a
chip-level top of their own (run 036). The fixes are release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N1
     - The pin placer had chosen the port order. The sixteen DAC pins
       interleaved the four lanes and the ten ADC pins the two lanes, 5,223
       of the 10,296 pairs of shot_in bits and 2,165 of the 2,556 pairs of
       step_data bits stood inverted, and the AXI address bits of both
       channels were mixed. Each interleave is a crossing in the chip's routes
       to the pads and neighbours, and a length mismatch between a
       source-synchronous lane's clock and data. Routed in the chip trial,
       the top nets took 176,359 um, the longest 1,279.5 um.
     - serious
     - Every port is placed by rule in the floorplan script: each lane's pins
       together in lane order with the clock among its data, shot_in[n] and
       shot_out[n] at one height, and every bus and AXI channel in bit order
       (specification, section Pins). make check-pin-plan holds the final
       layout to the order, and fails on 351 ports of release 1.4's layout.
     - runs 035 and 036, make check-pin-plan and its case
     - passes: 24,536 um of top wire, longest 48.2 um
   * - N2
     - The abstract's obstructions took in the wire by which the block reaches
       each pin, merged over a row of pins, and left only the outer 0.1 to
       0.3 um of a pin free. A chip route into adc1_data[2] came in by a jog
       that ended 0.03 um from one, a met2 spacing violation inside the
       block's outline.
     - serious
     - The obstructions on a pin's layer are cut back from every signal pin by
       that layer's spacing. The abstract check fails on an obstruction within
       spacing of a pin.
     - run 036, make check-view-lef and its case, make chip-trial
     - passes: no router violation
   * - N3
     - The integration notes gave the DAC lane pins at x 1,050.0 to 1,063.8 um
       and the ADC lane pins at 1,352.6 to 1,418.0 um, where release 1.4's
       layout has them at 1,234.9 to 1,268.0 and 1,361.8 to 1,449.2 um, and
       said that shot_in[n] and shot_out[n] stood at different heights, where
       they stood within 2.7 um of each other. The notes also gave the longest
       scan chain as 866 flops where it has 869, and the README and run 033's
       record gave 161,744 decap cells, run 031's count, where run 033's layout
       holds 162,558.
     - minor
     - The notes give each group's order, first and last position and pitch,
       as make check-pin-plan reads them on the final layout. The chain length
       and the decap count are taken from run 035's reports.
     - run 038, make check-pin-plan
     - fixed
   * - N4
     - No output load stood behind the port budgets. With release 1.4's views
       in the chip trial, shot_out[92]'s top wire of 21.6 fF took its setup
       slack from +0.201 to -0.097 ns at ss.
     - minor
     - The notes state that the budgets hold at the views' 10 fF and what each
       further femtofarad costs, so that the chip buffers a longer wire.
     - run 036
     - fixed: shot_out +0.171 ns with the new pins' 7 fF
   * - N5
     - Three steps of the notes' section Constraints could not be followed as
       written: the view SDC also names the SRAM clock pins inside the block,
       the reset exceptions start at the block's ports, which are no start
       points at the chip, and the port budgets count from the mean register
       arrival, which lies inside the model. The notes did not say that the
       models are of func mode alone.
     - minor
     - The notes leave the SRAM pin lines to the models' arcs, restate the
       reset exceptions to the instance's pins, ask the chip tree to lead the
       block's clock pins by the insertion delay, and time shift mode with
       the netlist and parasitics.
     - run 036, make chip-trial (timing)
     - fixed
   * - N6
     - Built with the pin plan at placement density 0.44, the layout failed
       the ECO: a clock gate copy at its largest size stood 0.220 ns from its
       single load, the root of its branch, whose own net was longer, and the
       clock repair had no remedy for a gate there. A repeater in its place
       passed the ECO but left core_clk's skew at 0.767 ns.
     - minor
     - Such a gate moves halfway to its load, since the tree cell ahead of it
       drives the longer input wire (specification, section Clock trees).
     - run 037
     - passes: skew 0.525 ns at 0.44, 0.362 ns at 0.46; the flow's own layout unchanged

Findings of the reliability and signal integrity analyses
=========================================================

Release 1.5 (commit b4de68e) was held to electromigration, crosstalk and
synchronizer MTBF bars that sign-off does not set (Syrma-DPD specification,
section Reliability and signal integrity), and its two surviving clock gate
mutants were given a test. The fixes are release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - O1
     - The SRAM feed straps ran 12 um past each macro and met the grid
       through one or two met1 rails. At 1.95 V with the largest extraction,
       the met1-to-met2 arrays at both ends of the rail under u_tap_bank0's
       vssd1 strap carried 1.06 and 1.01 times their 100 C limit, and the one
       under u_tap_bank1's vccd1 strap 1.02.
     - serious
     - The straps run 24 um past the macros and cross four or five rails of
       their net (specification, section Power grid and IR drop).
     - runs 039 and 040, make em and its case
     - passes: worst SRAM feed via 0.48, worst grid via 0.41
   * - O2
     - The longer straps end below the grid row's bottom face, and pdngen
       keeps the core straps at x = 595 and 715 um clear of them, so the
       chip grid's met5 strap at y = 1035 um no longer crosses those vssd1
       straps wholly. Sign-off's power sources, written for the old layout,
       then named two feed points on no wire, and its IR check stopped.
     - minor
     - make power-sources rewrote the sources from the new layout, with 213
       feed points on vssd1 in place of 215. The drop fell from 0.67% to
       0.50%.
     - run 039
     - fixed
   * - O3
     - The polynomial's sum clock gate held enabled and grid bank 0's port-0
       gate held enabled survived every test, because only the power
       changes. The specification gave no count of any gate's edges.
     - minor
     - The specification gives each step unit's gate its edges per step and
       every SRAM port its access rule, and the clock gate testbench counts
       every gate cell's and macro port's edges against them.
     - runs 039 and 040, make bench-gates-cases, sign-off mutants
     - passes: 20 of 20 control mutants caught
   * - O4
     - 52 timing checks keep negative slack under switching windows with the
       couplings doubled late and removed early: one path into u_regs' read
       data at -0.701 ns of setup at ss, four more setup paths, and hold on
       the registers behind the AXI write data and step link inputs down to
       -0.076 ns at ff. The inputs' buffers drive long nets that run side by
       side and couple to each other by 10 to 37 fF.
     - serious
     - Not fixed. Spacing on the named victims and a hold margin in repair
       behind those inputs are the fixes at the cause. A trial that added
       margins to the global route stage's repair stopped in the ECO stage,
       where legalization moved a reset tree cell that is marked
       do-not-touch.
     - run 039, make crosstalk
     - hold fixed in release 1.7 (row Q5), setup open (row Q10)
   * - O5
     - Twelve scan_en nets, long branches of the tree behind weak drivers,
       take glitches above the noise threshold of their receivers in func
       mode, worst net9014 at 0.650 of the supply against 0.450 at an
       sdlclkp_4 SCE pin. A glitch there can open a clock gate for a cycle.
       The scan_en fanout limit of the placement stage does not shape the
       tree: with 16 in place of 64 the layout was byte-identical.
     - serious
     - Not fixed. A buffer near the far end of the long branches and a
       stronger driver on three of them clear every case in the model.
     - run 039, make crosstalk
     - fixed in release 1.7 by a planned tree (rows Q2 to Q4)
   * - O6
     - On run 039's layout repair put an inverter pair in front of u_adc0's
       ALIGN synchronizer, and the MTBF check's search, which followed
       buffers alone, failed to find three first stages.
     - minor
     - The search follows inverters and delay cells as it follows buffers.
     - run 039, make mtbf and its cases
     - fixed
   * - O7
     - The electromigration case spoiled one via array under u_tap_bank0's
       strap, which carries 0.41 of its limit with the longer straps, so the
       check passed on the case. The crosstalk decks covered only the cell
       sizes of run 038, and the glitch check failed on run 039 for three
       receivers and drivers without a curve.
     - minor
     - The case gives every SRAM feed stack a single cut. The decks measure
       every size of each cell family that the analysis meets.
     - run 039, make em-case, make crosstalk
     - fixed

Findings of the crosstalk closure
=================================

Release 1.6 (commit 453acc1) left two crosstalk misses open (rows O4 and O5).
The flow was changed at their causes, and each layout was judged with the
analyses of the specification's section Reliability and signal integrity. The
fixes are release 1.7's.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - Q1
     - The cells that the flow places by rule were only marked, so every
       later legalisation could move them. In run 039's margin trial a
       legalisation moved core_reset_root6, and the ECO stage stopped.
     - serious
     - Each such cell is fixed by the legalisation that follows its placement,
       and the ECO stage fails where a fixed cell has moved (specification,
       section Cells placed by rule).
     - run 041, make finish
     - fixed: the trial completes with no fixed cell moved
   * - Q2
     - The scan_en fanout limit left the layout byte-identical at 16 and 64,
       because timing-driven placement had already buffered the port's net and
       slew then bounded every net of the repaired tree.
     - minor
     - The setting is gone, and the placement stage plans the tree by rule
       (specification, section Scan enable distribution).
     - run 042
     - fixed
   * - Q3
     - Clock gate copies placed among their registers, and the tree builder's
       clones behind an enable buffer of their own, kept their gate's scan_en
       leaf, up to 1.3 mm away. Repair then buffered those nets with buf_6 and
       clkbuf_16 cells, and seven to four such nets per layout took glitches
       over 0.45 of the supply at sdlclkp_4/SCE.
     - serious
     - Every gate whose leaf stands farther than 150 um takes the scan enable
       of its nearest leaf, a leaf that the gates take over its bound is a
       buf_16, and the tree's nets are then marked.
     - runs 041, 043 and 044, make crosstalk
     - fixed
   * - Q4
     - Planned repeaters on the straight way from the scan_en pin crossed the
       grid and history banks. Snapped to the nearest placed cell they stood
       at a bank's face, and their nets ran round it, up to 0.138 of the
       supply over the model's bound.
     - minor
     - The repeaters follow a vertical lane clear of every macro, and the last
       stands among its loads.
     - run 044
     - fixed: no planned net over the bound
   * - Q5
     - The first registers of the step link and AXI inputs, placed at their
       pins on the north-west corner, took core_clk's latest sink from 3.16
       to 3.42 ns at the tree stage and 4.3 to 4.7 ns at global route.
     - serious
     - Not used. The hold checks behind those inputs get a margin of 0.3 ns in
       the repair at global route, on the input paths alone.
     - runs 042, 043 and 045, make crosstalk
     - fixed: every hold check behind the inputs passes under the windows
   * - Q6
     - A copy of u_adapt's low history shift gate stood at history bank 0's
       face among registers on both sides of the bank, and its branch ran
       round the bank: core_clk's insertion 3.542 ns and skew 0.695 ns.
     - serious
     - A gate's registers are split until no group's box holds a macro.
     - run 044, make check-clock-trees
     - fixed
   * - Q7
     - Setup at ss on routed layouts of one flow ranged from +0.04 to +0.65 ns,
       so a layout could miss the +0.5 ns that releases keep.
     - minor
     - The ECO stage repairs setup to 0.55 ns on its own extraction
       (specification, section Timing).
     - runs 044 and 045
     - fixed
   * - Q8
     - With buf_16 throughout, the planned scan_en tree took the placed
       utilization to 47.18%, over the floorplan check's 46% plus 1.
     - minor
     - Each cell is a buf_8 wherever the glitch model and the slew aim allow.
     - run 044, make check-floorplan
     - fixed: 46.87%
   * - Q9
     - The crosstalk decks lacked dlygate4sd1_1, o221a's A1, A2, B2 and C1
       pins, and the clkdlybuf4s cells that new layouts put on reset and clock
       nets, and the glitch check failed on them.
     - minor
     - The decks measure those cells and pins.
     - runs 041 and 044, make crosstalk
     - fixed
   * - Q10
     - 105 setup checks at ss keep negative slack under the switching
       windows on the release layout, worst -1.642 ns: the multiplier and
       monomial paths of u_poly, the AXI write data paths into u_mem's banks
       and the read data paths into u_regs. Their paths run many stages, and
       their neighbours switch in the same windows. Two hold checks on scan
       data paths of u_mem's read capture keep -0.020 ns at ff. Three fixes
       were tried: margins in repair between cfg_clk and core_clk, a 500 um
       wire limit in every repair, and a 0.5 ns setup margin before routing.
     - serious
     - Not fixed. The wire limit, the input hold margin and the ECO's setup
       margin stay in the flow; the remaining checks need a crosstalk repair
       on the routed layout that reads the window table.
     - runs 041, 043 and 045, make crosstalk
     - open, listed in signoff/pending
   * - Q11
     - The register file's clear ends one cfg_clk edge after the release (C4),
       and the specification fixed no such edge, so the clock gate testbench
       allowed the gates any edge until C4 only after the RTL was seen.
     - minor
     - The specification states that the register file's gates may pass C4,
       since no write can complete before C5.
     - make bench-gates
     - fixed in the specification

Findings of the crosstalk causes
================================

Release 1.7 (commit 9de2aed) kept 107 checks under switching windows (row
Q10). Its window table (run 045) put each class on one cause, and release 1.8
changes the RTL and the flow at those causes. The RTL changes keep every
latency that the testbenches check, and both locked testbenches pass
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - 62 setup checks into u_poly under the windows (worst -0.268 ns). Each
       started at u_step_in's step register, whose wire across the grid row
       ran into a 16 x 17 multiplier in the cycle of start.
     - serious
     - The polynomial loads the coordinates into its operand registers at E_0
       and runs one cycle later, with its results at E_8. The grid reads them
       at E_10, so no latency moves (specification, section Polynomial).
     - both testbenches at seeds 2 to 21, runs 047 and 049
     - fixed
   * - S2
     - 18 setup checks into u_mem's tap bank write data (worst -0.383 ns),
       from u_step_in's set registers through the FIR's read set and the
       tap-window hold compare into the write-data select.
     - serious
     - The FIR registers its tap read address a cycle ahead, and the hold
       compares against the register. A formal check of the old and new FIR
       found the address and enables equal in every cycle.
     - both testbenches, runs 047 and 049
     - fixed
   * - S3
     - 16 setup checks into u_regs' read data (worst -1.642 ns), from
       s_axi_awvalid (15) and s_axi_araddr (1) through the handshake, the
       decode and the read mux. Registering the accepted request and answering
       a cycle later is ruled out, since both testbenches check that a
       register read answers one cfg_clk cycle after its handshake ("answered
       %0d cfg cycles after its handshake" in the main testbench, "response
       cycles of read" in the directed one).
     - serious
     - The register file decodes the address at the edge where its ready
       output rises, which AXI makes the edge before the handshake, and loads
       the read data and response from registers alone. No latency moves
       (specification, section Register file).
     - both testbenches, runs 047 and 049
     - fixed
   * - S4
     - On the first trial layout 61 setup checks into u_mem's port-0
       registers and load gates (worst -0.720 ns) started at u_regs'
       request_word, the other input of the tap-window hold compare.
     - serious
     - u_regs loads copies of the request's write, bank and word, which alone
       feed u_mem's select, so that placement puts them beside the banks. A
       formal check of u_regs found copies and originals equal once loaded.
     - both testbenches, runs 047 and 049
     - fixed
   * - S5
     - Placement put both shot pipe stages beside the east pins, and each
       shot_in bit reached its first stage through a chain of repair inverters
       across the block (5 setup checks). With the stages placed by rule, the
       buffers that placement had strung toward their old places still ran
       west and back (-0.934 ns into a first stage, -0.550 ns on a scan link).
     - serious
     - The stages stand beside their pins by rule, fixed, and the buffers on
       their pins and loads are taken out before repair (specification,
       section Cells placed by rule).
     - runs 047 and 049
     - fixed
   * - S6
     - Two scan links from grid address registers into u_mem's read capture
       registers, on the latest clock branches, kept 0.10 ns of hold at ff
       and lost it under the windows (-0.020 ns).
     - minor
     - A delay cell stands on every scan link into an SRAM read capture
       register from another flop (120 links), on the scan path alone.
     - runs 047 and 049, make scan-shift
     - fixed
   * - S7
     - Between layouts of one flow the checks under the windows moved from 85
       to 277 (run 044), so fixes at the causes leave a spread of small misses.
     - serious
     - A crosstalk repair stage on the routed layout runs the window analysis
       in its loop and sizes, delays and spaces the victims (specification,
       section Crosstalk repair).
     - runs 046 to 049
     - fixed on the release layout
   * - S8
     - The repair stage's own timing passed a check that the window analysis
       failed by 0.079 ns, since it took the late side of the window
       parasitics for the capture clock as well. With buffers allowed, its
       setup repair put 1,489 to 2,035 buffers into the routed layout in one
       round and cost up to 0.28 ns of grounded setup.
     - minor
     - The stage reads both sides, repairs by sizing alone, and counts setup
       checks under 0.15 ns as failing.
     - run 047
     - fixed
   * - S9
     - The crosstalk decks had no curve for bufinv, o41ai, o41a, o21a, nor2 and
       a21o inputs, which trial layouts put on register file reset nets, and
       the glitch check failed on them.
     - minor
     - The decks measure those cells and the common two- and three-input
       gates besides.
     - run 047, make crosstalk
     - fixed
   * - S10
     - On the new placement u_core_reset's early reset mux, a mux2i_4, stayed
       at 0.598 ns, over the reset trees' 0.50 ns aim, with a set pin, a tap
       and an and2 beside its branch stem.
     - minor
     - A reset cone cell over the aim at its largest size hands its other
       loads to its branch stem (0.276 ns).
     - run 047, make place
     - fixed
