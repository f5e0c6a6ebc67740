================
031 Decap fill
================

The finish stage placed plain fill cells only, so more than half of the core
carried no decoupling capacitance. It now fills the rows with the kit's decap
cells (decap_12, 8, 6, 4 and 3) wherever they fit, and with plain fill only
where no decap fits or where a rule keeps decap out (specification, section
Decoupling fill).

The filler takes the widest cell that fits, and the list's order decides only
between cells of one width. With the decaps listed after the plain fill, gaps
of 8 and 4 sites took fill_8 and fill_4 (26,230 and 6,500 of them). With the
decaps first, widest-first still left 15,419 sites of fill in gaps of three
sites or more, such as decap_6 and fill_1 in a 7-site gap where decap_4 and
decap_3 fit. Each gap is therefore split again after the filler: decaps
wherever they fit and plain fill only in stretches of 1, 2 and 5 sites, which
decap widths cannot make up exactly.

Two kinds of site keep plain fill. The decaps carry the npc layer from edge to
edge, and before the second split they touched the cells that keep a free site
on either side for rule npc.2 (conb_1, o21ai_0, and2_0) 558 times, so the site
beside such a cell keeps plain fill. The channels between neighbouring macros,
which soft blockages keep for the SRAM pin cells during placement, keep plain
fill as well, 120,910 sites on the release layout.

Results
-------

First measured on the release 1.3 layout, whose ECO database was unchanged
(sign-off run in the decap build, 16 min 50 s):

=========  ===========  =============  ================================
Check      Release 1.3  Decap          Note
=========  ===========  =============  ================================
placement  pass         pass
routing    pass         pass           0 violations, 0 shorts
antenna    pass         pass
drc        pass, 874 s  pass, 1,009 s
lvs        pass         pass           260,826 instances compared
power      79.9993 mW   79.9999 mW     leakage +0.53 uW, the decaps'
ir         0.697%       0.697%         static, so decap shows no effect
=========  ===========  =============  ================================

No sign-off check failed to read the decap cells. LVS extracts each decap's
two transistors on vccd1 and vssd1, and the power check lists every decap in
its instance table. ``make views`` built and passed every view check; the
netlist with physical cells holds the decaps and the one without holds none.

The fill on the release 1.4 layout (finish stage's fill report):

==========  =========  ============
Cell        Count      Area (um2)
==========  =========  ============
decap_12    88,182     1,324,000
decap_8     23,881     239,039
decap_6     10,517     78,953
decap_4     9,752      48,807
decap_3     29,412     110,401
total       161,744    1,801,200
==========  =========  ============

The decaps fill 44.8% of the core's 4.019 mm2. Their leakage in the kit's
Liberty (cell_leakage_power) is 0.00324 nW a cell at tt_025C_1v80, whatever
the size, 0.52 uW in all; the kit gives no capacitance for them.

Not checked: metal density, which the chip's fill settles, and any benefit of
the decap to dynamic drop, which no check here measures.
