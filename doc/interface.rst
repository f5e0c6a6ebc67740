===================
Syrma-DPD interface
===================

Syrma-DPD takes corrected-beam steps from the pattern data path on a valid/ready
link, drives four serial DAC lanes to the deflection amplifiers, receives two
detector ADC lanes and passes the shot bus from the pattern path to the blanker
controller. Software reaches its registers and memories over AXI4-Lite. This
document gives what is seen at the ports and registers. The arithmetic, the frame
schedule, the latencies and the reset lengths are given in Syrma-DPD
specification.

Ports
=====

Budgets of the step link, AXI4-Lite and shot bus are input and output delays
outside the block, counted from the mean clock arrival at the block's registers.
Lane budgets are counted at the lane's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 26 26

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - core_clk
     - in
     - 1
     -
     - core clock of the datapath, SRAMs and shot bus
     - 12.5 ns period (80 MHz)
   * - cfg_clk
     - in
     - 1
     -
     - register and AXI4-Lite clock
     - 25 ns period, rising edges on every other core_clk rising edge
   * - core_rst_n, cfg_rst_n, adc_rst_n
     - in
     - 1 each
     - asynchronous
     - resets of the core, configuration and ADC domains, active low
     - minimum lengths in Syrma-DPD specification, section Resets
   * - step_valid
     - in
     - 1
     - core_clk rising
     - a step is offered on step_data
     - input 5.0 ns max, 0.0 ns min
   * - step_data
     - in
     - 72
     - core_clk rising
     - the step (section Step link)
     - input 5.0 ns max, 0.0 ns min
   * - step_ready
     - out
     - 1
     - core_clk rising
     - a step offered in this cycle is taken at its closing edge
     - output 5.6 ns max, 0.0 ns min
   * - s_axi_awvalid, s_axi_awaddr[15:0], s_axi_wvalid, s_axi_wdata[31:0],
       s_axi_wstrb[3:0], s_axi_bready, s_axi_arvalid, s_axi_araddr[15:0],
       s_axi_rready
     - in
     - 1, 16, 1, 32, 4, 1, 1, 16, 1
     - cfg_clk rising
     - AXI4-Lite slave, master side of the five channels
     - input 11 ns max, 0.0 ns min
   * - s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp[1:0],
       s_axi_arready, s_axi_rvalid, s_axi_rdata[31:0], s_axi_rresp[1:0]
     - out
     - 1, 1, 1, 2, 1, 1, 32, 2
     - cfg_clk rising
     - AXI4-Lite slave, slave side of the five channels
     - output 11 ns max, 0.0 ns min
   * - shot_in
     - in
     - 144
     - core_clk rising
     - shot bus from the pattern data path
     - input 6.3 ns max, 0.0 ns min (west edge)
   * - shot_out
     - out
     - 144
     - core_clk rising
     - shot bus to the blanker controller
     - output 6.8 ns max, 0.0 ns min (east edge)
   * - dac0_clk to dac3_clk
     - out
     - 1 each
     - dacN_clk
     - forwarded clock of DAC lane N
     - 40 MHz
   * - dac0_data to dac3_data
     - out
     - 2 each
     - dacN_clk both
     - two bits of the lane's word per bit time
     - stable from 5.0 ns before to 5.0 ns after each edge (output delay 5.0 ns
       max, -5.0 ns min)
   * - dac0_frame to dac3_frame
     - out
     - 1 each
     - dacN_clk both
     - high in the first bit time of each word
     - as dacN_data
   * - adc0_clk, adc1_clk
     - in
     - 1 each
     -
     - clock of detector ADC lane M
     - 25 ns period (40 MHz within 1%), asynchronous to all other clocks
   * - adc0_data, adc1_data
     - in
     - 4 each
     - adcM_clk both
     - one nibble of the lane's words per edge
     - changes within 1.2 ns of each edge (input delay 1.2 ns max, -1.2 ns min)
   * - test_mode, scan_en
     - in
     - 1 each
     -
     - mode select (section Clocks and modes)
     - static in each mode
   * - scan_in
     - in
     - 8
     - chain clock rising
     - scan chain inputs
     - half the shift period
   * - scan_out
     - out
     - 8
     - chain clock rising
     - scan chain outputs
     - half the shift period

