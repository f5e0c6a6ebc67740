====================================
003 SRAM supply through a sealed LEF
====================================

The plan joined each SRAM's vccd1 and vssd1 rings by met4 straps over the
macro's side columns, taken to be free of met4 in the LEF. The kit's LEF
marks almost all of the macro's met4 as obstruction, and obstruction strips
0.14 um wide along the top and bottom edges seal the four met4 ring strips.
Without a connection, check_power_grid found every macro cut off::

   PSM-9098 cut off ... 8 block pins
   FLOW FAIL: vccd1: PSM-0069

The macro's GDS holds no met4 in those strips (only the ring strips lie in
met4 within 8 um of the left and right edges), so the obstruction there is
the abstract's margin, not metal. The run-time copy of the LEF now opens the
column of each ring strip, strip width plus 0.4 um each side, from the strip's
end to the macro edge, and the script that writes it fails if the GDS holds
any met4 in an opening (tests/cases/sram_lef_strip_on_pin.sed shows it
refusing). Straps of 1.74 um on each ring strip cross both edges and end 12 um
into the channel, where the core grid joins them to the rails::

   vccd1: check_power_grid passed, 32 straps (two on each ring strip) on 8 macros
   vssd1: check_power_grid passed, 32 straps (two on each ring strip) on 8 macros

Not checked yet: router DRC beside the macro obstruction, and static IR drop
through 8 to 10 via stacks a net a macro at 5 mW each. Both come with the
first routed run and the sign-off's ir check.
