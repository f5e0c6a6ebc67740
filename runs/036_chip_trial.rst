==============
036 Chip trial
==============

The views were placed in a chip-level top that holds one syrma_dpd instance
and nothing else, routed with the chip grid over them, streamed with the
block's GDS and timed with the models (``make chip-trial``, Syrma-DPD
integration notes, section Chip trial). The trial ran on release 1.4's views,
built from run 034's final layout, and on the views of run 035's layout built
at 4c18df9.

Release 1.4's abstract
----------------------

Every one of the 525 block pins was reached, but one router violation was
left inside the block's outline (the trial of release 1.4's views ran in a folder
of its own, and the report's path is given here as the default trial folder
relative to the checkout)::

   router violations                  1
     Metal Spacing on met2 at (1371.880, 0.240) to (1372.020, 0.270) within the block's outline: net:chip_adc1_data[2] inst:u_dpd
   top wire length                    176358.8 um
   longest top net                    1279.5 um on chip_s_axi_awaddr[0]
   chip trial: FAIL router violations left (1), see build/views/trial/route_drc.rpt

The block's router reaches a pin about 0.34 um from the edge, and the
abstract writer grows and merges the shapes within 10 um of the outline, so the
wire on each pin and its neighbours' became obstructions that covered the pins
above 0.16 to 0.27 um. The abstract check, extended as below, finds 1,027
obstructions within spacing of a pin on release 1.4's abstract, and 658 on one
written the same way from run 035's layout, where one obstruction from 0.27 to
0.41 um ran across all ten ADC pins. Only the outer 0.1 to 0.3 um of each pin
was free. The router came into adc1_data[2] from the next track by a
jog that ended 0.03 um from the obstruction. The fault is the abstract's, so
flow/views.tcl now cuts the obstructions on a pin's layer back from every
signal pin by the layer's spacing (0.14 um on met2 and met3). Only the pin's
own net can stand there in a layout free of spacing faults. The abstract check
fails on an obstruction within spacing of a pin, and
tests/cases/view_lef_obstruction_on_pin.sed shows it.

The interleaved pins made the top wires seven times longer than needed, and
the AXI output routes up to 1,253 um long. At ss_100C_1v60 the longer wires cost
the outputs up to 1.21 ns (s_axi_rdata[5], 88.8 fF) and took shot_out[92]
(21.6 fF) from +0.201 to -0.097 ns of setup slack. 38 AXI outputs broke the
model's slew and capacitance limits there.

The new views
-------------

::

   block pins in the abstract         525
   block pins reached by the router   525
   global route overflow              0 tracks on 0 gcell edges
   router violations                  0
   top wire length                    24535.8 um
   longest top net                    48.2 um on chip_s_axi_wvalid
   worst length over pin distance     1.03 on chip_s_axi_wvalid (48.2 um routed, pins 46.9 um apart)
   vccd1 met4-met5 vias               250, on 250 of the layout's 250 feed points
   vssd1 met4-met5 vias               215, on 215 of the layout's 215 feed points
   pin labels in the block stream     527, 527 of the abstract's 527 pins labelled within their shapes
   cells shared by both streams       4, 4 identical
   trial run time                     6 s
   chip trial: pass

The grid tool put one via on each of the layout's feed points on both rails and
on no other met4 pin, for both abstracts, because the straps lie where the
feed points were computed. One further vccd1 strap falls in the north margin,
where the block has no supply pin. The four shared cells are the router's via
cells, and the block's stream holds them with the same shapes.

.. list-table:: Worst slack by port group at ss_100C_1v60 (ns), model check and chip
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup, release 1.4
     - Setup, new views
     - Hold, release 1.4
     - Hold, new views
   * - step\_ out
     - 1.389, 1.211
     - 1.467, 1.388
     - 4.562, 4.676
     - 4.318, 4.356
   * - s_axi\_ out
     - 6.842, 5.632
     - 7.340, 7.261
     - 3.665, 3.838
     - 3.809, 3.845
   * - shot\_ out
     - 0.201, -0.097
     - 0.205, 0.171
     - 3.533, 3.616
     - 3.773, 3.825
   * - scan\_ out
     - 1.032, 0.953
     - 0.569, 0.497
     - 8.191, 8.236
     - 8.093, 8.136
   * - dacN\_, worst lane
     - 0.420, 0.414
     - 0.410, 0.404
     - 0.606, 0.600
     - 0.627, 0.622
   * - inputs, worst group
     - 4.082, 4.084
     - 3.956, 3.957
     - -2.276, -2.134
     - -2.180, -2.180

The budgets count from the chip clock at the chip pin, so inputs show the
block's insertion as a hold shortfall, as the model check does. With the new
views the top wires cost each output group at most 80 ps at ss_100C_1v60 and
34 ps at ff_n40C_1v95, the models' output arcs driving 4 to 7 fF of top wire,
and no pin breaks a model limit. The DAC lanes' forwarded clocks arrive 6 to
20 ps later at the chip pins than through the model alone (2 ps of core_clk
wire, 17 ps of the model's arc into the dacN_clk wire, 1 ps of that wire), and
each lane's four wires are 46.0 um long, so the lanes' spread holds.

Five steps of the integration notes could not be followed as written, and the
notes were fixed (review rows N4 and N5): the SRAM clock pin lines of the view
SDC, the reset exceptions from the block's ports, the budgets from the mean
register arrival, the output load behind the budgets, and shift mode, for
which the models have no view.

Cases::

   tests/cases/chip_trial_covered_pin.sed: chip trial: FAIL block pins not reached (1): step_valid
   tests/cases/chip_trial/timing_lost_output_delay.sed: MISS: constraints: chip_shot_out[0]
   tests/cases/chip_trial/timing_misnamed_pin.sed: chip trial timing at ss_100C_1v60: a constraint names nothing
   tests/cases/view_lef_obstruction_on_pin.sed: MISS: an obstruction on met2 at (18.560 1642.390) (18.700 1642.880) stands within spacing of pin step_valid

Not checked: the merged stream's DRC, LVS and antennas, pads, the chip's clock
tree, and shift mode at the chip level.