scan_in[n] and scan_out[n] belong to chain n. Chains 0 to 4 run on core_clk,
chain 5 on cfg_clk, chain 6 on adc0_clk and chain 7 on adc1_clk. The chains are
stitched in layout, so in the RTL scan_in is unused and scan_out is tied to 0.

Clocks and modes
================

core_clk and cfg_clk come from the same generator. Each cfg_clk rising edge
coincides with a core_clk rising edge, and paths between them are timed as
synchronous. dacN_clk is made in the block from the falling edge of core_clk and
runs at 40 MHz. adc0_clk and adc1_clk come from the detector board at 40 MHz
within 1% and have no phase relation to the others. What the block does at
either end of that range is given in Syrma-DPD specification, section ADC clock
tolerance.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 12.5 ns, cfg_clk 25 ns, adcM_clk 25 ns, dacN_clk 25 ns
   * - shift
     - 1
     - 1
     - core_clk, cfg_clk and adcM_clk 40 ns (25 MHz), dacN_clk 80 ns

In shift every clock gate is open and the reset synchronizers are bypassed, so
core_rst_n, cfg_rst_n and adc_rst_n act directly on the flops and must be held
high while shifting. test_mode and scan_en change only while the clocks are
stopped.

Step link
=========

A step is 72 bits. step_data[15:0] is main X, [31:16] main Y, [47:32] subfield
X, [63:48] subfield Y and [71:64] the tap-set index, in the formats of Syrma-DPD
specification, section Number formats.

step_ready is high for exactly one core_clk cycle in every frame of 8 cycles,
while RUN is set and the block is out of core reset and out of the
configuration-reset drain. A step is accepted at the rising edge that ends that
cycle if step_valid is high in it. At most one step is accepted in 8 cycles, and
the step rate is 10 MS/s. A step with an index above 31 sets SET_ERR and uses
the index modulo 32.

The latency from acceptance to the first bit of each lane's word is fixed and is
given in Syrma-DPD specification, section Step-to-DAC latency.

DAC lanes
=========

Each lane sends one 16-bit word in every frame, the filter output of channel N,
two bits per core_clk cycle (12.5 ns bit times b = 0 to 7):

* dacN_data[1] carries w[15 - b],
* dacN_data[0] carries w[7 - b], and
* dacN_frame is 1 during b = 0 only.

dacN_clk rises in the middle of bit times 0, 2, 4 and 6 and falls in the middle
of bit times 1, 3, 5 and 7, so the receiver samples data and frame on both
edges. Word starts of the four lanes are 2 cycles apart (lane 0, 1, 2, 3 in
turn). In frames with no new step the lane repeats the filter output of the last
coordinates, which changes as the samples pass through the filter. During core
reset, and after it until the lane's first word, dacN_clk, dacN_data and
dacN_frame are low.

ADC lanes
=========

Each lane carries a nibble on every edge of adcM_clk, adcM_data[3] being the
nibble's most significant bit. Nibbles follow each other in time as rising,
falling, rising, and so on. A word is 4 nibbles, most significant first, and a
pair is 8 nibbles, the word of channel 2m followed by the word of channel 2m + 1.
The lane has no frame pin, so the pair boundary is found by alignment on a
training pair held in TRAIN.

While ALIGNm is set, the lane compares every window of 8 nibbles with TRAIN (the
first word's top nibble first). At a match it takes the matched window as a pair
boundary. No rotation of TRAIN by 1 to 7 nibbles may equal TRAIN itself, so its
two words must differ. LOCKm sets after two consecutive matches at that
boundary, 8 nibbles apart, and clears on a mismatch at the locked boundary while
ALIGNm is set. While ALIGNm is clear the boundary is frozen and no comparison is
made. The lane writes error words into its FIFO only while LOCKm is set and
ALIGNm is clear. adc_rst_n clears the boundary and LOCKm.

ALIGN procedure
---------------

Alignment is needed after power-up and after every adc_rst_n. The lane delivers
training words as error words between steps 6 and 7 below, so adaptation is
stopped during the procedure.

1. Clear ADAPT and wait until LMS_IDLE reads 1.
2. If the board's pattern differs from TRAIN, write TRAIN with both ALIGN bits
   clear.
3. Make the detector board send the training pair continuously on lane m.
4. Set ALIGNm.
5. Wait 12 cfg_clk cycles, so that a lock kept from an old boundary has
   cleared, then poll STATUS until LOCKm reads 1.
6. Clear ALIGNm. The lane is now locked and writes the words it receives.
7. Make the board return to error data, keeping its word and pair framing.
8. After at least one frame, set ADAPT again if adaptation was on.

Clearing ALIGNm before the board leaves the training pair matters, because a
mismatch while ALIGNm is set clears LOCKm and the lane would then deliver nothing.

Shot bus
========

shot_out is shot_in delayed by exactly 2 core_clk cycles. The shot pipe has no
reset, so shots pass unchanged through every reset of the block.

AXI4-Lite
=========

The slave handles one transaction at a time. s_axi_awready and s_axi_wready rise
together for one cycle when the slave is idle and s_axi_awvalid and s_axi_wvalid
are both high. s_axi_arready rises when the slave is idle and s_axi_arvalid is
high. With a read and a write both pending, the read is taken first, so reads
held back to back keep a write waiting. A response is held until s_axi_bready or
s_axi_rready, and the ready outputs stay low until the cfg_clk edge after it is
taken. Addresses are byte addresses with bits [1:0] ignored, and s_axi_wstrb is
honored for each byte, in registers and memory windows alike.

A register access responds at the cfg_clk edge X that completes its handshake,
where s_axi_bvalid or s_axi_rvalid rises. So does every access that ends in an
error without reaching the core. Unused register bits read 0, and writes to them
are ignored. Within the register range (0x0000 to 0x01FC) an offset that the
table of section Registers does not list completes with DECERR, as does every
address from 0x0200 to 0x0FFC, 0x2800 to 0x2FFC and 0x3800 to 0xFFFC. Such an
access has no side effect, and a read returns 0 with every error response. A
register write loads the register at X, which is also a core_clk edge. The core
uses the new value from the cycle after X, so the write takes effect in the core
at the core_clk edge X + 1. ALIGN0 and ALIGN1 reach the lanes through a
synchronizer on their ADC clock. The synchronized value changes at the lane's
second adcM_clk rising edge after X, or its third if the first flop resolves
late. From the window complete at that edge the lane compares by the new value,
and from the next rising edge it writes by it.

Byte 0 alone writes CTRL, STATUS, DELAY and MU_SHIFT, bytes 0 and 1 write the
coefficient registers, and TRAIN takes every byte. A write whose strobes miss
those bytes changes nothing, except that a write to OVERRUN or SKIPPED clears it
whatever its data and strobes, and a write to DELAY or to any SEC_M register
restarts the wait before updates whatever its strobes.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 36

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] ADAPT, [2] ALIGN0, [3] ALIGN1
   * - 0x0004
     - STATUS
     - RO, bit 2 W1C
     - 0x8 with both lanes unlocked
     - [0] LOCK0, [1] LOCK1, [2] SET_ERR (sticky, write 1 to clear), [3]
       LMS_IDLE
   * - 0x0008
     - DELAY
     - RW
     - 1
     - [7:0] D, 1 to 255 (a write of 0 stores 1)
   * - 0x000C
     - MU_SHIFT
     - RW
     - 16
     - [4:0], 0 to 31
   * - 0x0010
     - TRAIN
     - RW
     - 0xC3A5_5A3C
     - [15:0] first word (channel 2m), [31:16] second word
   * - 0x0014
     - OVERRUN
     - RO, any write clears
     - 0
     - [15:0] error words replaced before use, saturating at 0xFFFF
   * - 0x0018
     - SKIPPED
     - RO, any write clears
     - 0
     - [15:0] LMS write-backs skipped for AXI tap reads, saturating at 0xFFFF
   * - 0x0040 + 4k
     - POLY_A k (k = 0 to 9)
     - RW
     - 0x4000 for k = 1, else 0
     - [15:0] a_k
   * - 0x0080 + 4k
     - POLY_B k (k = 0 to 9)
     - RW
     - 0x4000 for k = 2, else 0
     - [15:0] b_k
   * - 0x00C0, 0x00C4, 0x00C8, 0x00CC
     - SUB_G00, SUB_G01, SUB_G10, SUB_G11
     - RW
     - 0x4000 for G00 and G11, else 0
     - [15:0]
   * - 0x0100 + 16c + 4j
     - SEC_M c j (c, j = 0 to 3)
     - RW
     - 0x4000 for j = 0, else 0
     - [15:0] m(c, j)

The reset values make the polynomial, the subfield gains and the secondary-path
model identities. LOCK0 and LOCK1 are the lanes' lock states passed through a
synchronizer, so a read completing at X shows each lane's lock as it stood two
cfg_clk cycles before X, or three if the first flop resolves late. Neither
cfg_rst_n nor core_rst_n changes a lane's lock, so after those resets LOCK0 and
LOCK1 read the lanes' state. LMS_IDLE reads 1 when ADAPT is clear and no LMS
write-back can follow.

Memory windows
==============

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Offset
     - Window
     - Access
     - Location
   * - 0x1000 + 4(32j + i)
     - GRID point (i, j), i, j = 0 to 31
     - RW
     - bank {j[0], i[0]}, word {j[4:1], i[4:1]}
   * - 0x2000 + 4{s[4:0], c[1:0], p[1:0]}
     - TAP pair p of set s, channel c
     - RW, writes only with ADAPT clear and LMS_IDLE at 1 (else SLVERR)
     - bank T(p mod 2), word {s, c, p div 2}
   * - 0x3000 + 4w, w = 0 to 255
     - HIST0 word w
     - RO, a write gives SLVERR
     - H0, {r_1, r_0} of the frame whose history pointer was w
   * - 0x3400 + 4w, w = 0 to 255
     - HIST1 word w
     - RO, a write gives SLVERR
     - H1, {r_3, r_2} of the frame whose history pointer was w

A tap word holds tap 2p in bits [15:0] and tap 2p + 1 in bits [31:16]. Pairs p
of TAPS/2 and above are stored but not used by the filter. The word layouts are
given in Syrma-DPD specification, sections Grid, FIR and Secondary-path model and
history.

Every window is served on port 0 of its bank. The address (and data) handshake
completes at a cfg_clk edge X, which is also a core_clk edge. The port-0
registers load at the next core_clk edge, X + 1, and the SRAM makes the access at
X + 2, the access edge, unless the access is moved by one of the rules in section
Requests that meet. Read data is captured at the core_clk edge after the access
edge, and s_axi_rvalid rises at the next cfg_clk edge after that. s_axi_bvalid
rises at the first cfg_clk edge after the access edge. A response therefore
comes 2 cfg_clk cycles after X (at core_clk edge X + 4), and 3 cycles after X
for a history read that was moved. A write that was held still responds at X + 4,
after its access. Every response is OKAY, except in the cases of the table below.
Each SRAM byte is written only where s_axi_wstrb is set, so a write with no
strobe makes an access that changes nothing, and on the tap window it still
restarts the wait before updates.

.. list-table:: Error responses of the memory windows
   :header-rows: 1
   :widths: 50 14 36

   * - Case
     - Response
     - When
   * - write to HIST0 or HIST1
     - SLVERR
     - at X, no access
   * - write to TAP with ADAPT set or LMS_IDLE at 0
     - SLVERR
     - at X, no access, no restart
   * - any access while the cfg domain sees core reset at X
     - SLVERR
     - at X, no access
   * - access handed to the core, core reset seen before its response
     - SLVERR
     - at the first cfg_clk edge that sees core reset (section Resets)

Timing constraints
==================

The constraints are the same file for both modes, with the mode's periods and
case analysis. Besides clocks and port budgets they hold these exceptions, each
with its reason in the file.

* In func, test_mode and scan_en are held at 0. In shift they are held at 1.
* dacN_fclk is a generated clock on the divider's clock buffer, rising on the
  second falling core_clk edge, and dacN_clk is its copy on the output port. Lane
  data and frame are timed against dacN_clk on both edges.
* ADC data is timed against adcM_clk at the pin on both edges, with no
  exception inside an ADC clock. The data delay lines hold each half-bit past
  the edge that launched it, so the default relations are the true ones: setup
  at the next, opposite edge and hold against the launching edge. In shift the
  setup from the ADC data pins is cut, because every capture register then takes
  its scan input, and their hold check stays.
* Paths between the ADC clocks and core_clk or cfg_clk (FIFO pointers, LOCK,
  ALIGN and TRAIN) have a maximum delay of one core_clk period, without clock
  latency, and no hold check.
* The three resets, test_mode and scan_en have a maximum delay of one core_clk
  period and no hold check.
* Transitions are limited to 1.0 ns on every data net and 0.2 ns on every clock
  path. The SRAM's pins keep the macro Liberty's own limits (0.04 ns on the
  address and mask pins).
* The SRAM's delays and checks are scaled to each corner as Syrma-DPD
  specification, section SRAM timing scale, gives.

Paths between core_clk and cfg_clk carry no exception.

Resets
======

Each reset is asynchronous at its port, takes effect and is released at edges of
each domain's clock, and has the effect and minimum length given in Syrma-DPD
specification, section Resets. No port accepts a transfer while the logic behind
it is in reset.

.. list-table:: What each reset does at the ports
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Seen at the ports
   * - core_rst_n
     - step_ready low from the early edge, and a step taken at that edge is
       discarded. DAC lanes low from the reset edge, cutting the word in
       progress. Error words that the lanes write during the reset are
       discarded. Register accesses are served as usual. A memory-window
       access whose handshake edge sees core reset completes there with SLVERR
       and no SRAM access. An access handed to the core before the cfg domain
       sees core reset completes at the first cfg_clk edge that sees it, if
       that comes before its usual response, with SLVERR and read data 0. Its
       SRAM access is made if its access edge is no later than the early edge,
       so such a write may or may not have been made. Shots pass.
   * - cfg_rst_n
     - cfg_rst_n is the ARESETn of the AXI4-Lite link, so the master is reset
       with it. AXI ready outputs low from the early edge until release. A
       handshake can still complete at the early edge. A transaction in progress
       gets no response. s_axi_rvalid and s_axi_bvalid are low from the reset
       edge, the third cfg_clk edge after cfg_rst_n falls, until release. A
       memory access already handed to the core completes in the SRAM, and a
       register write at the early edge is made. step_ready low from the early
       edge, and the last LMS write-back is made at the core_clk edge after it.
       Registers take their reset values 16 cfg_clk cycles after the early edge,
       so after release step_ready stays low until RUN is set. DAC lanes keep
       sending the filter output of the last coordinates.
   * - adc_rst_n
     - The lanes lose their boundary, LOCK0 and LOCK1 read 0, and no error word
       reaches the core until each lane is aligned again. AXI is served as
       usual.

After core reset, the step link can accept a step at the first frame cycle 7
(frame 0). After cfg_rst_n rises at the port, let C1 be the first rising
cfg_clk edge that samples it high. The cfg domain is released at C3, the ready
outputs can rise at C4, and the first AXI handshake completes at C5 at the
earliest. A request held valid from the release is accepted at C5, two cfg_clk
edges (four core_clk edges) after the release and at most 125 ns after the port
rises.

The cfg domain takes core reset from the early output of core_rst_n's
synchronizer on core_clk. It sees core reset at every cfg_clk edge from the
second after core_rst_n falls (the third if the first flop resolves late), and
sees its end at the second or third after it rises, so an access whose SRAM
access is not made always completes with SLVERR.

Software after each reset
-------------------------

After core_rst_n nothing needs to be reloaded. Registers, memories and lane
alignment are kept. The block restarts at frame 0 with coordinates 0 and set 0,
and adaptation resumes by itself after the wait of Syrma-DPD specification,
section Set-run rule.

After cfg_rst_n, software writes every coefficient register (POLY_A, POLY_B,
SUB_G, SEC_M), DELAY, MU_SHIFT and, if it is not the default, TRAIN. It then sets
RUN, and sets ADAPT last. Writing DELAY and SEC_M restarts the wait before
updates, so no update mixes references made before and after the reset. An
alignment that was in progress is started again.

After adc_rst_n, software aligns each lane again by the ALIGN procedure. Until
then the channels of that lane make no update.

Requests that meet
==================

Edges are named as in Syrma-DPD specification, section Frame schedule (E_k ends
frame cycle k). X is the cfg_clk edge that completes an AXI handshake.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - AXI read and write pending together
     - The read is taken first, so where both address one register or word it
       returns the value before the write. The write is taken at the next idle
       edge with no read pending.
   * - AXI grid write and the step's grid read at one edge
     - The write is held for one core_clk cycle whatever the word, and the step
       reads the old words. Each grid word that a step reads is either the old
       or the new word, never a mix. A step accepted after the write's response
       sees the new word. Writes to several points while a step is in
       correction can be seen in part, so the grid is written with RUN clear.
   * - AXI tap write and the FIR read of the same word at one edge
     - The write is held for one core_clk cycle and the FIR reads the old word.
       The filter uses the new word from its next read of that word. A write to
       any other word is not held. The write is made only with ADAPT clear and
       LMS_IDLE at 1, and it restarts the wait before updates.
   * - AXI tap write with ADAPT set or LMS_IDLE at 0
     - No access, SLVERR, and the wait before updates is not restarted.
   * - AXI tap read and an LMS write-back on the same bank at one edge
     - The read takes port 0 at its access edge. The write-back due at that
       edge in that bank is skipped whatever its word and counted in SKIPPED,
       so that update of one tap pair is lost. The read returns the word as
       stored at that edge, within the usual response time.
   * - LMS write-back and the FIR read of one tap word
     - They never fall on one edge. Channel c is written at E_(2c+1) and
       E_(2c+2) and read at E_(2c-2) and E_(2c-1), counted modulo 8, so the
       next read of a word follows its write-back.
   * - AXI history read and the history write on the same bank at one edge
     - The read is moved one core_clk cycle later whatever the word, and
       returns the word as it is after the write. The response comes 3 cfg_clk
       cycles after X.
   * - History write and the delayed read of one word
     - They never fall on one edge, because D is at least 1.
   * - AXI write to a history window
     - No access, SLVERR.
   * - AXI read and a port-1 read of the same bank (grid, tap or history)
     - Both are reads, and the order is free.
   * - POLY_A, POLY_B or SUB_G write while a step is in correction
     - The step can use a mix in which each coefficient is old or new. Software
       writes these registers with RUN clear.
   * - SEC_M write during adaptation
     - The model takes channel c's coefficients m(c, 0) and m(c, 1) at
       E_(2c-1) and m(c, 2) and m(c, 3) at E_(2c), each the new value from
       X + 1. A write whose X + 1 is E_(2c) therefore gives that frame's r_c
       the old m(c, 0) and m(c, 1) with the new m(c, 2) and m(c, 3). The write restarts
       the wait before updates, and the updates already enabled are made with
       references from before the write, which are at least D + 1 frames old.
   * - DELAY write during adaptation
     - The delayed reads use the new D from X + 1. The write restarts the wait
       before updates, so an enable decided at X + 1 or later is false, and the
       updates of the frame in progress are still made. Where X + 1 or X + 2
       falls on E_6 or E_7, the enable already decided at E_5 for the next frame
       is cancelled too, so no update uses a reference read with the new D
       beside ones read with the old D (Syrma-DPD specification, section
       Set-run rule).
   * - MU_SHIFT write during adaptation
     - A product registered at X + 1 or earlier takes its dither mask and its
       shift from the old value, and one registered at X + 2 or later from the
       new value, so every tap update uses one MU_SHIFT throughout. Nothing
       restarts.
   * - RUN written and the step offer of a frame
     - step_ready in cycle 7 is RUN as held in cycle 6. A CTRL write at or
       before E_5 decides that frame's offer, and one at E_6 or E_7 acts from
       the next frame. A step already accepted completes whatever RUN does.
   * - ADAPT cleared while updates are in flight
     - The last write-back is made at the SRAM at X + 1. LMS_IDLE reads 1 in
       every later read of STATUS.
   * - ADAPT set
     - Updates start in the first frame whose enable, decided at E_5, sees
       ADAPT set and the run count at D + TAPS + 3 (Syrma-DPD specification,
       section Set-run rule).
   * - TRAIN write while ALIGN0 or ALIGN1 is set
     - The write is not made and completes with OKAY. TRAIN is read by the
       lanes without a synchronizer and must be still while a lane compares.
   * - ALIGNm set while lane m delivers error words
     - From the edge at which the lane sees ALIGNm (section AXI4-Lite), no word
       is written and every pair end is compared with TRAIN. If the board still
       sends error data, the first pair end that does not match clears LOCKm
       and the lane searches again.
   * - ALIGNm cleared while the training pair arrives
     - The boundary is frozen. With LOCKm set the lane writes every word that
       ends after the edge at which it sees ALIGNm clear, complete, because
       the deserializer runs throughout. With LOCKm clear it writes nothing.
   * - Error word replaced before use
     - The newer word is taken, and OVERRUN counts one. Where a lane's words
       pop within one core cycle of their channel's sample edge, the crossing
       can put one word after its edge and the next before the following one,
       so a frame without an update and an overrun come as a pair. This can
       happen at any adcM_clk frequency while the phase stays there, in up to
       about one frame in four, so OVERRUN counts words replaced and not the
       difference between the two clock rates.
   * - Error word arriving at a full FIFO
     - The word is dropped and not counted. While core_clk runs the FIFO cannot
       fill, because the core pops a word in every cycle.
   * - SET_ERR read or cleared after a set error
     - A step accepted at edge A with an index above 31 sets SET_ERR at the
       first cfg_clk edge after A. A read completing at X shows it, and a clear
       at X removes it, where X is at least A + 3. A clear at A + 1 or A + 2
       leaves it set.
   * - OVERRUN read or cleared while words are replaced
     - A word replaced at core_clk edge e (the edge at which the newer word
       pops while the older one is unused) is counted at the first cfg_clk
       edge after e. A read completing at X includes it where e is at or
       before X - 3. A clear at X removes the words counted at X, those
       replaced at X - 2 and X - 1, and keeps those replaced from X on.
   * - OVERRUN or SKIPPED cleared at the edge at which an event is counted
     - The clear wins, and the event is not counted.
   * - OVERRUN or SKIPPED event at core reset
     - A word replaced at the early or the reset edge goes uncounted, as does
       one replaced at the edge before the early edge where that is a cfg_clk
       edge. A tap read whose access edge is the reset edge may count a
       skipped write-back in SKIPPED, though the early reset stops both the
       read's SRAM access and the write-back.
   * - A step with an index above 31 accepted at the early edge of core reset
     - Core reset discards the step, and its set error may go unreported.
   * - A reset and a transfer in progress on any interface
     - As in the table of section Resets. The shot bus has no reset and is
       never affected.
