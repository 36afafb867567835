=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Specification
=============

1. Function
-----------

Lisieux-HSE builds per-slot row histograms of rasterized oscilloscope traces and
reduces them to statistics at each frame end. The oscilloscope ASIC carries four
of these blocks, one per channel. Each is one flat block (top module ``hse``) on
IHP SG13G2 with about 41,000 synthesized standard cells and ten SRAM macros.
This specification describes release 1.1, which is release 1.0 with ECO 1, the
saturation interrupt of section 18. Sections 1 to 17 hold for both releases.

While traces rasterize, hits arrive on four valid/ready lanes. Each hit carries a
10-bit column and an 8-bit row, and marker beats end waveforms and frames. A slot
mapper assigns each column to one of 32 programmable windows. A window one column
wide gives per-column statistics, and a wider one gives statistics of a region.
The counts are held as 16-bit saturating counters, 256 rows by 32 slots. At frame
end a sweep reads all counters once and computes, for each slot, the total, the
peak, four percentiles, the mean and the standard deviation. The results are read
over a 32-bit AHB-Lite port, which also carries configuration and a sweep-done
interrupt.

The main figures are given in the following table. Their derivations are in
section 16.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Datapath clock (hist_clk)              115 MHz (8.70 ns)
Register clock (hclk)                  50 MHz (20.0 ns), asynchronous
Peak update rate                       4 hits per cycle
Sustained rate on the trace workload   3 hits per cycle or more, sweep each frame
Sweep time                             1,024 cycles (BINS = 8)
Hit latency                            counted within 7 cycles of acceptance
Counters                               8,192 of 16 bits, saturating at 65,535
Results                                128 words of 32 bits
=====================================  ==========================================

The ports, register map, result layout and the outcome of concurrent requests
are specified in the Lisieux-HSE Interface Specification. This document gives the
design behind them.

2. Block Diagram
----------------

Each lane enters through a lane register and a four-entry FIFO (``hse_lane_in``),
whose ready output is driven from a register. The FIFO head feeds a slot mapper
(``hse_slot_map``), which compares the column with all 32 windows, picks the
lowest-numbered enabled window that holds it, and computes the bank, word and
half of the counter. The four slot mappers feed a four-to-eight crossbar
(``hse_xbar``), which grants one word per bank and cycle and merges all lanes
that target the granted word.

Each of the eight banks has a read-increment-write pipe (``hse_bank_pipe``) in
front of a two-port counter macro (``hse_count_ram``). Port A of the macro reads
and port B writes. The same ports serve the sweep reads and the clear writes.

At frame end the sweep controller (``hse_sweep_ctrl``) reads one address in four
of the eight banks per cycle. The 128 bits read are un-permuted into 8 consecutive
rows of one slot and pass to the first statistics pass (``hse_sweep_pass1``) and
into a delay line (``hse_slot_buffer``). The second pass (``hse_sweep_pass2``)
reads the delayed copy once the slot total is known. Post-processing
(``hse_post``) forms the mean and standard deviation. The result buffer
(``hse_result_buf``) assembles the result words and writes them into one of two
single-port result macros (``hse_result_ram``), which are used as a ping-pong
pair.

The register block (``hse_regs``) holds configuration, status and counters in the
hist_clk domain. The AHB-Lite subordinate (``hse_ahb``) lives in the hclk domain,
and the crossing (``hse_cdc``) carries register accesses, the sweep-done event and
the reset status between the two.

3. Units
--------

The RTL has one module per file. The units and their cell counts are given in
the following table. The counts are those of a synthesis at BINS = 8 with every
unit kept apart, before scan insertion, buffers and ties included, and they
replace the estimates of the first plan. Units kept apart lose some optimisation
across their borders, so the flat netlist of the block has 40,989 cells against
the 43,589 of the table.

=============================================  =====  ===================================================================  ======
Module                                         Count  Function                                                             Cells
=============================================  =====  ===================================================================  ======
hse_lane_in                                    4      Lane register, four-entry FIFO, registered ready                     2,025
hse_slot_map                                   4      32 window compares, priority encode, bank hash                       6,464
hse_xbar                                       1      Four-to-eight routing, raster-order arbitration, same-word merge     1,442
hse_bank_pipe                                  8      Read-increment-write loop, forwarding, read capture, port muxing     3,990
hse_count_ram                                  8      Wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist, ties                     328
hse_sweep_ctrl                                 1      Frame-end detection, drain, sweep, clear and init passes             418
hse_slot_buffer                                1      Bank un-permute and delay line for the second pass                   5,504
hse_sweep_pass1                                1      Group sum, peak finder, moment sums S0, S1, S2                       4,559
hse_sweep_pass2                                1      Prefix sum with slot base, thresholds, percentile search             8,244
hse_post                                       1      Sequential multipliers, square root and dividers                     3,906
hse_result_buf                                 1      Ping-pong control, result word assembly, result macro wrappers       816
hse_regs                                       1      Configuration, status, counters and windows in hist_clk              4,482
hse_ahb                                        1      AHB-Lite subordinate in hclk                                         254
hse_cdc                                        1      Register handshake, interrupt and reset status crossings             271
hse_reset_sync, hse_reset_status, top level    1      Reset synchronizers, clock gate, synchronizers and glue              886
Total                                                                                                                      43,589
=============================================  =====  ===================================================================  ======

The first plan estimated 32,950 cells at BINS = 16, and the first synthesis
counted 50,838. BINS, the number of rows reduced per sweep cycle, is therefore
set to 8, which the requirements accept with the sweep time following. The sweep
passes then work on 8 counts per cycle, and the sweep takes 1,024 cycles. The
flat count of 40,989 cells stays above the 32,000 instances of the first
estimate. The registers alone account for 9,344 cells, of which the pass-2 delay
line holds 4,096 bits. The planned size of the block is therefore about 41,000
synthesized cells. The layout adds fanout buffers (the kit's fanout limit of 8
binds the clock, scan enable and reset nets) and hold delay cells on the macro
inputs.

4. Counter Store
----------------

Each counter is 16 bits wide and saturates at 65,535. The 8,192 counters are
spread over eight banks of 512 words of 32 bits, so that one address read in all
banks returns 16 consecutive rows of one slot. For a hit in slot s and row r the
counter lies as shown in the following table.

=====================  ======================================
Field                  Value
=====================  ======================================
Bank                   r[3:1] XOR s[2:0]
Word address, 9 bits   {s[4:0], r[7:4]}
Half                   r[0] = 1 selects bits [31:16], else [15:0]
=====================  ======================================

The XOR with the slot sends four narrow adjacent windows at one row to four
different banks, which is the common case when a trace crosses per-column
windows. Two rows that differ only in r[0] share a word, and hits to one word are
merged, so only two hits to one bank and different words conflict. Address
{s, g} holds rows 16g to 16g+15 of slot s over the eight banks. Rows 16g to
16g+7 lie in the four banks whose number has bit 2 equal to s[2], and rows 16g+8
to 16g+15 in the other four, so the sweep reads each address in two cycles
(section 6).

5. Update Pipeline
------------------

The timeline of one hit, by hist_clk edge after acceptance, is given in the
following table.

====  ==========================================================================
Edge  Stage
====  ==========================================================================
0     Beat written into the lane register (FIFO)
1     Slot, bank, word and half registered (slot map)
2     Bank request registered at the crossbar output (word and increment of each half)
3     Port A latches the read address
4     Read data captured in a register at the A_DOUT pins, with no logic before it
5     Saturating increment of the forwarded data registered (write register)
6     Port B latches the write, and the hit is counted
====  ==========================================================================

The required bound is 7 cycles, so one cycle of margin remains. Per bank and
cycle, the crossbar grants one word to one of the lanes that target the bank.
All lanes that target the granted word are merged into the request, so an
increment of 0 to 4 is applied to each half. A lane that targets another word
of that bank waits at its FIFO head. Its ready falls when the FIFO can no longer
absorb the beats in flight.

The bank goes to the lane that lags in raster order. Each lane sends its columns
in increasing order and the windows cover increasing column regions, so the lane
whose head lies in the lowest slot is the one that lags. Lanes with the same slot
are served round-robin per bank. The slot compare is registered from the heads
of the previous cycle to keep it off the grant path. Without this order the
lanes drift apart, their heads target unrelated slots, and a head that loses its
bank blocks the beats behind it. With plain round-robin the four lanes streamed
about 3.2 hits per cycle on the trace workload, and with the raster order they
stream about 3.7 (section 16.4).

A hit that has lost its bank for 8 cycles in a row is urgent and is granted ahead
of the raster order, with round-robin among urgent lanes. A lane is no longer
urgent once it has been granted, so each other lane can pass an urgent hit only
once. No hit therefore waits more than 11 cycles for its bank, and hse_xbar
asserts this bound.

The macro has no read-write conflict handling. A read sees only writes latched at
earlier edges, so the increment stage forwards from the write register and its
two delayed copies (the writes of edges 5, 6 and 7 of older hits), newest first,
by word compare. The compare, merge, saturating add and write mux form a loop of
one cycle, which takes a hit to the same counter in consecutive cycles. Clear
writes of the init pass, the clear pass and the clear-on-sweep use the same write
register with zero data, so forwarding covers them too. Beats of one lane stay in order, and
lanes are independent.

6. Frame End and Sweep
----------------------

Markers travel in order with the hits of their lane through the FIFO, slot map
and crossbar. After a lane's frame-end marker has left the crossbar, the lane
passes no further beat until the sweep has released the counters. The sweep
starts once all four markers have left the crossbar and the bank pipes behind
them are empty. This is at most 7 cycles after the last marker is accepted when
nothing else is pending. The sweep also waits while the previous sweep's
post-processing and result writes are still running. CTRL.CLEAR and FRACTION[0]
to FRACTION[3] are sampled at the start.

The sweep reads one group of 8 rows per cycle. Group q (0 to 31) of slot s holds
rows 8q to 8q+7, which lie in word {s[4:0], q[4:1]} of bank {q[0], j[2:1]} XOR
s[2:0], half j[0], for j = 0 to 7. Each sweep cycle reads that word on port A of
these four banks, while port A of the other four is idle. The groups are read for
slot s from 0 to 31 and group q from 0 to 31, so the rows of a slot arrive in
increasing order, and each word of each bank is read once. The banks are busy for
1,024 consecutive cycles, and SWEEP_CYCLES records the count from the first read
to the last, inclusive. When CLEAR was sampled as 1, port B of each bank that is
read writes zero to the word in the cycle after its read. The lanes are released
right after the last read, and a hit to a word whose clear write is still in
flight receives zero through forwarding.

The work of each sweep stage is given in the following table.

=======  ==========================================================  =============================================
Stage    Work per cycle                                              Result per slot
=======  ==========================================================  =============================================
Gather   Capture 128 bits of four banks, undo the bank XOR           8 counts of one group
Pass 1   Sum of 8 counts, 8-way maximum, moment terms                S0, peak row and count, S1, S2, saturated flag
Pass 2   8-input prefix sum on the slot base, compare with 4         First row at which the cumulative count
         thresholds                                                  reaches each threshold
Post     One slot per 32 cycles                                      Mean and standard deviation in 8.8
=======  ==========================================================  =============================================

Pass 2 needs the slot total before it can compare, so it reads the groups from
the delay line. Counted from the cycle in which group 0 of a slot enters pass 1,
the last group enters at cycle 31, S0 is registered at cycle 32 and the thresholds
take two more cycles, so they are ready at cycle 34. Group 0 reaches the search
after the delay line and two prefix stages, so a delay of 32 cycles, one slot, is
enough. Post-processing ends 61 cycles after the last read. With CLEAR
sampled as 0 the histogram accumulates over frames until software requests a
clear pass.

7. Post-Processing
------------------

The statistics are defined in section 6.1 of the Interface Specification. The
widths of the intermediate values are given in the following table.

==================  ======  ===================================================
Quantity            Bits    Largest value
==================  ======  ===================================================
S0                  24      16,776,960
S1                  31      2,139,062,400
S2                  39      364,353,628,800
T_k                 24      S0
D = S0*S2 - S1*S1   63      below 4.58 x 10^18
R                   40      below 5.48 x 10^11
Mean                16      65,280
Sigma               16      32,640
==================  ======  ===================================================

The largest S0, S1 and S2 belong to a slot with all 256 rows at 65,535. The
variance of rows that lie between 0 and 255 is at most 127.5 squared, so D is at
most S0 squared times 16,256.25, which is below 2^63. The radicand is scaled by
2^16 so that sigma keeps 8 fraction bits when S0 is small. Hits at rows 100, 101
and 102 give D = 6 and R = 627, so sigma is 209 (0.816 rows). An unscaled root
would give 170 (0.664 rows). Because floor(floor(x) / n) equals floor(x / n),
sigma is the exact floor of 256 times the standard deviation, and the mean is the
exact floor of 256 times the average row.

The slot interval of 32 cycles sets the rate of each stage, as the following
table shows.

==========================  ================  ===============  ======
Step                        Operand bits      Rate per cycle   Cycles
==========================  ================  ===============  ======
S0 * S2                     24 by 39          2 bits           12
S1 * S1                     31 by 31          2 bits           16
Square root of D * 2^16     79-bit radicand   2 root bits      20
S1 * 256 / S0               16-bit quotient   1 bit            16
R / S0                      16-bit quotient   1 bit            16
==========================  ================  ===============  ======

The products and the mean quotient share the first pipeline stage, the root has
the second and the sigma quotient the third. The longest stage, the root, takes
20 of the 32 cycles, while one root bit per cycle would take 40. The mean and
sigma of a slot are ready 55 cycles after its pass 1 results.

8. Result Buffers
-----------------

Each slot result is four 32-bit words in two 64-bit words of the back result
macro. S1 and S2 stay internal, because publishing them would need 183 bits per
slot against the 128 available. The back buffer is complete when the words of
slot 31 are written. The buffers then swap, SWEEP_DONE is raised and the
interrupt fires. While CTRL.HOLD is set the swap is deferred. A deferred swap is
taken when HOLD clears only if the back buffer is still complete, and it is
dropped once the next sweep writes its first result word. The front buffer is
read over AHB as 128 words of 32 bits. After a hist reset macro 0 is the front
buffer. The exact rules are given in section 5.2 of the Interface Specification.

9. Register Port and Crossing
-----------------------------

Configuration, status, counters and both result macros belong to the hist_clk
domain. The hclk domain holds only the AHB-Lite subordinate, IRQ_STATUS,
IRQ_ENABLE, LINK_STATUS and its half of the crossing. A register transfer is
carried by a request and acknowledge toggle pair through two-flop synchronizers.
The address, write data and read data are held stable in registers while the
toggle crosses (qualified data). The AHB side inserts wait states until the
acknowledge returns.

A hist register access takes 5 to 7 hclk wait states at the nominal clocks. The request leaves at
the end of the address phase, takes 2 to 3 hist_clk cycles to pass the
synchronizer, one cycle in the register block and 2 to 3 hclk cycles to return.
A write's request leaves one cycle later, with the write data taken into a
register at the first edge of the data phase, and the write ends OKAY in the
cycle in which the acknowledge is seen, so reads and writes take the same wait
states. Word accesses are the only size supported, and any other size receives
an ERROR response.

Both halves of each toggle crossing are reset by hresetn, and the request pair
by either reset. hist_rst_n clears the hist_clk half and the request pair
without a clock. hresetn reaches the crossing through an hclk register, because
its input delay leaves no room in the bound of a crossing. The hist_clk half
samples that register through a two-flop synchronizer, so it enters reset just
after a hist_clk edge, and the request pair is cleared two hclk edges later,
when the hist_clk half is already in reset. The clear of req_toggle is then
never taken as a request, and the held address and data, which load at every
edge while the crossing is idle from registers that no reset clears, stay put
under a request in flight. The receivers of the acknowledge and sweep-done
toggles are cleared by hresetn alone. When hist_rst_n clears those toggles, the
change reaches the AHB side two hclk edges later, while HIST_RESET holds it off.
Each half is released through a synchronizer in its clock domain.

When the hist_clk logic enters reset, a pending transfer ends with ERROR,
except a write whose acknowledge has reached the AHB side, which ends OKAY. No
new transfer to it is accepted until the hclk side has seen its release, and
such a transfer receives an immediate ERROR instead of wait states.
HIST_RESET rises at the assertion of hist_rst_n and falls at a rising hclk
edge, after a first synchronizer flop on the rising edge and a second on the
falling edge (hse_reset_status). LINK_STATUS reads a register loaded at each
rising edge with the value that HIST_RESET holds after that edge, so a read of
1 is followed by ERROR. A read returns the value that decides the access after
it, unless hist_rst_n asserts within the read, which then returns the value
from before the assertion with hrdata still. The read data of the crossing has
no reset, so a read whose acknowledge is seen as hist_rst_n asserts ends OKAY
with its data or ERROR.

10. Resets
----------

hist_rst_n is asserted asynchronously and released through a reset synchronizer
in the hist_clk domain, which scan_mode bypasses. hresetn resets the hclk logic
directly, because AHB-Lite already releases it synchronously to hclk. A transfer
in the first cycle after its release is therefore served. Only the copy of
hresetn that reaches the hist_clk side of the crossing is synchronized. The
effect of each reset on the ports and registers is given in section 9 of the
Interface Specification.

A reset of hist_clk alone empties the lanes, pipes and sweep, returns the
configuration to its defaults and holds hit_ready low. After release the init pass
writes zero to all counter and result words in 512 cycles, and hit_ready
then rises. A reset of hclk alone clears the AHB side, the interrupt status and
enable, and both halves of the handshake, so the hist_clk side abandons an
unanswered request.

The minimum length of either reset is 16 hclk cycles (320 ns), with both clocks
running. The longest sequence that a reset must cover is the abort of a pending
transfer, which takes up to 3 hclk cycles for HIST_RESET to reach the AHB side
and 2 cycles of ERROR response. The release through the synchronizers takes up
to 3 cycles of each clock, and the update pipe holds 7 stages (61 ns). The
minimum length holds the reset across more than twice the longest of these.

11. Clocks, Modes and Scan
--------------------------

The two modes are given in the following table.

=====  ===========================  ===========================  ================================
Mode   hist_clk                     hclk                         Scan controls
=====  ===========================  ===========================  ================================
func   8.70 ns                      20.0 ns                      scan_en = 0, scan_mode = 0
shift  50 ns (20 MHz) from its pin  50 ns (20 MHz) from its pin  scan_en = 1, scan_mode = 1
=====  ===========================  ===========================  ================================

Setup uncertainty is 0.26 ns on hist_clk and 0.60 ns on hclk, and hold
uncertainty is 50 ps on both. Derates are 5% early and late on cells and nets.
The targets apply at the slow corner (1.08 V, 125 C), and hold is also checked at
the fast corner (1.32 V, -40 C). The two clocks are asynchronous. Paths between them
are bounded by set_max_delay -ignore_clock_latency of 8.70 ns with set_false_path
-hold in each direction, without clock groups, because each such path ends in a
synchronizer or in qualified data held stable for several cycles. hist_rst_n is an
asynchronous input under the same bound, and hresetn is timed as an AHB-Lite
input.

All flops are swapped to sg13g2_sdfrbpq_1 after the floorplan and stitched by
location after global placement into eight chains, balanced to within one flop.
A chain changes clock at most once, through a lockup latch (sg13g2_dllrq_1), and
no chain ends on the first stage of a synchronizer. Clock gates are
sg13g2_slgcp_1 with scan_en on the test enable.

12. Floorplan
-------------

12.1 Outline
^^^^^^^^^^^^

The die is a 3:2 rectangle with a core margin of 20 um. Starting utilization is
the synthesized cell area after scan swap plus the macro area, over the core
area, and it is set to 52%. The outline was derived once, from the synthesized
netlist at the RTL freeze, and is fixed from then on. The area figures are given
in the following table.

==================================  ============  ==========================================
Item                                Area (mm2)    Source
==================================  ============  ==========================================
Standard cells after scan swap      0.8964        Synthesized netlist, 9,344 flops as scan flops
Eight RM_IHPSG13_2P_512x32          1.2052        685.49 x 219.77 um each
Two RM_IHPSG13_1P_64x64             0.1010        784.48 x 64.36 um each
Sum                                 2.2026
Core at 52%                         4.2357        Sum / 0.52
==================================  ============  ==========================================

The core corner is rounded up to whole sites and rows, so the margins are
20.16 um (42 sites of 0.48 um) and 22.68 um (6 rows of 3.78 um). A die of width
1.5 H and height H then has a core of (1.5 H - 40.32) by (H - 45.36), and setting
this to 4.2357 mm2 gives the core height of 442 rows (1,670.76 um). The die is
2,574.18 um wide and 1,716.12 um high, a ratio of 1.5000, and its core is 5,278
sites wide (2,533.44 um). The starting utilization is then 52.04%. The outline is
given in the following table in die coordinates.

==================  ==========================================
Item                Value (um)
==================  ==========================================
Die                 0, 0 to 2,574.18, 1,716.12
Core                20.16, 22.68 to 2,553.60, 1,693.44
==================  ==========================================

The floorplan takes these figures as fixed settings. The floorplan check holds
the starting utilization of each synthesized netlist on this outline to 52%
within half a point.

12.2 Macros
^^^^^^^^^^^

The macros have their pins on Metal2 along the bottom edge, and their obstructions
cover Metal1 to Metal4. They are therefore oriented so that the pin edges face the
channels where their logic sits. The eight counter macros form an array of two
columns and four rows against the east edge of the core, and the two result
macros are stacked above it. The positions on the frozen outline are given in
the following table, in die coordinates of the lower-left corner, snapped to the
site and row grid.

==================================  ======  ===========  ===========
Instance group                      Orient  x (um)       y (um)
==================================  ======  ===========  ===========
Counter row 0, columns 0 and 1      MX      1,141.92     192.78
                                            1,867.68
Counter row 1, columns 0 and 1      R0      1,141.92     532.98
                                            1,867.68
Counter row 2, columns 0 and 1      MX      1,141.92     786.24
                                            1,867.68
Counter row 3, columns 0 and 1      R0      1,141.92     1,126.44
                                            1,867.68
Result macro, lower                 MX      1,768.80     1,379.70
Result macro, upper                 R0      1,768.80     1,496.88
==================================  ======  ===========  ===========

Rows 0 and 1 face each other across channel C1, and rows 2 and 3 across channel
C2, each 120.43 um wide (120 um rounded up to whole rows). The backs of rows 1
and 2 stand 33.49 um apart. The two columns stand 40.27 um apart, and that gap
carries the vertical clock trunk between the channels. The array is 1,411.25 by
1,153.43 um. Its bottom edge lies 12.78 um above the keep-out, and the result
stack is 33.49 um above its top. The result macros face each other across a
52.82 um channel.

12.3 Channels and Placement Regions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each channel serves the four banks whose pins face it, so banks 0 to 3 sit on C1
and banks 4 to 7 on C2. The bank pipes are placed in the channels beside the pins
of their macro, bit-sliced along the edge. The read capture registers are
placed within 20 um of the A_DOUT pins. A bank pipe has about 500 cells, mostly
flops, so the four bank pipes of one channel take about 0.05 mm2 of its
0.170 mm2. The capture buses of four banks (128 bits) run along the channel
towards the gather, with about 100 request and control nets. The channel offers
286 horizontal tracks on Metal3 and about 215 free tracks on Metal5, so these
230 nets take less than half of the horizontal tracks. The un-permute of the
sweep gather is placed near the capture registers, inside the channels, and
with channels of 100 um the global route of the first BINS = 8 netlist left
1.3% of the die above the routable demand and did not converge (run records).

The crossbar and the sweep gather sit at the west mouths of C1 and C2, with the
slot buffer, pass 1, pass 2 and post-processing west of them. The lane registers
and slot mappers line the west edge. The AHB subordinate and the hclk half of the
crossing sit west of the result macros under the north-edge pins. The region west
of the array is 1,121.76 um wide and holds about four fifths of the cells.

After the macros and the keep-out, 2.90 mm2 of the core is free for cells. The
0.90 mm2 of synthesized cells fill 31% of it before the padding, the tree, fanout
buffers and hold cells are added.

12.4 Keep-Out and Pins
^^^^^^^^^^^^^^^^^^^^^^

The keep-out is 180 by 180 um at the south-east corner of the die, for the chip's
process monitor. It holds a placement blockage and routing obstructions on Metal1
to Metal3, including the rails. It covers the core from x = 2,394.18 um and below
y = 180 um. The array therefore starts 10 um above it, rounded up to the row
grid at y = 192.78 um.

The pin groups are given in the following table.

========  ======================================================================  =====
Edge      Ports                                                                   Pins
========  ======================================================================  =====
West      hist_clk, hist_rst_n, hit_valid, hit_ready, hit_col, hit_row,           90
          hit_wave_end, hit_frame_end
North     hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hready, hwdata,      89
          hrdata, hreadyout, hresp, irq
South     scan_en, scan_mode, scan_in, scan_out, west of the keep-out             18
========  ======================================================================  =====

The hit pins are grouped by lane, in lane order, and the AHB pins by bus field.

13. Clock Plan
--------------

13.1 Trunks
^^^^^^^^^^^

The clock trunks run from the root to the last buffer above the leaves on Metal4
and Metal5 only, apart from pin access. Metal4 is vertical and Metal5 horizontal.
Metal1 to Metal4 are blocked over the macros, so vertical trunks can only run
beside them. The hist_clk tree is laid out as follows.

=========================  ======  =============================================================
Segment                    Layer   Route
=========================  ======  =============================================================
Root trunk                 Metal5  From the west pin east to the west edge of the array
West spine                 Metal4  Along the west edge of the array, from C1 to the result channel
Channel trunks             Metal5  Along C1, C2 and the result channel
Column-gap trunk           Metal4  In the 40 um gap between the columns, joining C1 and C2
Leaf nets                  any     Clusters of at most 8 sinks
=========================  ======  =============================================================

The hclk tree serves only the AHB subordinate and the hclk half of the crossing
under the north pins, and its trunk stays on Metal4 and Metal5 near the north
edge.

13.2 Insertion and Skew
^^^^^^^^^^^^^^^^^^^^^^^

The targets are an insertion delay of at most 3.0 ns and a skew of at most 0.6 ns
per domain, macro clock pins included. The longest hist_clk path runs about
1,070 um from the west pin to the array, 1,410 um along a channel and up to
600 um vertically, so about 3,100 um. With one trunk buffer per 500 um, a
segment loads its driver with about 0.055 pF, and sg13g2_buf_16 then takes about
0.15 ns at the slow corner (kit Liberty, 0.1 ns input slew). The wire delay of a
segment is below 10 ps. Six trunk stages therefore take about 0.9 ns. The leaves
need five levels of fanout 8 for up to 32,768 sinks, about 1.0 ns, so the
insertion delay is estimated at 1.9 ns, leaving 1.1 ns.

The macro clock pins are balanced so that each arrives no later than the
registers that drive the macro inputs. This is required for hold into the macros
(section 16.1). It also helps the capture path from A_DOUT, whose capture register
then sees its clock no earlier than the macro.

14. Power Grid
--------------

The grid has Metal1 rails on each row boundary, horizontal Metal5 straps and
vertical TopMetal1 straps. The TopMetal1 straps are the supply pins (VDD, VSS) of
the block. TopMetal2 is left empty for the chip. The macros bring VDD!, VDDARRAY! and
VSS! as vertical Metal4 pins, which are crossed by Metal5 straps of the macro
grid.

The Metal5 strap width follows from the reserved tracks. Metal5 has a pitch of
0.42 um, a minimum width of 0.20 um and a spacing of 0.21 um, or 0.24 um beside a
wire of 0.39 um or more over a run of 1 um or more. Every fourth track is
reserved, so reserved tracks lie 1.68 um apart and a strap is centred between two
of them, 0.84 um from each. The obstruction on a reserved track is a minimum-width
wire, 0.20 um wide and centred on the track (section 15.3), so it reaches 0.10 um
from the centre, and a wide strap must stay 0.24 um from it. The half width of the
strap is therefore at most 0.84 - 0.10 - 0.24 = 0.50 um, so a Metal5 strap is at
most 1.0 um wide.

The router keeps the layer's spacing from the obstructions. The grid generator
would drop every rail stack that passes Metal5 near one, so the grid is
generated with the reserved obstructions set aside and they are put back
afterwards. The straps are placed on the free tracks k = 2 mod 4, and the rail
stacks are moved clear of the reserved tracks as described below. The grid check
of the power grid stage then holds every Metal5 shape of the grid to the spacing
from a minimum-width wire on each reserved track.

The via stacks from the Metal1 rails to TopMetal1 pass through Metal5, where
their landing must keep the same distance from the reserved tracks. The first
Metal5 track of the block lies at y = 0.42 um and the core origin at y = 22.68 um
on track 53, so the rail of row boundary n lies on track 53 + 9n. A rail with
n = 1 mod 4 falls midway between reserved tracks and is joined directly. The
other rails lie on a reserved track (n = 3 mod 4) or next to one (n = 0 or
2 mod 4), and they reach an allowed landing through a Metal4 jog of 0.84 um or
0.42 um.

The current through the macro grid sets the number of Metal5 straps. At the peak
update rate each counter macro reads and writes once per cycle. The typical
Liberty view gives 36.0 pJ for a read and 42.3 pJ for a write, so a macro draws
about 9.0 mW, or 7.5 mA at 1.2 V, and the eight draw about 60 mA. The kit allows
2 mA per um of Metal5, so each macro gets at least four 1.0 um Metal5 straps for
each supply net across its Metal4 pins. The static IR drop is at most 3% per rail,
measured with the activity of the workload run and with the supplies entering
only where the chip's TopMetal2 straps cross the TopMetal1 pins (section 6.4 of
the Lisieux-HSE Integration Notes).

15. Manufacturability Rules
---------------------------

The product line's manufacturability rules only tighten the kit, so the kit's
decks still apply. They are applied to a database by one script,
``flow/apply_rules.tcl``, which reads the installed kit at build time. Its
procedures are kept in ``flow/product_rules.tcl`` and take every setting as an
argument. The rules stage of the flow runs the script on the floorplan, and a
chip team can run it on its own database in the same way. The rules and what
the script does to the database are given in the following table.

===================================  =================================================================
Rule                                 Action on the database
===================================  =================================================================
Padding                              Flagged masters listed in a file, placement padding of one site
                                     left and right on each
Reserved Metal5 tracks               Obstruction of minimum width on every track k = 0 mod 4
Clock trunks on Metal4 and Metal5    Layer range Metal4 to Metal5 on every trunk net
===================================  =================================================================

15.1 Running the Script
^^^^^^^^^^^^^^^^^^^^^^^

The script reads the database named by RULES_INPUT, applies the three rules in
the order of the table above and writes the result to RULES_OUTPUT. A name
ending in .def is read or written as DEF, after the LEF files of RULES_LEFS, and
any other name as an OpenROAD database. The settings are taken from the
environment, and the script is started as follows.

::

   openroad -exit flow/apply_rules.tcl

The script sources its procedures from its own folder, so it can be started from
any directory. A database written by the block's router can carry a newer schema
than a given OpenROAD build reads, and the DEF form then serves. Every setting must be given except RULES_LEFS, which is read only
for a DEF, and RULES_HOOKS. A missing setting stops the script with an error that
names it. The settings are given in the following table with the values of the
rules stage of the block, which takes the paths from its build folder and the
rest from the settings of the flow.

====================  ===================================================================  ===================================================
Variable              Block value                                                          Use
====================  ===================================================================  ===================================================
RULES_INPUT           build/hse/2_1_floorplan.odb                                          Database that is read
RULES_OUTPUT          build/hse/2_2_rules.odb                                              Database that is written
RULES_LEFS            not set (the input is a database)                                    Technology, cell and macro LEFs of a DEF input
RULES_PADDING_LIST    build/hse/reports/2_2_padding_masters.rpt                            File that receives the flagged masters
RULES_HOOKS           not set (no clock tree yet)                                          Tcl file that defines apply_net_layers
KIT_STDCELL_LEF       $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef  Cell LEF of the installed kit
PAD_MIN_PINS          5                                                                    Pin count that flags a master, supply pins included
SCAN_FLOP_CELL        sg13g2_sdfrbpq_1                                                     Scan flop, flagged whatever its pin count
PAD_SITES             1                                                                    Sites of padding on each side
RESERVED_LAYER        Metal5                                                               Layer of the reserved tracks
RESERVED_PERIOD       4                                                                    One track in this many is reserved
MIN_ROUTING_LAYER     Metal2                                                               Lowest signal layer
MAX_ROUTING_LAYER     TopMetal1                                                            Highest signal layer
CLOCK_TRUNK_MIN       Metal4                                                               Lowest trunk layer
CLOCK_TRUNK_MAX       Metal5                                                               Highest trunk layer
====================  ===================================================================  ===================================================

The written database keeps the reserved-track obstructions. The padding is a
setting of the placer, and the layer ranges are settings of the router that the
flow applies again in each stage that routes. A team that places, legalizes or
routes the database later must apply them again in that session, as sections
15.2 and 15.4 describe.

15.2 Padding
^^^^^^^^^^^^

The pins of every core master in the kit's cell LEF are counted as the LEF lists
them, supply pins included. A master with PAD_MIN_PINS or more pins is flagged,
and so is the scan flop SCAN_FLOP_CELL. The flagged masters are written to
RULES_PADDING_LIST, one a line with the pin count and the reason, and each gets
PAD_SITES sites of placement padding on the left and on the right
(set_placement_padding).

The padding is a setting of the placer and is not kept in the database, so every
step that legalizes must apply it again. The flow reads the list back and applies
it before global placement, detailed placement, the clock tree, global routing,
detailed routing and the ECO (``flow/padding.tcl``). A chip team applies it in
the same way, with read_padding_list and apply_padding of
``flow/product_rules.tcl``.

Counting the supply pins means that a two-input NAND gate (A, B, Y, VDD, VSS) is
padded, while an inverter or buffer is not. Each padded cell adds 2 x 0.48 x 3.78
= 3.63 um2, so the 0.07 mm2 budget covers about 19,000 padded cells.

15.3 Reserved Metal5 Tracks
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An obstruction is placed on RESERVED_LAYER over each track k = 0 mod
RESERVED_PERIOD of the track grid of the database, counted from its first track,
across the whole die. Each obstruction is as wide as a minimum wire (0.20 um on
Metal5) and centred on its track. The first Metal5 track of the block lies at
y = 0.42 um, so the reserved tracks lie at y = 0.42 + 1.68 j um, which gives 1,022
of the 4,085 tracks.

The obstruction stands for a minimum-width wire of the chip on the track. The
router keeps the layer's spacing from any obstruction, so no wire of the block
comes nearer to that wire than the spacing, while the neighbouring tracks stay
free for the block's routes. An obstruction widened by the spacing on each side
(0.62 um) would count the spacing twice and close those tracks as well. The power
grid keeps the same clearance, as section 14 describes. A track that already
holds its obstruction is left as it is, so the script can run again on a
database that it has served.

On a chip database the tracks are counted from the first Metal5 track of the
chip. The reserved tracks of the chip and of a copy of the block then coincide
only where the tracks of the copy at y = 0.42 + 1.68 j um fall on the reserved
pattern of the chip. Metal
fill, where used, stays off the reserved tracks and out of Metal1 to Metal3 in
the keep-out.

15.4 Clock Trunks
^^^^^^^^^^^^^^^^^

The signal nets get the layer range MIN_ROUTING_LAYER to MAX_ROUTING_LAYER
(Metal2 to TopMetal1) and the clock nets the range CLOCK_TRUNK_MIN to
CLOCK_TRUNK_MAX (Metal4 to Metal5). A clock net is a trunk when every load carries
the clock on, which is the input of a buffer or an inverter (one signal input and
one signal output) or the clock input (CLK) of a clock gate. A net with any other
load, such as a register, a macro or the enable of a clock gate, is a leaf net
and may use every signal layer. Antenna diodes are not counted as loads, because
the router adds them to trunks too.

The router's clock range binds only the clock nets that reach no clock pin of a
register, so it leaves out a trunk net that feeds a clock gate. Every trunk net
therefore also gets a range of its own through apply_net_layers, the router's
command for the layers of one net, which the hooks file named by RULES_HOOKS
defines (in the flow, the file of LAYOUT_HOOKS). Without that file the trunk nets
have only the clock range, and the script prints a warning. No tree stands on the
floorplan, so the rules stage needs no hooks. Once the tree is built, every stage
that routes or changes it applies the ranges again (``flow/clock_layers.tcl``), so
that the trunk nets of the current tree get their range.

15.5 Flow Steps around the Trunks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The router cures an antenna on a trunk by moving the whole trunk to the lower
layers, with no more than a warning. The flow therefore adds three steps to keep
the trunks on their layers.

The 1x and 2x buffers and inverters (sg13g2_buf_1, sg13g2_buf_2, sg13g2_inv_1 and
sg13g2_inv_2) are kept out of the tree while it is built. At the Metal4 antenna
ratio their gates carry only 160 to 440 um of minimum-width vertical trunk,
against runs of up to 550 um. A cell sized up after the build would make its
branch earlier and upset the balance of the macro clock pins.

After the build, size_trunk_loads gives each load of a trunk net the gate area
that carries a minimum-width Metal4 wire as long as its vertical distance from
the driver. The area is taken at the cumulative antenna ratio of Metal4 in the
kit (200) less ANTENNA_MARGIN (10%). A buffer or inverter is sized up to the
weakest cell of its own kind in the tree that has the area. A clock gate has one
size only, so such a buffer is put in front of its clock input. A load that no
cell serves is printed as a warning. A vertical run shared by several loads can reach
past the driver, and these runs are left to the router's diodes and to the trunk
check after detailed routing.

The router fills the gaps beside the diodes of its own antenna cure with the
kit's decap cells, which break rule M1.b and take the free sites that the padding
keeps. The detailed routing stage removes them and fills the gaps with plain fill
(FILL_CELLS). It then measures the trunk wiring by layer and fails, keeping the
routes for inspection, when a trunk segment off Metal4 and Metal5 is longer than
TRUNK_PIN_ACCESS (2.0 um). The ECO stage fails when it adds such a segment.

The tree builder can hang a clock gate on a tree buffer far from it, and the
branch behind the gate then ends late by the delay of that wire. Where
CLOCK_GATE_REACH is set, the ECO stage moves the cell that takes the clock into
such a gate (the gate, or the buffer that the builder put before it alone) to
the nearest tree buffer of the same clock and edge whose output comes no later
than that of the old driver, routes both nets again, and fails on any router or
antenna violation left. Revision 2.0 sets a reach of 500 um.

15.6 Checks
^^^^^^^^^^^

The flow checks the rules while it builds the layout, and the project's own
reports (``make reports``) check the final DEF. The checks are given in the
following table. The results on the final layout and the limits of each report
are given in the Lisieux-HSE Manufacturability Report.

===================================  ==================================================  ==========================
Rule                                 Flow                                                Report on the final DEF
===================================  ==================================================  ==========================
Clock trunks on Metal4 and Metal5    Trunk guides after global routing, trunk            ``report_trunks.py``
                                     segments after detailed routing and the ECO
Padding                              Applied before every legalization, no check         ``report_padding.py``
Reserved Metal5 tracks               Grid shapes in the power grid stage, obstruction    ``report_tracks.py``
                                     count in the floorplan check, after global
                                     routing and at the end
Keep-out                             Grid shapes in the power grid stage, blockage and   ``report_keepout.py``
                                     cells in the floorplan check
Nothing on TopMetal2                 Grid shapes in the power grid stage, shapes above   ``report_tm2.py``
                                     TopMetal1 at the end
===================================  ==================================================  ==========================

16. Budgets
-----------

16.1 Timing
^^^^^^^^^^^

The timing budgets at the slow corner with 5% OCV are derived in the following
table.

=====================================  ======================================================================
Path                                   Budget
=====================================  ======================================================================
Counter macro A_DOUT to capture        8.70 - 0.26 - 6.62 x 1.05 = 1.49 ns for the capture setup (about
register                               0.3 ns), 20 um of wire and the clock skew
Result macro read to result register   8.70 - 0.26 - 5.3 x 1.05 = 2.87 ns
Lane inputs to lane register           8.70 - 3.9 - 0.26 = 4.54 ns
hit_ready register to port             8.70 - 3.5 - 0.26 = 4.94 ns
AHB inputs to registers                20.0 - 9.0 - 0.60 = 10.4 ns
AHB registers to outputs               20.0 - 8.0 - 0.60 = 11.4 ns
Crossings                              8.70 ns, clock latency ignored
=====================================  ======================================================================

The macro inputs need hold time. B_DIN needs about 1.0 ns at the slow corner and
0.4 ns at the fast corner, against a clock-to-output of about 0.3 ns for the
driving flop. The registered macro inputs are the data, address and enable pins,
55 on each counter macro and 73 on each result macro, so 586 in all. At about two
delay cells per pin, hold repair adds about 1,200 cells. The repair runs with
both corners loaded, and the macro clock pins arrive no later than the registers
that drive them, so that clock skew does not add to the need.

16.2 Clock Trees
^^^^^^^^^^^^^^^^

The insertion delay is at most 3.0 ns and the skew at most 0.6 ns per domain,
macro pins included. Section 13.2 estimates the insertion at 1.9 ns.

16.3 Area and Instances
^^^^^^^^^^^^^^^^^^^^^^^

The area budget is 0.90 mm2 of synthesized cells after scan swap and 1.306 mm2
of macros, which section 12.1 turns into the core. The block has 40,989
synthesized cells (section 3) plus the buffers, hold cells and ties of the
layout, against the ceiling of 64,000 in the sign-off limits.

16.4 Throughput
^^^^^^^^^^^^^^^

A frame of H hits accepted at u hits per cycle takes H / u cycles of updates and
about 1,040 cycles without updates. The 1,040 are made up of the drain (at most
7), the 1,024 sweep reads and the restart of the lanes and pipes after the
release. For the trace workload, H is about 20,000, and u is estimated at 3.7
because bank conflicts cost some cycles at four lanes. The sustained rate is then
20,000 / (20,000 / 3.7 + 1,040) = 3.10 hits per cycle, about 3% above the goal
of 3. The raster-order arbitration of section 5 is needed for this, because plain
round-robin arbitration gave u = 3.2, which leaves 20,000 / (6,250 + 1,040) =
2.74. Post-processing of one frame overlaps the updates of the next, because the
next sweep cannot start before the 5,400 cycles of updates have passed. The peak
rate is 4 hits per cycle whenever the four lanes target four different banks or
one word.

16.5 Latency and Sweep
^^^^^^^^^^^^^^^^^^^^^^

A hit is counted at edge 6 after acceptance against a bound of 7 cycles. The
hit-latency testbench (``tests/hit_latency``, run by ``make hit-latency``) holds
this bound on the real units from the lane registers to the count RAM wrappers.
It follows every accepted hit to the port B write that counts it, and checks
each hit that did not wait for a bank held by another lane's word against 7
cycles. Back-to-back hits to one counter from one lane and from four lanes,
both halves of one word, alternating lanes and four lanes on four banks all
showed 6 cycles, and 364 conflict-free hits of a random phase did the same.
With two register stages added in the testbench's own wiring between the
crossbar and the bank pipes, the worst hit showed 8 cycles and the testbench
failed, as its self-test expects. One added stage gives 7 cycles and passes,
which is the one cycle of margin that section 5 gives.

The sweep takes 1,024 cycles (8.91 us), and the results of a frame are complete
at most 1,090 cycles after the last frame-end beat is accepted, when no hit waits
for its bank.

16.6 Static IR Drop
^^^^^^^^^^^^^^^^^^^

The static IR drop is at most 3% per rail. It is measured with the supplies
entering only where the chip's TopMetal2 straps cross the TopMetal1 pins, on the
grid that section 6.4 of the Lisieux-HSE Integration Notes assumes. It is the
block's share only, because the drop of the chip's grid, its TopVia2 cuts and its
bumps or pads adds to it.

16.7 Estimates Resting on the SRAM Views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The access times (6.62 ns and 5.3 ns), the hold needs at the macro inputs and the
macro clock pin loads are read from the kit's slow and fast Liberty views of the
macros. These views are abstract models supplied with the kit, and their power
is given as a scalar energy per pin, so all figures above that rest on them are
estimates. The macro power of section 14 is read from the typical view
alone and is an estimate as well. The fast view of the macros is characterized at
-55 C, while the fast view of the cells is at -40 C, and the fast corner combines
them as given. The macro outlines and pins come from the LEF abstracts.

17. Verification
----------------

This specification and the Python reference model come before the RTL. The model
covers the counter store, the windows, merging and saturation, the clear, and the
statistics with the exact rounding of section 7, and it writes the vectors of the
statistics run. The self-checking testbench is written from this specification
and the Interface Specification, and its runs are given in the following table.

===========  ==========================================================================
Run          Covers
===========  ==========================================================================
workload     Trace workload with a sweep each frame, sustained rate and sweep time
peak         Conflict-free traffic, peak rate
merge        Same-cycle merges, back-to-back hits to one counter, conflicts, saturation
windows      One-column and region windows, overlap, disabled windows, drops, changes
stats        Model vectors: empty, single bin, small totals, full scale, saturated,
             percentile edges
clearhold    CLEAR, HOLD and CLEAR_REQ in each phase of a sweep
ahb          Wait states, ERROR cases, read-only writes, the interrupt
reset_hist   hist_rst_n alone in mid-traffic and mid-sweep, accesses during and after
reset_ahb    hresetn alone in mid-traffic and mid-transfer, access in the first cycle
reset_both   Both resets, overlapping, from the simulator's start state and in each
             cycle of a register write, a register read and a RESULT read
frame_edge   Hits accepted in the cycle before the frame-end beat of every lane, and
             behind a bank conflict
enable       CTRL.ENABLE at and between frame boundaries, hist reset between markers
===========  ==========================================================================

In release 1.1 the testbench is patched with ECO 1, and the runs merge, stats,
ahb, clearhold, reset_hist, reset_ahb and reset_both gain the cases of its
review (Design Review, section 5).

Scripts of the project cover the hit latency of section 16.5, scan shift through
all chains, a four-state reset simulation, the utilization, the clock insertion and skew, and the three
manufacturability reports. Measured figures are kept with the run records, and
this specification holds planned values only.

Two faults of the sign-off mutant draw pass every run of the testbench, and no
port can show them while every reset meets section 9.3 of the Interface
Specification. They are kept as known weaknesses of the verification.

The first fault removes the reset of the deferred-swap flag of the result buffer
(STATUS.SWAP_PENDING). The flag is then clocked during a hist reset. With
CTRL.HOLD at its reset value of 0 its next value is always 0, because a pending
swap is either taken or dropped. The reset synchronizer keeps the internal reset
asserted for at least two hist_clk edges after hist_rst_n is released, so the
flag is 0 before the reset ends, whatever the length of hist_rst_n. The fault
could only show before the first reset or with hist_clk stopped in scan mode.

The second fault holds the busy flag of the hist_clk half of the register
crossing at 1. That flag only decides whether an acknowledge of the register
block is passed back to hclk. The acknowledge reaches the crossing 2 hist_clk
cycles after the request for a register and 5 cycles (43.5 ns) after it for a
RESULT word. A stale acknowledge would therefore need the hist_clk half to be
reset after the request and released before its acknowledge. A hist reset
cannot do this, because hist_rst_n resets the register block as well. hresetn
holds the hist_clk half in reset for at least its own length of 16 hclk cycles
(320 ns). Only an hresetn shorter than two hclk cycles could show the fault.

The reset_both run covers the nearest cases. The first reset starts from the
simulator's initial state, and the run then checks STATUS, IRQ_STATUS, irq and
the RESULT words. It also resets each domain in every cycle of a register write,
a register read and a RESULT read, and checks each response and the data and the
wait states (5 to 7) of the accesses that follow.

18. ECO 1, Saturation Interrupt
-------------------------------

18.1 Change
^^^^^^^^^^^

Firmware must learn that a counter saturated without reading the 128 result
words of every frame. Release 1.1 therefore adds bit 1 of IRQ_STATUS and
IRQ_ENABLE, SATURATED, which is set with SWEEP_DONE when the published buffer
holds a slot whose word 0 has SATURATED = 1 (Interface Specification, section
8.2). It was made as an ECO on the routed 1.0 database. The 1.0 RTL and scripts
are kept, so that make still builds the 1.0 database, and the RTL and testbench
changes are patches in ``eco/eco1`` that make applies to a copy.

The added registers are given in the following table.

==============================  ========  ==============================================================
Register                        Clock     Function
==============================  ========  ==============================================================
u_result_buf.saturated_seen     hist_clk  Set by a word-0 write with SATURATED = 1, cleared when slot 31's
                                          last word completes the back buffer
u_result_buf.sweep_saturated    hist_clk  Takes saturated_seen at that completing write, so it belongs to
                                          the buffer that the next swap publishes, deferred or not
u_cdc.held_saturated            hist_clk  Takes sweep_saturated with each flip of the sweep-done toggle,
                                          without a reset
u_ahb.saturated_status          hclk      IRQ_STATUS[1], set by the sweep-done pulse and held_saturated
u_ahb.saturated_enable          hclk      IRQ_ENABLE[1]
==============================  ========  ==============================================================

sweep_done is registered one hist_clk cycle after the completing write, so the
toggle flips after sweep_saturated has loaded, and an immediate swap carries its
own sweep's flag. The next sweep's first word-0 write can only follow the
completing write, and no word-0 write comes in its cycle, which the result
buffer asserts. irq becomes the OR of both enabled status bits, and hrdata[1]
reads bit 1 of both registers.

18.2 Crossing
^^^^^^^^^^^^^

held_saturated crosses to hclk as data that the sweep-done toggle qualifies.
hclk samples it only in the cycle of the synchronized toggle's pulse, 2 to 3 hclk
cycles (at most 60 ns) after the flip. The next flip follows at least 63
hist_clk cycles (548 ns) later, since a sweep writes 64 result words after the
first write that drops a deferred swap. The path is bounded by the existing
set_max_delay of 8.70 ns from hist_clk to hclk. held_saturated has no reset, so
a hist reset cannot change it while hclk samples it. Every flip loads it first,
and a reset that clears the toggle loses the sweep's SWEEP_DONE with it.

18.3 Method
^^^^^^^^^^^

The ECO script ``eco/eco1/eco1.tcl`` runs on the routed 1.0 database in these
steps:

1. Timing of every mode and corner on the extracted start database.
2. The logic of the patched RTL, gate by gate, on the output nets of the 1.0
   registers, found by their register names. The new registers take the
   instance names that synthesis of the patched RTL gives them, so that the
   equivalence check pairs them.
3. Placement of each new cell at the mean of the pins that it joins. Fill within
   8 um gives way, and the new cells are legalized with every start cell locked.
4. Clock, reset and scan enable from the nearest net of the reference
   register's tree that has fewer than 8 loads within 50 um, or else from a new
   buffer like that net's driver, on the driver's own input net.
5. The new flops go into the scan chains in front of the nearest flop of their
   clock whose predecessor has that clock too. While two chains differ by two
   flops or more, the longest gives a flop of hist_clk to a shorter chain at the
   closest pair.
6. Repair of fanout and of hold up to the worst hold slack of the start database
   less 5 ps, so that paths that the change did not touch stay as they are.
7. Fill again, and global and detailed routing of the nets whose pins changed.
8. The checks of the flow (reserved tracks, top layers, clock trunks, placement,
   supply pins), a check that no start cell moved, and timing of every mode and
   corner again.

18.4 Plan and Targets
^^^^^^^^^^^^^^^^^^^^^

The plan counts 35 cells of logic (five scan flops, 29 gates and one tie cell)
and up to ten tree buffers, two for each flop, so 45 cells. The nets whose pins
change are the 35 outputs of the new cells, up to ten outputs of tree buffers,
27 register outputs and one port buffer that the logic reads, the D net of irq
and the input of the hrdata[1] port buffer, about 20 nets of the scan chain
edits and about six tree nets that gain a load, about 100 in all. The targets of
``signoff/hse_eco1.toml`` are given in the following table.

===================  ======  ===================================================
Figure               Target  Basis
===================  ======  ===================================================
cells_moved          0       Start cells are locked
cells_added          <= 90   Twice the 45 cells of the plan
nets_rerouted        <= 200  Twice the 100 nets of the plan
===================  ======  ===================================================

The other limits are those of release 1.0. Ports, pins, pin order, outline and
placement of the start database are kept, and sign-off compares them with the
1.0 final DEF.


19. The 125 MHz Grade
---------------------

19.1 Targets
^^^^^^^^^^^^

The grade hse_125 is the function of release 1.1 with hist_clk at 125 MHz, for
the faster product of the line, and it is released as 1.2. Only the targets in
the following table change. Every other target of sections 11 to 16 holds, and
the lane budgets stay the same in ns, so the rasterizer keeps its own.

=============================  =========  =========  =====================================
Target                         1.1        Grade      Basis
=============================  =========  =========  =====================================
hist_clk period, func          8.70 ns    8.00 ns    125 MHz at the slow corner
Bound on crossings             8.70 ns    8.00 ns    One hist_clk period
Scan ports in func, each way   1.74 ns    1.60 ns    A fifth of the period
=============================  =========  =========  =====================================

The period is set once, in ``constraints/hse_125_grade.sdc``, and the grade's
mode constraints read it before the mode files of 1.0, which set 8.70 ns when no
grade has set it. The design description of the grade takes its hist_clk period
from the same setting, so the testbench runs at 8.00 ns.

The grade keeps the abstract of 1.1, so the chip swaps its views without a
floorplan change. Outline, ports, pin positions and pin order are those of the
1.1 final layout, and sign-off compares them with it. Synthesis, placement,
clock trees and routing are made again, with the macros where sections 12.1 and
12.2 place them.

19.2 Budgets
^^^^^^^^^^^^

The budgets of section 16.1 at 8.00 ns are derived in the following table.

=====================================  ======================================================================
Path                                   Budget
=====================================  ======================================================================
Counter macro A_DOUT to capture        8.00 - 0.26 - 6.62 x 1.05 = 0.79 ns for the capture setup (about
register                               0.35 ns), the wire and the clock skew
Result macro read to result register   8.00 - 0.26 - 5.3 x 1.05 = 2.18 ns
Register to register, hist_clk         8.00 - 0.26 = 7.74 ns for clock-to-output, logic, setup and skew
Lane inputs to lane register           8.00 - 3.9 - 0.26 = 3.84 ns
hit_ready register to port             8.00 - 3.5 - 0.26 = 4.24 ns
AHB inputs to registers                20.0 - 9.0 - 0.60 = 10.4 ns
AHB registers to outputs               20.0 - 8.0 - 0.60 = 11.4 ns
Crossings                              8.00 ns, clock latency ignored
=====================================  ======================================================================

Hold does not depend on the period, so the hold budgets of section 16.1 stand,
including the macro inputs at the fast corner.

19.3 Paths of the 1.1 Layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The routed 1.1 layout, timed at 8.00 ns at the slow corner with its hand-off
parasitics (``make hse125-plan``), has no setup violation. Its worst path has
+0.081 ns, and 41 register groups lie within 0.8 ns of the limit. They are
given by unit in the following table, with the cause and the fix.

===============  ======  ======  ===============================================  ==========================================
Unit             Groups  Worst   Cause                                            Fix
===============  ======  ======  ===============================================  ==========================================
Sweep pass 1     11      +0.081  The moment accumulators add four operands of     Synthesis timed at 8.00 ns, which maps
                                 39 bits in one cycle, mapped for 8.70 ns as a    the adders for delay, and the accumulator
                                 chain of 38 cells; the worst path also loses     registers placed together (section 19.5)
                                 0.25 ns of clock skew
Post-processing  5       +0.189  One quotient or root digit a cycle, a            Synthesis timed at 8.00 ns
                                 subtraction and a select over the remainder
Bank pipes       4       +0.200  Capture registers placed away from A_DOUT,       Capture registers at the pins
                                 behind a 0.351 ns repair buffer and 0.053 pF     (section 19.4); the rest by synthesis
                                 of wire; forwarding compare and saturating
                                 increment ahead of the write register
Sweep pass 2     6       +0.208  Percentile limit steps and prefix sums           Synthesis timed at 8.00 ns
Slot mappers     12      +0.218  Window compare and bank mapping of a beat in     Synthesis timed at 8.00 ns
and lanes                        one cycle, and the lane FIFO select
Crossbar         2       +0.255  Request increment behind the arbitration         Synthesis timed at 8.00 ns
Slot buffer      1       +0.577  Stage count select                               Synthesis timed at 8.00 ns
===============  ======  ======  ===============================================  ==========================================

The flow repairs setup at placement and after the clock tree against 8.00 ns
as well, so every group has the whole flow to gain the 0.70 ns. No path needs a
change of the RTL by this analysis. A change would need a report of the grade's
own layout that calls for it, a review like those of the Design Review, and a
patch of the grade applied after that of ECO 1.

19.4 Capture Registers and Macro Clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Section 12.3 plans the read capture registers within 20 um of the A_DOUT pins,
but the flow of 1.0 left their place to global placement, which pulls each
register towards the logic that it feeds. In the grade each of the 256 capture
registers is moved after global placement to the row beside its A_DOUT pin, on
the channel side of the macro and outside its halo, and detailed placement only
legalizes it. The pins stand 17.68 um apart, so one register fits under each.
The wire is then a few um, and no repair buffer is needed.

The A_CLK pin of each counter macro must arrive no later than its capture
registers at the slow corner, since the difference adds to the 0.79 ns of the
read path, and no later than the registers that drive its inputs at the fast
corner, since the macro inputs need hold time (section 16.1). The 1.1 layout
had A_CLK at 1.373 ns and the capture register at 1.444 ns at the slow corner,
which meets both. The inputs of the macro have about 5 ns of setup to spare, so
an earlier A_CLK only costs setup where there is room. The tree of the grade is
held to the same order, and the run record gives the arrivals.

19.5 Accumulators
^^^^^^^^^^^^^^^^^

Sweep pass 1 accumulates the second moment of the row groups as moment2 +
16 moment1 + 64 total + group_moment2 into 39 bits, and the first moment and the
total in the same way, one group a cycle. The four operands end in one
carry-propagate addition of 39 bits, whose width sets the delay, and timed at
8.00 ns synthesis maps it for delay. The accumulators and their operand
registers form one group of about 150 flops, which the placement's wire pull
keeps together, so a skew of 0.25 ns inside the group, as on the worst 1.1 path,
comes from the tree and is read from the grade's clock report. Splitting the
sum over two cycles would change the pass-1 pipeline and is held back unless a
report of the grade calls for it.

19.6 Ceiling
^^^^^^^^^^^^

The counter macro bounds the grade. At the slow corner the kit Liberty gives
A_CLK to A_DOUT as 6.57 ns into a capture register a few um away (0.005 pF,
0.08 ns clock slew), or 6.90 ns with the 5% derate. With 0.26 ns of uncertainty,
about 0.36 ns of setup for the capture register and 0.01 ns of wire, the read
path needs 7.53 ns, so hist_clk can reach 132 MHz with the macro and capture
clocks aligned. Each 0.1 ns by which the capture clock trails A_CLK gives the
path 0.1 ns more, as long as hold into the macro and the skew limit of 0.6 ns
allow it.

On the grade's own layout the worst path is that read, in counter macro 6,
which needs 7.45 ns in the recorded sign-off run of the grade, with a setup
time of 0.324 ns (run record The 125 MHz Grade). The logic paths come right
behind it (``make hse125-near`` on the grade's layout): the pass-1 variance term
s2 needs 7.45 ns, sweep pass 2 and the
pass-1 group moments about 7.39 ns, and 13 more register groups of pass 1,
pass 2, post-processing and the slot mappers lie within 0.8 ns of 8.00 ns. A
grade above about 134 MHz therefore needs both a longer read and shorter logic
in those units.

A faster grade would need the read to take two cycles. Capturing A_DOUT one
cycle later, under a multicycle path with its own proof, gives the read 15 ns
and moves the bound to the logic paths, but adds one cycle to the hit latency
(7 of the 7 allowed) and a stage to the forwarding of back-to-back hits. A faster
macro or a higher supply is outside the kit's views.


20. The Low-Power Block
-----------------------

20.1 Targets
^^^^^^^^^^^^

The low-power block hse_lp is the function of release 1.1 at 115 MHz with
clock gating, and it is released as 1.3. The chip carries four of these
blocks, which drew about 190 mW together on the trace workload in release 1.1.
The one target that changes is given in the following table. Every other target
of sections 11 to 16 holds, including insertion delay and skew over gated and
ungated registers alike, and the block keeps the abstract of 1.1.

=============================  ===========  ===========  ==============================================
Target                         1.1          hse_lp       Basis
=============================  ===========  ===========  ==============================================
Power, trace workload          47.40 mW     <= 38.0 mW   Sign-off power check, typical corner, func,
                                                         hist_clk 8.70 ns, a fifth below 1.1
=============================  ===========  ===========  ==============================================

The RTL is that of release 1.1 with a patch of its own applied after the patch
of ECO 1. Outline, ports, pin positions and pin order are those of the 1.1
final layout, and sign-off compares them with it. Synthesis, placement, clock
trees and routing are made again, with the macros where sections 12.1 and 12.2
place them.

20.2 Power of Release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off power check of the 1.1 layout gives 47.40 mW, by kind as in the
following table (``scripts/power_units.py`` on the 1.1 sign-off run).

=================  ========
Kind               mW
=================  ========
Sequential         27.09
Clock tree         10.61
Macros             7.30
Combinational      2.41
Leakage            0.01
Total              47.40
=================  ========

The registers of each unit, summed from the same run, draw the power of the
next table. A register whose clock runs costs 4.6 to 4.8 uW whether or not its
value changes, and the register block draws 4.95 mW although it loads only on
register writes. The slot buffer's delay line is already behind a clock gate,
which is why its 4,427 registers cost 0.77 uW each.

==================  =========  ======  ==========
Unit                Registers  mW      uW each
==================  =========  ======  ==========
Bank pipes          1,464      7.54    5.15
Register block      1,027      4.95    4.82
Slot buffer         4,427      3.40    0.77
Sweep pass 2        562        2.64    4.69
Post-processing     511        2.34    4.57
Sweep pass 1        370        1.73    4.68
Lanes               356        1.71    4.80
Crossbar            180        1.00    5.53
Sweep control       120        0.57    4.73
Result buffer       117        0.50    4.27
Slot mappers        69         0.32    4.64
Crossing            92         0.28    3.07
AHB                 52         0.10    2.02
==================  =========  ======  ==========

20.3 Register Groups
^^^^^^^^^^^^^^^^^^^^

Every register group that shares one load condition and has at least 8
registers gets a clock gate, and the gate replaces the group's hold
multiplexer, so that the group loads in exactly the cycles of 1.1 and a wrong
enable changes its value. The share of cycles in which each group loads was
measured on the workload run of the testbench (23,992 hist_clk cycles at
8.70 ns, three frames, ``make gate-activity`` on the patched RTL) and is given
in the following table, with the gates by unit.

====================  =====  =========  ===============================================  ============
Unit                  Gates  Registers  Load condition                                   Share
====================  =====  =========  ===============================================  ============
Register block        48     986        A register write for each fraction (4) and       0.2% each,
                                        window (32), a bus access for the request        2.0% for the
                                        capture and read data, frame end for             bus gates,
                                        wave_count, an event or a carry for the          22.9% for
                                        counter halves                                   stalls
Sweep pass 1          3      366        Group valid, accumulate valid, slot result       12.8%, 12.8%,
                                                                                         0.4%
Sweep pass 2          5      554        Slot total, limit steps, local sums, prefix      0.4% to
                                        sums, search                                     12.8%
Post-processing       6      505        Operand load and working registers of each       0.6% and 7.0%
                                        of the three steps                               to 8.6%
Sweep control         2      75         Sweep start for the fractions, sweep end for     0.2%
                                        the cycle count
Result buffer         3      96         Each percentile queue entry, read data           0.2%, 1.8%
====================  =====  =========  ===============================================  ============

The hit counter's low half and the control registers of each unit (valid,
busy and done flags, handshakes) stay on the free clock, since they change in
most cycles or are single bits. The bank pipes, lanes, crossbar, slot mappers,
crossing and AHB are not gated. Their registers load in most cycles of a frame,
and their loads depend on the hit valid, which arrives late in the cycle on the
read-increment-write loop.

The gates of registers with a reset value are also open while the reset is
asserted. In silicon those registers reset asynchronously, but a simulation
that starts with the reset already low sees no falling edge, and without the
open gate such a register would keep its start value where 1.1 loads its reset
value. Each gate is an instance of hse_clock_gate, and scan_en holds every gate
open in shift, so every register shifts. The reset bypass of the reset
synchronizers is a kit multiplexer in the low-power block, because synthesis of
the gated RTL had merged it with the synchronizer's reset and put hist_rst_n
in front of the bus read data.

20.4 Gates in the Clock Tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each gate is a sink of the main tree and the root of its own branch, and the
tree builder balances the gated branches against the rest of the domain, so
the gate sits as far above its registers as its branch is deep. The net into
each gate's clock input reaches no register, so it is a trunk net on Metal4
and Metal5, which the trunk report checks. The gate's clock arrives ahead of
its registers by the delay of its branch, and the enable path loses that lead.
For an enable launched by a register of the free tree the setup budget is:

    8.70 - 0.26 - lead - t_setup(gate) - skew

With a lead of 0.45 to 0.77 ns for the new gates (1.01 ns for the slot
buffer's, which clocks 4,395 registers) and a gate setup of about 0.2 ns at
the slow corner, the enables have 7.2 to 7.5 ns, against 1 to 7 levels of
logic. Hold at the fast corner gains the lead. Both are reported for every gate by
``make hselp-gate-timing`` on the hand-off parasitics.

The result macros face each other across their own channel with their writers
between them. Balancing the gated branches can hang one of them a level deeper
than the other, after the registers that write it, so the flow of the
low-power block joins both clock pins to one leaf driver
(``flow/result_leaf.tcl``, set by ``lowpower/hse_lp_config.mk``).

20.5 The Clock Tree's Own Power
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hist_clk tree of 1.1 has the cells, wire and power of the following table,
above the slot buffer's gate and below it (``make clock-tree-power`` on the 1.1
layout and its sign-off power run).

=================  ======  =====  =========  ========  =========================================
Part               Sinks   Cells  Wire, mm   mW        Cells by size
=================  ======  =====  =========  ========  =========================================
Above the gates    4,870   830    108.3      9.61      buf_4 688, buf_8 124, buf_16 18
Below the gate     4,395   666    67.6       0.86      inv_4 545, inv_8 94, buf_16 21, 5 others
=================  ======  =====  =========  ========  =========================================

Nine tenths of the tree's power is above the gate, in the leaf buffers of the
free registers and their wire. Gating moves about 2,580 of those registers
below gates that are open in a tenth of the cycles or less, so about half of
the leaf buffers above the gates stop switching with them.

20.6 Macro Enables
^^^^^^^^^^^^^^^^^^

The counter macros already draw only on an access. Port A is enabled for an
update read or a sweep read and port B for a write, and the result macros are
enabled for a write or a bus read alone. Their 7.30 mW follows the hits and the
sweeps, so the macro enables are not changed.

20.7 Sizing Recovery
^^^^^^^^^^^^^^^^^^^^

The combinational cells draw 2.41 mW, most of it on the hit path, which closes
with the least slack. Downsizing the cells of paths with slack after closure
would recover a part of that, at the cost of a new closure of the hit path and
the macro read. It does not pay against the recovery of the gates and is not
applied.

20.8 Expected Power
^^^^^^^^^^^^^^^^^^^

The saving of each gated unit is its registers, times their cost in 1.1, times
the share of cycles in which their gates are closed. The tree above the gates
loses about half of its leaf level with them. The expected power is given in
the following table.

===========================  ========
Group                        mW
===========================  ========
Release 1.1                  47.40
Register block               -4.72
Sweep pass 2                 -2.33
Post-processing              -2.19
Sweep pass 1                 -1.57
Result buffer                -0.41
Sweep control                -0.35
Clock tree above the gates   about -3
Expected                     about 32.8
Goal                         38.0
===========================  ========

The run record Low-Power Block gives the power that sign-off measured, by kind
and by unit.


21. Spare Cells
---------------

21.1 Targets
^^^^^^^^^^^^

The block hse_spare is the low-power block of section 20 with spare cells in
its base layers, and it is the base of release 1.4. The chip holds its wafers
before Metal1, so a late change of function that the spares can take costs
metal masks only. Function, clocks, modes and every target of section 20 hold,
with the power goal lowered to 34.0 mW, about 5% above the 32.21 mW of release
1.3. The RTL and synthesis are those of release 1.3, and the outline, ports,
pin positions and pin order are those of the 1.1 final layout.

The spares are placed in groups. Every group holds the same gates and its own
tie cells, and some groups hold spare flops as well. The plan is kept in
``spare/spare_plan.toml``, which the insertion stage and the spare check both
read, and the figures below are those of that file.

21.2 Kinds and Counts
^^^^^^^^^^^^^^^^^^^^^

ECO 1 took 29 gates (and2 8, nor2b 5, mux2 4, or2 3, nor4 2, and4 2, xor2,
nor2 and and3), five scan flops and the tree buffers of those flops. Mapped
onto inverting gates of one stage, as spares must be to serve any function, it
needs about 19 inverters, 15 two-input NOR, 14 two-input NAND, one three-input
NAND, four multiplexers and one XOR. The changes that a block of this kind
meets are a status or enable bit with its read path, a changed decode or
enable, a register added to a crossing, and repair of hold and setup. Each
group therefore holds the gates of the following table.

=============  ======================  =====  =====  ==================================================
Kind           Cell                    Count  Pins   Use
=============  ======================  =====  =====  ==================================================
inv            sg13g2_inv_1            2      1      Inversion, constant 1 from the tie net
nand2          sg13g2_nand2_1          2      2      Decode, AND with an inverter
nor2           sg13g2_nor2_1           2      2      Enable, OR with an inverter
nand3          sg13g2_nand3_1          1      3      Three-input decode
nor3           sg13g2_nor3_1           1      3      Three-input OR
a21oi          sg13g2_a21oi_1          1      3      Set and hold term of a status bit
a21o           sg13g2_a21o_1           1      3      AND2 with B1 left on the tie net, AND-OR term
o21ai          sg13g2_o21ai_1          1      3      OR-AND term, clear of a status bit
a22oi          sg13g2_a22oi_1          1      4      Bit of a two-way read multiplexer
xor2           sg13g2_xor2_1           1      2      Toggle and compare
mux2           sg13g2_mux2_1           1      3      Read select, hold multiplexer of a new register
buf            sg13g2_buf_1            1      1      Fanout and setup repair
delay          sg13g2_dlygate4sd3_1    1      1      Hold repair
diode          sg13g2_antennanp        1      1      Antenna repair of a rerouted net
=============  ======================  =====  =====  ==================================================

A group thus holds 17 gates with 37 input pins. The tie cells are
sg13g2_tielo, and each drives at most 8 inputs, the fanout limit of the
constraints, so a group has five of them. Within the 200 um of section 21.4 a
change beside the units of section 21.5 reaches about ten groups, which hold
twice the inverters, NAND and NOR gates that ECO 1 needed.

21.3 Spare Flops
^^^^^^^^^^^^^^^^

The spare flops are scan flops with reset (sg13g2_sdfrbpq_1, the scan flop of
the flow), so that a register added by a change shifts and resets like every
other. They are inserted after the first global placement and before the
chains are stitched, and the stitch step puts them into the chains and counts
them in the balance like the registers of the design. They are given in the
following table.

==========  =====  ========  =====================================  ===============================
Kind        Count  Clock     Reset, from the reference register     Beside
==========  =====  ========  =====================================  ===============================
hist_flop   20     hist_clk  u_result_buf.sweep_done                u_regs 6, u_result_buf 4,
                                                                    u_sweep_ctrl 2, u_post 2,
                                                                    u_sweep_pass1 2,
                                                                    u_sweep_pass2 2, u_cdc 2
hclk_flop   8      hclk      u_ahb.irq_status (hresetn)             u_ahb 4, u_cdc 4
==========  =====  ========  =====================================  ===============================

Each flop's CLK pin is on the root net of its clock, so that the tree builder
gives it a leaf of the free tree like any ungated register. RESET_B is on the
net that drives RESET_B of the reference register, SCE is on scan_en, and D is
on a tie net of the group. The hclk flops lie beside the AHB unit and the
crossing. The stitch step puts every flop of hclk into the one chain that
already changes clock, behind its lockup latch, so the spares of hclk add no
second change of clock. With the 28 spares the chains hold 9,377 flops, 1,172
or 1,173 to a chain.

21.4 Pitch
^^^^^^^^^^

An ECO net runs from the logic of the change to a spare and back. Its length
is set by the drive of a _1 cell at the slow corner, with the wire values of the
flow (the platform's signal wire, 2.07 ohm/um and 0.173 fF/um). The figures
are derived in the following table from the kit's slow Liberty, at an input
transition of 0.17 ns.

======================================  ======================================
Item                                    Value
======================================  ======================================
Drive of inv_1, nand2_1, buf_1 (rise)   4.4 kohm
Drive of nor2_1, a21oi_1 (rise)         9.1 kohm
Wire delay behind a 4.4 kohm drive      0.80 ps/um with the 5% derate
Distributed wire delay at 200 um        7 ps
_1 gate into a 200 um net and one pin   0.28 ns (inv_1) to 0.49 ns (a21oi_1)
_1 gate into a neighbour's pin          0.10 ns to 0.19 ns
Output transition into a 200 um net     0.25 ns to 0.51 ns
======================================  ======================================

The units that changes reach have their worst setup paths at 8.70 ns on the
read path of the register block (u_regs.rdata, +1.32 ns) and on the result
read (u_result_buf.rd_data, +1.44 ns), from the near-path script on the 1.3
hand-off parasitics at the slow corner. Sweep control has +2.23 ns, and the
crossing and the AHB unit have more than 4 ns. One spare level put into
u_regs.rdata with a 200 um net on each side costs at most about 0.7 ns, which
leaves half of the slack for extraction and the change's own logic. An ECO net
may therefore take 200 um. The groups stand on a pitch of 170 um, so that no
point of the standard-cell area is farther than 170 um from a group's centre,
and 30 um are left for legalization. In a trial of the stage on the global
placement of release 1.3, detailed placement and the clock tree stage moved
the spares by 1.8 um on average and by 20.5 um at most.

21.5 Placement
^^^^^^^^^^^^^^

The insertion stage finds the standard-cell area by query: the rows, the
macros, the hard and soft placement blockages (the keep-out, the macro halos,
the column gap and the channels kept for clock trunks) and the core. The core
is cut into squares of about 170 um. In each square the group takes the box of
100 sites by 4 rows (48.0 x 15.1 um) nearest the square's centre that lies on
rows and at least 10 um from every macro and blockage, and a square without
such a box gets no group. Where a point of the rows clear of the macros and
blockages is then still farther than the pitch from every group, a group is
added at the free box nearest that point. Beside the register block (u_regs),
the crossing (u_cdc), the AHB unit (u_ahb) and the sweep and result units
(u_sweep_ctrl, u_sweep_pass1, u_sweep_pass2, u_result_buf, u_post) the groups
stand at half the pitch. Each of these units is found by the instance names of its cells,
and the box of its cells from the 20th to the 80th percentile in x and in y is
cut into squares of about 85 um. A square gets a group where no other group's
centre lies within 63.75 um of its box's centre. With the placement of release
1.3 this gives 109 groups on the pitch and 45 beside the units, 154 in all, and
the stage fails outside 130 to 180. The stage also fails when a point of the
rows clear of the macros and blockages lies farther than 200 um from every
group. The one-row strip between the keep-out and counter macro 1, where no
group box fits, is only reported, and lies up to 316 um from a group.

No group lies in the keep-out or over a macro. The spare cells have pins and
obstructions on Metal1 alone, so no spare is on the reserved Metal5 tracks,
which the stage checks for every spare master. The cells of a group are spread
evenly over its box, ties among the gates that they serve, and are placed
(status PLACED) for the detailed placement of stage 3_2, which pads them and
legalizes them with the rest.

21.6 Connections
^^^^^^^^^^^^^^^^

Every input of a spare gate is tied low by a tie cell of its group, because the
kit wants gate inputs on tie cells and not on the rails. The outputs are left
open. The spare gates, their tie cells and the tie nets are dont_touch, so that
no repair resizes, buffers or removes them and the splitting of tie cells
before the clock tree leaves the tie nets whole. The spare flops are not
dont_touch, because the tree builder must connect their clock pins to its
leaves. No timing path passes through a spare gate, and the spare flops add
only their scan shift and reset paths.

21.7 Cost
^^^^^^^^^

The spares' share of the block is given in the following table, for 154
groups. The clock power of a spare flop of hist_clk is that of a free register
of release 1.1 (4.7 uW, section 20.2) and its share of the 1.3 tree above the
gates (5.27 mW over 2,288 sinks, 2.3 uW), about 7 uW in all. A register of the
AHB unit at 50 MHz drew 2.0 uW, so a spare of hclk is taken as 3 uW with its
tree. The spare gates and ties do not switch and draw only their leakage,
about 0.1 nW each at the typical corner.

============================  ==============  ====================================
Item                          Value           Basis
============================  ==============  ====================================
Cells                         3,416           154 x 22 and 28 flops
Cell area                     0.0322 mm2      161.5 um2 of gates and 36.3 um2 of
                                              ties a group, 63.5 um2 a flop
Padding                       0.0068 mm2      12 padded gates a group and the flops
Share of cell area            3.4%            0.95 mm2 of cells in release 1.3
Utilization                   +0.76 points    Core of 4.233 mm2, 53.28% in 1.3
Power, hist_clk flops         0.14 mW         20 x 7 uW
Power, hclk flops             0.02 mW         8 x 3 uW
Power, gates and ties         0.0003 mW       Leakage
Expected power                32.4 mW         32.21 mW of release 1.3, goal 34.0
============================  ==============  ====================================

The padding rule holds for the spares as for every cell. The spare flops and
the gates with five or more pins in the kit's LEF (every gate kind but inv,
buf, delay and diode) get one free site on each side, and the padding report
checks them on the final layout. The spare flops are 28 of the 9,377 sinks
of the two trees and lie among registers of the units beside them, so the tree
builder balances them with the leaves that it builds anyway and the skew of
section 16.2 is not expected to change.

21.8 Finding and Claiming
^^^^^^^^^^^^^^^^^^^^^^^^^

A spare is named spare_gNNN_KIND_I, where NNN is its group, KIND a kind of
sections 21.2 and 21.3 and I its index in the group. The tie cells are
spare_gNNN_tie_I and their nets spare_gNNN_lo_I. The insertion stage lists
every spare with its master and plan point in ``3_1_spares.cells`` of the build
folder. A metal change looks up a spare by kind and takes the free one nearest
the logic that it joins. It moves the inputs that it uses from the tie net to
logic nets and joins the output to a new net, and every input that it does not
use stays on the tie net. The database refuses a connection to a dont_touch
cell or net, so the change first clears dont_touch on the spares and tie nets
that it edits. Some functions are made from the kinds as in the following
table.

=============================  ================================================
Function                       Spares
=============================  ================================================
AND2                           a21o with B1 on the tie net
OR2                            nor2 and inv
AND-OR of two bits             a22oi and inv
Constant 1                     inv with its input on the tie net
Register with enable           mux2 and hist_flop or hclk_flop
=============================  ================================================

A spare is claimed once any of its inputs (D for a flop) is on a net other
than a tie net of its group, or once the output of a spare gate drives a net,
as that of an inverter giving a constant 1 does. A tie cell is claimed once it
drives a pin outside its group. The spare check (``make spare-check``) reads
the plan and the list and counts the spares of the final DEF by kind, claimed
and free. It fails on a spare that is missing, that has another master, or
that lies more than 30 um from its plan point. Given the DEF of the base
layout, as for a metal-only change, it also fails on a spare whose place,
orientation or master differs from the base. A change may give a spare flop
the name of the register that it becomes, and against the base the check then
finds it as the one cell of that master, place and orientation, and counts it
as claimed. It fails when it cannot run. A metal change on a layout that
holds ECO 3 must also pass the reset timing report (section 23.8).

22. ECO 2, Dropped-Swap Flag
----------------------------

22.1 Change
^^^^^^^^^^^

Firmware that holds the result buffers with CTRL.HOLD while it reads them
cannot tell that the results of a frame were dropped, because a dropped swap
raises no bit (Interface Specification, section 5.2). Release 1.4 therefore
adds bit 2 of IRQ_STATUS and IRQ_ENABLE, DROPPED. It is set in the same hclk
cycle as the SWEEP_DONE of a swap that is taken after one or more deferred
swaps were dropped since the previous swap taken, or since the hist reset when
none was taken. irq becomes the OR of the three enabled status bits, and
hrdata[2] reads bit 2 of both registers. Bit 2 follows bits 0 and 1 in reset,
in a clearing write and under HOLD. Sections 1, 5.2, 5.3, 7.1, 8.2, 9.1, 9.2
and 10 of the Interface Specification give the function. The change is made in
the metal layers of the spare base of section 21, whose function is that of
release 1.3. Its RTL change is a patch in ``eco/eco2`` that make applies after
the low-power patch, and the RTL and scripts of release 1.3 are kept.

The added registers are given in the following table.

==============================  ========  ==============================================================
Register                        Clock     Function
==============================  ========  ==============================================================
u_result_buf.drop_seen          hist_clk  Drop record. Set when a deferred swap is dropped (swap_drop),
                                          cleared when a swap is taken (swap_now)
u_result_buf.sweep_dropped      hist_clk  Takes drop_seen in every cycle, so in the sweep_done cycle it
                                          holds the record as it stood when the swap was taken
u_cdc.held_dropped              hist_clk  Takes sweep_dropped in every sweep_done cycle, as
                                          held_saturated does, without a reset
u_ahb.dropped_status            hclk      IRQ_STATUS[2], set by dropped_set, the AND of the sweep-done
                                          pulse and held_dropped, and cleared by a write of 1 in a cycle
                                          without a set
u_ahb.dropped_enable            hclk      IRQ_ENABLE[2], written with bits 0 and 1
==============================  ========  ==============================================================

The units gain the ports of the following table. sweep_dropped_hclk carries
held_dropped into the hclk unit under the name that the hclk side uses, as
sweep_saturated_hclk carries held_saturated. It is a hist_clk register that
changes only at the end of a sweep_done cycle, and hclk reads it only with
sweep_done_hclk.

============  ==================  ===  ========  ===================================================
Unit          Port                Dir  Clock     Function
============  ==================  ===  ========  ===================================================
u_result_buf  sweep_dropped       out  hist_clk  Drop record of the swap in the sweep_done cycle
u_cdc         sweep_dropped       in   hist_clk  From u_result_buf
u_cdc         sweep_dropped_hclk  out  hist_clk  held_dropped, read in hclk only with sweep_done_hclk
u_ahb         sweep_dropped_hclk  in   hist_clk  From u_cdc, into the AND of dropped_set alone
============  ==================  ===  ========  ===================================================

The record is set and cleared by two events that never fall in one cycle.
swap_now needs either last_write or a pending swap in a cycle without a result
write, and swap_drop needs a pending swap in a cycle with a result write. A
pending swap and last_write never meet, because swap_pending is set only by a
completing write and the next sweep writes its first word, which drops the
pending swap, before its own last_write. The result buffer already asserts
that last_write comes without swap_pending (single_pending_swap), and a new
assertion holds that swap_now and swap_drop never meet (drop_apart_from_swap),
so the record needs no priority between its set and its clear.

sweep_done is registered one hist_clk cycle after swap_now. held_dropped loads
sweep_dropped in every sweep_done cycle, so it loads at the edge that ends that
cycle, the edge at which the toggle flips. sweep_dropped is the same one-cycle
delay of drop_seen, so at that edge held_dropped takes the record as it stood
in the swap_now cycle, before the swap cleared it. A swap taken when HOLD
clears thus reports the drops before it, and the swap at the end of a sweep
whose first word dropped a buffer reports that drop. An enable of swap_now on
sweep_dropped would give the same value at that edge and could not be seen at
any port, so it is left out. The record is cleared at the edge at which the
swap is taken, whether or not its SWEEP_DONE reaches IRQ_STATUS. While hresetn
holds the hist half of the crossing in reset, a swap still loads held_dropped
but cannot flip the toggle. No hclk sample takes that value, because the host
half leaves reset with done_seen and the synchronized toggle both at 0 and no
pulse follows until the next flip, which loads held_dropped again.

In u_ahb, dropped_status is written as irq_status and saturated_status are.
dropped_set sets it, and a write to IRQ_STATUS with hwdata[2] at 1 clears it
only in a cycle without a set. dropped_set is one two-input AND of
sweep_done_hclk and held_dropped, and only its output feeds the rest of the
logic of dropped_status. held_dropped changes at any phase of hclk while the
pulse is 0, and the AND holds its output at 0 then, so the change cannot reach
the register's input as a glitch. The metal change must keep that single gate,
because a multiplexer with held_dropped on its select, or a gate that takes
held_dropped with other terms, can pass a glitch near an hclk edge. The gate
also keeps the unknown start value of held_dropped in a four-state simulation
away from dropped_status. dropped_enable is loaded with the other two enables
by a write to IRQ_ENABLE. irq is the registered OR of the three enabled bits,
and a read returns bit 2 of either register on hrdata[2].

No register of the change is behind a clock gate. The swap and hold registers
of the result buffer, the crossing and the AHB unit are on the free clock in
release 1.3 (section 20.3), and each new register is a single bit with its own
load condition, below the eight registers for which a group gets a gate. Each
new register that holds its value does so through its own logic (the set and
clear terms of drop_seen and dropped_status, a hold multiplexer for
held_dropped and dropped_enable), no gate enable changes and no gated group
gains a register. drop_seen, sweep_dropped and held_dropped are on the free
hist_clk tree, and dropped_status and dropped_enable on the hclk tree.

drop_seen and sweep_dropped are reset by the hist reset (hist_rst_sync_n) with
the swap state of the result buffer, and hresetn does not reset them.
dropped_status and dropped_enable are reset by hresetn directly, as irq_status
is. The reset of the host half of the crossing must not be used for them,
because hist_rst_n asserts it too. held_dropped has no reset, like
held_saturated. Every new register with a reset value is on a free clock, so a
two-state simulation that starts with the reset low loads the reset value at
each clock edge in reset, and no gate has to open in reset. held_dropped starts
unknown in a four-state simulation and is read only with the pulse of a flip
that loaded it, so no control output is unknown after reset. The reset of
sweep_dropped cannot be seen at a port, since the register follows drop_seen,
and it is kept so that the register starts known.

The five registers are scan flops (sg13g2_sdfrbpq_1) and shift in the chains
like every register. In the metal change they are spare flops of the base,
which are stitched and counted in the chain balance already, so the chains keep
their length and order and no lockup latch is added. The three hist_clk
registers take spares of hist_clk and the two hclk registers spares of hclk,
each clocked from a free leaf of its domain. The RESET_B pin of the spare that
becomes held_dropped is moved to a constant 1. That spare must not be the last
flop of its chain, because its scan_out would then stay unknown in the
four-state reset simulation until the first swap. Scan adds no control of its
own, because scan_en selects the scan input of every flop in shift.

22.2 Crossing
^^^^^^^^^^^^^

held_dropped crosses to hclk as data that the sweep-done toggle qualifies, as
held_saturated does (section 18.2). It has no synchronizer of its own, because
one would let DROPPED be set a cycle before or after the SWEEP_DONE of its
swap. The crossing adds no unsynchronized path, and the crossing check of
sign-off lists u_cdc.held_dropped as a qualified crossing, which changes only
at the end of a sweep_done cycle and is sampled only with sweep_done_hclk.

held_dropped, held_saturated and done_toggle load at the same hist_clk edge,
the one that ends the sweep_done cycle, one hist_clk cycle after the swap edge.
hclk samples held_dropped only at the edge that ends a cycle of
sweep_done_hclk, after the toggle has passed the two flops of u_done_sync and
been compared with done_seen. That edge, at which the three status bits are
set, is the third or fourth rising edge of hclk after the swap edge, or the
fifth when the first synchronizer flop resolves late or the toggle path delay
carries the flip past an hclk edge. At the nominal clocks the third or fourth
edge comes 48.7 to 68.7 ns after the swap edge and at least 40 ns after the
flip. The testbench measured the third and the fourth edge, 51.9 to 68.7 ns
after the swap edge, over 15 sets at drifting phases polled at every hclk edge.
Eleven of them carried DROPPED and ten all three bits, which were set at the
same edge each time. held_dropped is loaded once per swap taken, and the loads
are at least 63 hist_clk cycles (548 ns) apart for the reason that section 18.2
gives, so the flag is stable from well before the sampling edge until well
after it, also at the fifth edge.

The path from held_dropped through dropped_set is bounded by the existing
set_max_delay of 8.70 ns from hist_clk to hclk, which ignores clock latency,
and its hold check is false, as for every crossing of the block. No constraint
is added. The bound lies well inside the 40 ns from the flip to the earliest
sampling edge. In shift both clocks run in phase from their ports, and the path
is timed as a synchronous one, like that of held_saturated.

held_dropped has no reset, so no reset can change it while hclk samples it,
and each flip loads it at the edge of the flip. The first sample after any
reset therefore reads the flag of the swap that flipped the toggle. Either
reset clears done_toggle and the synchronizer of the host half, so a reset
between the flip and the sampling edge loses the pulse, and the SWEEP_DONE,
SATURATED and DROPPED of that swap are lost together. A hist_rst_n that
asserts in the sampling cycle cuts the pulse at an unknown point of that
cycle, so each of the three status bits may be set or not (Interface
Specification, section 9.1). hresetn resets the three status registers
themselves and holds them at 0 for the whole reset, so after hresetn they read
0 whatever the phase. The hist reset clears drop_seen and sweep_dropped with
the pending swap, so no record outlives a hist reset.

hist_rst_n asserted alone also clears done_synced and done_seen without a
clock. When the toggle has flipped an odd number of times since the crossing
was last reset, both flops hold 1 and clear at slightly different moments, so
sweep_done_hclk can be a runt pulse while no swap is in flight. An hclk edge
within the runt can set any of the three status bits, SATURATED and DROPPED
from the held flags of an earlier swap, or leave a status register and irq
unsettled for one hclk cycle. Bits 0 and 1 have had this hazard since releases
1.0 and 1.1. ECO 2 keeps it, because taking the set terms from a register
reset with the host half would change the set path and the latency of bits 0
and 1, which a metal change on the 1.3 function should not do. Section 9.1 of
the Interface Specification states it. Zero-delay simulation cannot show the
runt, and no timing simulation with SDF is run.

hresetn releases the hist half of the crossing through host_reset_q and a
reset synchronizer of hist_clk. host_reset_q takes hresetn at the first hclk
edge that samples it at 1 (R1), and the synchronizer releases the hist half at
the second hist_clk edge after R1, or at the third when its first flop
resolves late. The toggle can flip only at the edge after that release, which
is the flip of a swap taken at the release edge or later. A swap taken while
hresetn is asserted, or at a hist_clk edge up to one hist_clk cycle after R1,
therefore sets none of SWEEP_DONE, SATURATED and DROPPED. A swap taken at the
next hist_clk edge sets all the bits that it carries, or none when the
synchronizer resolves late, and a later swap sets all of them. While hresetn
holds the hist half in reset, a swap still loads held_dropped and clears the
record, which is the loss that the Interface Specification gives in section
9.2. The testbench lost every bit of a swap taken 7.7 ns after R1 and saw all
three set for one taken 14.9 ns after it, at 8.70 ns.

22.3 Cases
^^^^^^^^^^

The cases in which two requests meet are given in the following table, with the
outcome at the registers and the behaviour of the registers that gives it.
HOLD is cleared in the first hist_clk cycle in which ctrl_hold is 0, which
follows the edge at which the CTRL write takes effect (Interface
Specification, section 7.5). W is the cycle of the next sweep's first result
write after a completed back buffer is deferred. The setting cycle of a swap is
the hclk cycle that ends at the edge at which its bits are set, and an access
meets the set when its data phase is that cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Case
     - Outcome
     - Register behaviour
   * - HOLD cleared in a cycle before W, with a swap pending
     - The deferred swap is taken in that cycle. It sets SWEEP_DONE, SATURATED
       from the buffer that it publishes, and DROPPED when a drop is recorded.
       The next swap taken sets DROPPED only after a new drop.
     - swap_now is 1 (ctrl_hold 0, swap_pending 1, write_valid 0).
       sweep_dropped takes drop_seen, which clears at that edge, and
       held_dropped loads it with the flip one cycle later. In W swap_pending
       is 0, so swap_drop is 0.
   * - HOLD cleared in W (a drop in the cycle in which HOLD is cleared)
     - The result write wins. The swap is dropped and sets no bit. The sweep
       being written completes, and if HOLD is still 0 its swap sets
       SWEEP_DONE and DROPPED.
     - write_valid is 1, so swap_now is 0 and swap_drop sets drop_seen. At the
       last write swap_now is 1 with drop_seen at 1. HOLD cleared later in
       that sweep gives the same outcome, since no swap is then pending.
   * - HOLD cleared at the edge that ends W
     - As HOLD cleared in W.
     - ctrl_hold is still 1 in W, so swap_drop is 1 and swap_now is 0.
   * - HOLD kept at 1 over several drops, then cleared before the next W
     - One swap is taken. It sets SWEEP_DONE, SATURATED from its own buffer,
       and one DROPPED for all the drops.
     - drop_seen stays 1 over further drops and completions. A completion with
       HOLD at 1 sets swap_pending and leaves swap_now at 0.
   * - A clear pass between a drop and the next swap taken
     - The drop stays recorded, and the next swap taken sets DROPPED. The clear
       pass writes no result word, so it neither drops nor takes a swap. HOLD
       cleared during the pass takes the pending swap at once, as at any time,
       and a sweep that runs before the pass can drop a pending swap.
     - swap_drop stays 0 during the pass. swap_now is 1 only if HOLD is
       cleared during it, with swap_pending 1 and write_valid 0. drop_seen
       holds.
   * - A drop and a swap taken in one cycle
     - Cannot meet.
     - swap_now needs last_write or write_valid at 0, swap_drop needs
       swap_pending and write_valid, and last_write comes without
       swap_pending. Both facts are asserted.
   * - A write of 1 to IRQ_STATUS[2] in the setting cycle of a swap that
       carries DROPPED
     - DROPPED stays 1, as do the other bits of the swap. A bit that only the
       write names is cleared.
     - dropped_set takes precedence over the clear term of dropped_status
       (status_write and hwdata[2]).
   * - A write of 1 to IRQ_STATUS[2] in the setting cycle of a swap without a
       drop
     - DROPPED is cleared, and SWEEP_DONE is set.
     - held_dropped is 0, so dropped_set is 0 and the clear applies.
   * - An IRQ_ENABLE write in the setting cycle
     - Both take effect at the edge that ends it, and irq at the next edge is
       the OR of the new bits and the new enables.
     - dropped_status and dropped_enable load at the same edge, and irq is
       registered from their outputs.
   * - An IRQ_STATUS read in the setting cycle
     - The read returns the bits before the set, and the next read returns all
       the bits of that swap.
     - The read returns the outputs of the registers in the data phase, and
       the three bits load at one edge.
   * - hist_rst_n alone with a drop recorded and not yet reported
     - The record is cleared with the pending swap, HOLD and the result
       buffers. The first swap after the init pass sets DROPPED only for a drop
       after the release. IRQ_STATUS, IRQ_ENABLE and irq are kept, a DROPPED
       already set included. A drop in the cycle in which the reset asserts is
       lost with it.
     - drop_seen, sweep_dropped and swap_pending are reset by hist_rst_sync_n,
       which asserts without a clock. dropped_status and dropped_enable are
       reset by hresetn only.
   * - hresetn alone with a drop recorded and not yet reported
     - The record is kept, and IRQ_STATUS, IRQ_ENABLE and irq are 0. A swap
       taken while hresetn is asserted, or up to one hist_clk cycle after the
       first hclk edge that samples it at 1, sets none of the three bits. One
       taken at the next hist_clk edge sets all the bits that it carries or
       none, and a later one sets all of them. In every case the swap clears
       the record, so a drop reported by a lost swap is not reported again.
     - drop_seen has no hresetn term, and swap_now clears it at any swap.
       done_toggle is reset while the hist half is, so a swap in that time
       loads held_dropped without a flip.
   * - Either reset between a swap that carries DROPPED and the setting edge
     - SWEEP_DONE, SATURATED and DROPPED of that swap are lost together. A
       hist_rst_n in the setting cycle may leave each of the three bits set or
       not. After hresetn in the setting cycle the three bits read 0.
     - Either reset clears done_toggle and u_done_sync. held_dropped keeps its
       value until the next flip loads it. hresetn resets the three status
       registers directly.
   * - Both resets together with a drop recorded
     - The effects of both. The record and the interrupt registers are
       cleared.
     - As for each reset alone.
   * - A dropped frame with a saturated slot
     - Its SATURATED is not reported. The next swap taken sets SATURATED from
       its own buffer only, and DROPPED.
     - sweep_saturated is loaded at each completing write (section 18.1),
       apart from the drop record.
   * - Frames with CTRL.ENABLE at 0
     - Their sweeps still write result words, so drops and DROPPED are as in
       any other frame.
     - The result buffer does not read the frame enable.

22.4 ECO Plan
^^^^^^^^^^^^^

ECO 2 is a metal-only change on the routed spare base of section 21
(``build/spare/6_final.odb``). The script ``eco/eco2/eco2.tcl`` builds the new
logic from spare cells and the pins of existing cells, and adds, removes,
moves or resizes no cell. The nets of the base that the change reads were
named freely by synthesis, so the script finds each of them from the pins of a
named register or port and the kinds of the cells on the way, and it stops
where the netlist has another shape. The logic of the following table is that
of the patched RTL, gate by gate. The nets that it reads are swap_now (the D
net of u_result_buf.sweep_done), !write_valid (the A2 input of the a21oi that
feeds it), swap_pending, the D and Q nets of u_cdc.done_toggle, whose XOR is
sweep_done next to the crossing, and, in the AHB unit, the decode of bits 0 and
1: the status write, the enable write and its complement, the sweep-done
pulse, the two address selects and the local read select.

===========================  ===================================================  =========================
Function                     Logic                                                Spares
===========================  ===================================================  =========================
swap_drop                    nor2(inv(swap_pending), !write_valid)                inv, nor2
drop_seen next state         a21o(drop_seen, inv(swap_now), swap_drop), the       inv, a21o
                             set first as in the RTL
u_result_buf.drop_seen       D from its next state, hist reset                    hist_flop
u_result_buf.sweep_dropped   D from drop_seen, hist reset                         hist_flop
sweep_done at the crossing   xor2 of done_toggle's D and Q                        xor2
u_cdc.held_dropped           mux2(held_dropped, sweep_dropped, sweep_done),       mux2, hist_flop, inv
                             RESET_B on a constant 1
u_ahb.dropped_status         inv(a22oi(nand2(hwdata[2], status write),            nand2, a22oi, inv,
                             dropped_status, pulse, held_dropped)), hresetn       hclk_flop
u_ahb.dropped_enable         inv(a22oi(enable write n, dropped_enable,            a22oi, inv, hclk_flop
                             enable write, hwdata[2])), hresetn
irq                          a21o(dropped_status, dropped_enable, old D net)      a21o
                             in front of the D pin of u_ahb.irq
hrdata[2]                    a21o(local read, inv(a22oi(status, status select,    a22oi, inv, a21o
                             enable, enable select)), old net) in front of the
                             port buffer
===========================  ===================================================  =========================

The script takes for each function the free spare of the kind nearest the
mean of the cells that drive its inputs, and for a flop the one nearest the
register whose neighbour it becomes. It skips a spare whose nets would have to
leave the layers that change, and a flop that ends a scan chain, so that no
scan output follows the flop without a reset (design review, finding D11). The claims of the run of record are given in ``build/eco2/reports/eco2.rpt``
and in the run record of ECO 2. The 21 spares are 16 gates (6 inv, 3 a22oi,
3 a21o, nor2, nand2, xor2 and mux2, the inv of the constant among them) and
five flops, from eight groups beside the result buffer, the crossing and the
AHB unit, at most 155 um from the logic that they join. A spare that the
router finds shut in by held wires is listed in ``eco/eco2/spare_exclude.txt``
with the router's message, and the script leaves it for the next of its kind.

The flops take the instance names that synthesis of the patched RTL gives
their registers, because equivalence and the crossing check of sign-off pair
registers by name. A name is drawn on no mask, and the frozen check of
sign-off compares the cells by master and place.

The flops keep their clock, reset and scan as the base stitched them. The
three of hist_clk are on free leaves of the hist_clk tree, and drop_seen and
sweep_dropped keep the hist reset of the result buffer. The RESET_B pin of the
flop that becomes held_dropped moves from its reset net to a spare inverter
whose input stays on its tie net, since held_dropped has no reset (section
22.2). The two of hclk are on leaves of the hclk tree with the reset of
irq_status, which is hresetn. Every spare flop shifts in its chain as before,
so the chains keep their length and order.

The nets whose pins change are the 16 outputs of the spare gates, the Q nets
of the five flops, which gain loads beside the chain, 16 nets of the base that
the logic reads or that lose a pin (the D net of irq, the input of the
hrdata[2] buffer and the reset net of the held_dropped flop among them) and 16
tie nets that lose inputs, 53 in all. Each loses its wires
and is routed again with every other net held (``eco/metal_route.tcl``), and
the goal of ``signoff/hse_eco2.toml`` is twice that, 100. Its goals allow no
cell moved or resized. The figures of added and removed cells pair cells by
name, so the five renamed flops count in both, and their goals are 5, while
the base_layers rule holds every cell to the master and place of the base.

The masks are given by the wires of the nets that change. A first run with the
plan limited to Metal1 to Metal3 stopped, because four nets that the change
must read run on Metal4 and Metal5 in the base: !write_valid (Metal4 and
Metal5), swap_now, swap_pending and the buffered hwdata[2] (Metal4). The
router routes a net whole, so a new load on such a net moves its wires on
those layers too, and no fewer masks will do for a change that reads these
signals. The route may use the layers from Metal2 to Metal5, with Metal1 for
pin access only, and it reaches every pin with Via1 from Metal2, so Metal1
keeps every shape. Eight masks change, Via1 to Metal5, and Metal1, TopVia1,
TopMetal1, TopVia2 and TopMetal2 stay, as do all layers below Metal1. The
sign-off configuration holds the base layers and the four layers from TopVia1
to TopMetal2 against the base's final DEF. It cannot hold Metal1, because its
frozen check counts the Metal1 enclosure of each new Via1 cut as a Metal1
change (a run with Metal1 added to a copy of the configuration failed with 40
such changes). That Metal1 keeps every shape rests on the report of section
22.5, which lists the GDS layers that differ.

The new paths are short against the period. The longest of the change's own
nets is about 360 um, and !write_valid, which reaches the result macros' write
enables, is 800 um as before. The hist_clk logic is two levels between
registers with 8.70 ns, and the hclk logic two to three levels with 20 ns. The setup and hold slack of every mode and corner
are therefore expected to stay those of the base, within the spread of
extraction, and the timing of the start database and of the final layout are
both written to the stage's report.

22.5 Masks
^^^^^^^^^^

``make mask-report`` compares the GDS of the base and of ECO 2 layer by layer
and lists the layers that differ, which are the masks that the chip orders
again. Cells of equal content are matched first, and the exclusive OR of each
layer is computed where anything is left unmatched, so the comparison is
exact. It fails when a layer outside Via1 to Metal5 differs, or when it
cannot run.

23. Reset-Domain Crossings and ECO 3
------------------------------------

23.1 Resets
^^^^^^^^^^^

Both reset ports are asserted without a clock (Interface Specification,
section 9.1). The block makes four further resets from them, and each register
is cleared by one of the six resets of the following table or by none. The
assertion column gives the moment at which the reset reaches its registers
against their own clock, in release 1.4 and after ECO 3.

===============  ===========================  ==================================  ========================  ========================
Reset            Made by                      Clears                              Assertion in 1.4          Assertion in ECO 3
===============  ===========================  ==================================  ========================  ========================
hresetn          Port                         u_ahb: transfer state, data phase,  Any phase of hclk         Any phase of hclk
                                              launch, read data, IRQ_STATUS,
                                              IRQ_ENABLE, irq
hist_rst_sync_n  u_hist_reset_sync, hist_clk  Every hist unit: lanes, slot        Any phase of hist_clk     Any phase of hist_clk
                 (hist_rst_n)                 buffers, crossbar, bank pipes,
                                              post unit, sweep, result buffer,
                                              register block
host_side_rst_n  u_host_side_reset, hclk      Host half of u_cdc                  Any phase of hclk, from   Just after an hclk edge,
                                                                                  either port               2 or 3 edges after the
                                                                                                            hist half
hist_side_rst_n  u_hist_side_reset, hist_clk  Hist half of u_cdc                  Any phase of hist_clk,    Just after a hist_clk
                                                                                  from host_reset_q or      edge for hresetn, any
                                                                                  hist_rst_sync_n           phase with
                                                                                                            hist_rst_sync_n
hist_running     u_hist_running, hclk         No register. Drives HIST_RESET and  Its flops cleared by      Sampled, changes just
                 (hist_rst_n)                 the ERROR decisions of u_ahb        hist_rst_n at any phase   after an hclk edge
None             Tie-hi on RESET_B            held_saturated, held_dropped,       ..                        ..
                                              held_rdata (ECO 3), data registers
                                              of the units
===============  ===========================  ==================================  ========================  ========================

In scan mode every synchronizer passes its raw reset through its bypass
multiplexer, so that the tester controls the resets, and the resets are held
inactive while shifting. The crossings below are those of functional mode, and
test mode is left to the scan runs.

A reset crossing is a path from a register that a reset clears to a register
that this reset does not clear at the same moment, directly, through logic, or
as data that the other clock captures under a handshake. The destination may
take a value that the clear produces between two of its own edges, at any
phase, and a runt pulse where two flops of the source clear at different
moments.

23.2 Schemes
^^^^^^^^^^^^

Each crossing is covered by one of the following schemes. The reset-domain
report (section 23.7) judges (a) and (b) from the netlist, and the
Specification gives the proof of the others.

======  ===================================================================================
Scheme  Condition
======  ===================================================================================
a       The reset reaches the source registers only just after an edge of their own clock,
        through a synchronizer of that clock, so the clear is an ordinary state change and
        the paths through the clear arcs are timed
b       The destination is cleared by the same reset no later than the source and held in
        reset while the source changes
c       The destination takes the path only under a qualifier that the reset holds
        inactive from before the source can change
d       The destination is overwritten before any port or register read can see it
e       One register bit samples the path, and either value gives a legal outcome
======  ===================================================================================

23.3 Crossings of Release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The crossings of release 1.4 are given in the following table, grouped by
source and reset. X1 to X7 were found by reading the RTL and confirmed by the
report on the 1.4 netlist, and the report lists every one of its rows with
these groups.

====  ================================  ========  ===========================  ===========================================  ======
ID    Source                            Reset     Destination                  What the destination can take                1.4
====  ================================  ========  ===========================  ===========================================  ======
X1    Host half: done_synced,           hist      u_ahb: IRQ_STATUS bits,      A runt of sweep_done_hclk or host_done when  None
      done_seen, ack_synced, ack_seen,  alone     transfer state, read data,   two flops that hold 1 clear at different
      link_ready                                  launch                       moments: a status bit set without a swap, a
                                                                               read answered with cleared data, an
                                                                               unsettled register (finding D1)
X2    u_hist_running                    hist      u_ahb: state, ERROR          hist_reset_seen at any phase. The state      e,
                                        alone     decision, LINK_STATUS read,  moves one bit, but host_req and the launch   partly
                                                  host_req into the host half  register take it too
X3    Hist half: ack_toggle,            hist      Host half synchronizers and  A flip of a cleared toggle, which the host   None
      done_toggle, held_rdata           alone     u_ahb read data              half passes on as an acknowledge or a sweep
                                                                               done, with held_rdata already zero
X4    Register block, sweep and result  hist      Hist half of u_cdc           reg_ack, reg_rdata and sweep_done clearing   d
      buffer                            alone                                  a little before the hist half
X5    Hist half: req_synced, req_seen,  hresetn   Register block (kept over    A runt of reg_req from a clear that comes    None
      busy                              alone     hresetn)                     from an hclk register at any hist_clk phase
X6    Host half: held_write,            hresetn   Register block               Part of a request cleared while the hist     None
      held_addr, held_wdata,            alone                                  half takes it, such as a WINDOW write taken
      req_toggle                                                               as a CTRL write
X7    u_ahb: state, launch, data phase  hresetn   Host half                    host_req falling at any phase, so that the   b
                                        alone                                  host half takes part of a request before
                                                                               its own clear
X8    Hist units                        hist      Registers without reset in   Data of a cycle cut by the reset             c, d
                                        alone     the units, and the SRAM
                                                  macros' inputs
====  ================================  ========  ===========================  ===========================================  ======

X5 and X6 break the promise of the Interface Specification, section 9.2, that
a write cut by hresetn takes effect whole or not at all. X1 and X3 break that of
section 9.1 that no status bit is set without a swap, and X3 that a pending
hist transfer ends with ERROR. X2 is legal at the state register alone, whose
moves under hist_reset_seen each change one bit, but the launch register and
the host half sample the same signal. In 1.4, X7 is harmless because the host
half clears within a nanosecond of u_ahb and a request that it passes on then
reads address 0. X8 is covered as in section 23.4 in both releases.

23.4 Fix
^^^^^^^^

ECO 3 orders the resets of the register crossing so that each half is cleared
just after an edge of its own clock, the hist half first, and the host half
only once the hist half is in reset. The patch adds hse_reset_sample, a pair of
flops that samples its reset on its D pin and keeps the scan bypass of
hse_reset_sync, and changes five places, given in the following table.

====  ===================================  ============================================================
ID    Change                               Effect
====  ===================================  ============================================================
F1    u_hist_running samples hist_rst_n    HIST_RESET and the ERROR decisions change just after an hclk
                                           edge, at the second or third edge after hist_rst_n asserts
F2    u_host_side_reset samples            The host half is cleared just after an hclk edge, two or three
      hist_side_rst_n and has no clear     edges after the hist half, for either reset
F3    u_hist_side_reset samples hresetn    For hresetn the hist half is cleared just after a hist_clk
      from the port, and only              edge, two or three edges after the assertion, before the host
      hist_rst_sync_n clears it            half. For hist_rst_n it is cleared with the units it serves
F4    held_rdata has no reset              A read acknowledged before a hist reset keeps its data
F5    The IRQ_STATUS set is gated by       A sweep-done pulse is taken only while HIST_RESET is 0
      ~hist_reset_seen
====  ===================================  ============================================================

The crossings after ECO 3 and their schemes are as follows.

* X1, X2 become scheme (a). The host half and u_hist_running change only
  just after an hclk edge, so every path from them into u_ahb is a timed
  path, also through the clear arcs of the host half.
* X3 becomes scheme (c). The hist half is cleared at the assertion of
  hist_rst_n, and a toggle that it clears reaches the first flop of the host
  half's synchronizer later than hist_rst_n reaches the first flop of
  u_hist_running (margin M2 below). A pulse or acknowledge that such a flip
  starts is therefore first sampled by u_ahb at an edge at which HIST_RESET is
  already 1. The IRQ_STATUS set is gated by it (F5), and the WAIT state takes
  the ERROR of HIST_RESET before host_done. read_data may load a cleared word
  in that cycle, which no read sees (d), and the host half is cleared before
  the reset ends.
* X4 is scheme (d). busy and the toggles are cleared by the same reset within
  the same cycle, and held_rdata and the held flags are read only behind a
  toggle flip, which X3 blocks.
* X5 becomes scheme (a) and X6 scheme (c). The hist half is cleared just after
  a hist_clk edge, and the host half only two or three hclk edges after the
  hist half has entered reset. The register block takes a request only under
  reg_req, which the hist half's reset holds at 0 from before the host half's
  fields change until after they have cleared, and the host half leaves reset
  after the hist half, unchanged.
* X7 becomes scheme (c). A request that the host half takes at the edge at
  which hresetn clears u_ahb needs three hist_clk edges to reach the register
  block through req_synced. The hist half samples hresetn itself, and the path
  through u_ahb's clear and the host half's flop is longer than hresetn's path
  to that sampler (margin M3), so the hist half's reset holds reg_req at 0 from
  before the request can reach it.
* X8 is unchanged (section 23.3).

The new structure has four crossings of its own, which the report lists with
the rest. Under hresetn alone the hist half's toggles clear while the host
half still runs, and the host half may pass an acknowledge or a sweep done to
u_ahb, which hresetn holds in reset from before (b). Under hist_rst_n alone
u_ahb and the host half may send a request for up to three hclk edges into a
hist half that the reset holds cleared from before (b), and where the host
half enters reset before HIST_RESET rises, a transfer waits in WAIT until the
ERROR of HIST_RESET ends it (c). hresetn at the first flop of
u_hist_side_reset and hist_side_rst_n at the first flop of u_host_side_reset
are resets taken as synchronizer data, which the crossing check of sign-off
judges.

The argument of X3 also needs the two paths into u_ahb to have the same
depth: hist_reset_seen is the inverted output of u_hist_running's second flop
and reaches the gate of F5 and the WAIT state through logic alone, as
sweep_done_hclk and host_done do from the second flops of their
synchronizers. A hist_clk edge between the clear of the register block and
that of the hist half can also let a toggle flip on an acknowledge or a swap
that the reset cuts (review finding E2). Such a flip comes from a clear arc of
the register block, the sweep or the result buffer one reset stage before the
hist half's, and margin M2c orders it like M2.

M2, M2c and M3 are orders of two paths from one port, which the reset timing
report measures at each corner with the sign-off derates (section 23.7). M2 is the
shortest delay from hist_rst_n through the hist reset synchronizer, the hist
half's reset and a toggle's clear arc to the first flop of u_done_sync or
u_ack_sync, less the longest delay from hist_rst_n to the first flop of
u_hist_running. M3 is the shortest delay from hresetn through a clear arc of
u_ahb and the host half's capture flop to the first flop of u_req_sync, less
the longest delay from hresetn to the first flop of u_hist_side_reset. M2c is
the shortest delay from hist_rst_n through a clear arc of a register that
feeds ack_toggle or done_toggle, less that toggle's hold time, plus its
clock-to-output and its route to the first flop of u_ack_sync or u_done_sync,
less the longest delay from hist_rst_n to the first flop of u_hist_running.
Each margin must exceed the setup time of the one flop plus the hold time of
the other plus the difference of their clock arrivals.

The promises of the Interface Specification that hold in 1.4 are kept:
hit_ready falls at the assertion of hist_rst_n, a pending hist transfer ends
with the two-cycle ERROR, the toggles of each pair restart equal, the
normal-operation latencies of the status bits and of AHB transfers are
unchanged, and the minimum reset length stays 16 hclk cycles. The longest
assertion sequence is that of hist_rst_n: HIST_RESET rises just after the
second or third hclk edge, and the two-cycle ERROR of a pending transfer ends
at the fifth or sixth, about 120 ns after the assertion, well within the
minimum of 320 ns. The effects that change are given in section 23.5.

23.5 Effects at the Ports
^^^^^^^^^^^^^^^^^^^^^^^^^

The reset effects that ECO 3 changes are given in the following table. E0 is
the hclk edge after which a reset port changes, E1 the next edge, and so on.
They are stated in the Interface Specification, sections 9 and 10.

====================================  =========================================  =========================================
Effect                                Release 1.4                                ECO 3
====================================  =========================================  =========================================
HIST_RESET after hist_rst_n asserts   At once                                    Just after E2 or E3
Hist access between the assertion     ERROR at once                              Waits, then the two-cycle ERROR, which
and HIST_RESET                                                                   ends by E6
Read acknowledged in hist_clk just    ERROR, or OKAY with cleared data           OKAY with its data, or ERROR
before hist_rst_n
Status bits after hist_rst_n alone    A swap in flight lost, each bit of one in  A swap in flight sets all its bits or
                                      the setting cycle set or not, and rarely   none, and no bit is set without a swap
                                      a bit set without a swap
Hist write cut by hresetn             Taken whole, not at all, or in part        Taken whole or not at all
Crossing ready after hresetn          E2 after the release edge E0               Just after E2 or E3, and link_ready one
                                                                                 edge later, so a transfer at E1 waits up
                                                                                 to three more cycles
Crossing ready after hist_rst_n       With HIST_RESET                            Up to two hclk edges after HIST_RESET
                                                                                 falls, so the first access waits up to
                                                                                 four more cycles
Swap window after hresetn             None set up to one hist_clk cycle after    None set at the first two hist_clk edges
                                      the first edge that samples hresetn at 1   after hresetn rises at the block, none or
                                                                                 all at the third, all later, and a swap
                                                                                 before the host half leaves reset sets
                                                                                 its bits when it does
====================================  =========================================  =========================================

A hist transfer never hangs on the crossing after a reset, because u_ahb
launches a request only while link_ready is 1, which the host half sets at the
first hclk edge after it leaves reset.

23.6 ECO Plan
^^^^^^^^^^^^^

ECO 3 is a metal-only change on the routed ECO 2 layout
(``build/eco2/6_final.odb``). The script ``eco/eco3/eco3.tcl`` moves pins of
existing cells between nets and takes six spare gates, and it adds, removes,
moves or resizes no cell. It takes no spare flop: the four flops of the three
samplers are those of the 1.4 synchronizers, rewired at their D and RESET_B
pins, so the hist_clk spare and the six hclk spares that ECO 2 left beside the
crossing stay free. The changed functions are given in the following table.

===============================  =======================================================  ========================
Function                         Connections                                              Spares (um from the logic)
===============================  =======================================================  ========================
u_hist_running                   D of the first flop from hist_rst_n, both RESET_B pins   None
                                 to the tie-hi net that held that D
u_host_side_reset                D of the first flop from the hist half's reset tree      None
                                 (53 um away), both RESET_B pins to a tie-hi net
u_hist_side_reset                D of the first flop from the hresetn tree (78 um), both  None
                                 RESET_B pins from the AND of host_reset_n and
                                 hist_rst_sync_n to the hist_rst_sync_n tree (13 um)
u_cdc.held_rdata, no reset       The 32 RESET_B pins, eight to a spare inverter whose     4 inv (10, 31, 52 and
                                 input stays on its tie net                               135 um)
sweep_set                        inv(nand2(sweep-done pulse, hist_running)) into the      nand2, inv (25, 14 um)
                                 three loads of the pulse in front of the status bits
===============================  =======================================================  ========================

The flops keep their clocks, and their scan pins stay as stitched, so the
chains keep their order. A spare that the router finds shut in by held wires
is listed in ``eco/eco3/spare_exclude.txt`` with the router's message. The
claims of the run of record are given in ``build/eco3/reports/eco3.rpt`` and
in the run record of ECO 3.

The nets whose pins change are the six outputs of the spare gates, 13 nets of
the base that gain or lose a pin (the three reset nets of the samplers, the
hist half's reset tree, the hresetn and hist_rst_sync_n trees, the pulse and
the tie-hi nets), and six nets of the reset tree of held_rdata that lose pins,
25 in all. Four of them run on Metal4 or Metal5 in ECO 2: the hist_rst_sync_n
tree net and the hist half's reset net gain loads, the pulse loses three loads
and gains one, and one reset tree net of held_rdata loses a load. These keep
their wiring, the stub that served a removed pin is cut back to its branch
point, and only the new branch is routed (``KEEP_NETS`` of the routing
stage), on Metal2 and Metal3 with Metal1 for pin access. One 35 um Metal4
piece of the pulse net is left leading to no load, because its removal would
change Metal4 and Via3. The other 21 nets lose their wires and are routed
again with every other net held. The goal of ``signoff/hse_eco3.toml`` is
twice the plan, 50 nets rerouted, and no cell added, removed, moved or
resized.

The masks that change are Via1, Metal2, Via2 and Metal3 against ECO 2, and,
since ECO 2 already changed the masks from Via1 to Metal5, the same eight
against the base. No fewer will do: each changed pin is a Metal1 pin reached
through Via1 from Metal2, and the branches need both routing directions.
Sign-off holds the base layers and the layers from Via3 to TopMetal2 against
ECO 2. Metal1 keeps every shape, but the frozen check counts the Metal1
enclosure of each new Via1 cut as a Metal1 change (Design Review, finding A1),
so the mask report holds Metal1 and the layers below it.

The new paths are short against the period: the rewired D and RESET_B pins
lie within 80 um of their trees, and sweep_set adds two gates to a 20 ns hclk
path. Setup and hold of every mode and corner are therefore expected to stay
those of ECO 2. The new timed paths are those of the samplers through the
clear arcs of the halves, which the reset timing report covers with the
margins of section 23.4.

The path from hresetn into the first flop of u_hist_side_reset is bounded in
the constraints of ECO 3 by the bus input delay of hresetn (9.0 ns) and one
hist_clk period after it, 17.70 ns from the launch edge, with its hold cut,
because the reset asserts at any phase. The sampler must settle within one
hist_clk cycle of the latest arrival that the bus budget allows, as every
other crossing must within one cycle of its launch. Release 1.5 left the path
false, since the limit on the longest bound then counted one hist_clk period
from the launch edge and held no port budget. Sampling hresetn behind
host_reset_q, as release 1.4 does, would give a bound inside one period, but
on this layout hresetn reaches host_reset_q 0.360 ns after the port at the
fast corner, and a request that the reset cuts reaches the host half's
capture flops 0.367 ns after it, so the order of X7 would fail by the
0.131 ns window.

23.7 Checks
^^^^^^^^^^^

The project's checks of the reset order are given in the following table.
Sign-off judges no reset-domain crossing, so these stand beside it.

=========================  ==========================================  ===============================================
Check                      Command                                     Passes when
=========================  ==========================================  ===============================================
Reset-domain report        ``make rdc`` on a netlist, list in          Every crossing found from the netlist is in the
                           ``rdc/crossings.toml``                      list, and schemes (a) and (b) hold in it
Reset timing               ``make reset-timing``, hand-off SPEF        Setup at slow and hold at fast of every path
                                                                       from a sampler through clear arcs, and M2, M2c
                                                                       and M3 at both corners, are positive
Reset bench cases          The runs reset_hist, reset_ahb and          Each reset and both swept across the cycles of
                           reset_both of the ECO 3 bench               a transfer and of the sweep-done crossing, in
                                                                       functional and in scan mode
Release order              The same runs in ``make eco3-mutants``,     The host half of the crossing leaves reset only
                           built with HSE_TB_CROSSING_ORDER            after the hist half, once in each release case
Timed crossing             ``make sdf-crossing``, sign-off SPEF at     On ECO 3 at both corners, no pulse that the
                           slow and fast                               reset phase moves, no partial status set, no
                                                                       set under HIST_RESET, and every write cut by
                                                                       hresetn taken whole or not at all
Mutants of the change      ``make eco3-mutants``, and ``make           Each mutant is killed, or listed with its reason
                           sdf-mutant-e19`` for the gate of F5
=========================  ==========================================  ===============================================

The report traces the reset pin of each register to its source through
buffers, gates and synchronizers, names each reset by its port and the
synchronizers on the way, and follows the fan-out of each cleared register
through logic and through the handshakes of the crossing to the registers and
macro pins of another reset. Run on the 1.4 netlist it fails with X1, X2, X5
and X6 among its rows (``make rdc-1.4``, a record outside sign-off).

Zero-delay simulation cannot show a runt. ``make sdf-crossing`` therefore
runs the simulator with the delays of an SDF written from the sign-off
parasitics at the slow and at the fast corner, with the clear arcs enabled,
on a cut of the crossing, the AHB unit and the hist reset synchronizer with
their clock and reset trees. It sweeps the phase of hist_rst_n against an
idle pair of the sweep-done synchronizer, and against a swap in flight from
5 ns before the first stage of the synchronizer takes it to the end of the
setting cycle. A pulse of sweep_done_hclk whose end moves with the reset
phase, a status set without a whole swap, or a status bit set at an hclk edge
at which HIST_RESET was already 1 (F5) fails ECO 3, and 1.4 must show the
runt. A second cut keeps the register block, and hresetn is swept across a
write of WINDOW[31] at eight phases of hist_clk against hclk. On ECO 3 the
register block must take every such write whole or not at all, with no x in
its configuration registers, and on 1.4 some write must be torn (X6).

Each sweep runs with the late and with the early delays of the SDF. The
cell models give x when an input changes inside a flop's setup or hold
window. The first flop of each synchronizer, and a flop that samples a reset
port, takes the new value of its input instead, or in a second run keeps its
old one, as a resolved metastable flop does. Every other x stands and fails
the sweep. The scan data pins are tied low in the cut, because the models
check their timing even while scan_en is 0. ``make sdf-mutant-e19`` runs the
hist_rst_n sweep at the slow corner, where the first flops of u_hist_running
and u_host_side_reset are furthest apart, on the cut with the HIST_RESET
input of the gate of F5 tied to 1, and passes when the mutant is killed.

The two paths of each margin run through the cells and nets of the ECO 3
layout in the following table. The fast-corner report of
``make reset-timing`` prints each of them in full under its margin paths, and
the table was taken from that report on the layout of release 1.5.1. A chain
that two paths share is written once.

======  =========================  =========================================================================
Margin  Path                       Cells (nets) of the final netlist
======  =========================  =========================================================================
M2,     Latest, hist_rst_n to the  _35457_ (_09008_), rebuffer21047 to rebuffer21050 (net21047 to
M2c     first flop of              net21050), rebuffer21052 (net21052), u_cdc.u_hist_running.stage D
        u_hist_running
M2      Earliest, to the first     The same chain to net21050, rebuffer21051 (net21051), load_slew5016
        flop of u_done_sync and    (net5016), RESET_B of u_hist_reset_sync.released, u_hist_reset_sync.u_bypass
        u_ack_sync                 (_06431_), RESET_B of u_cdc.u_hist_side_reset.released,
                                   u_cdc.u_hist_side_reset.u_bypass (_06826_), load_slew6368 or
                                   load_slew6371, RESET_B of u_cdc.done_toggle or u_cdc.ack_toggle, the
                                   toggle net, D of u_cdc.u_done_sync.stage or u_cdc.u_ack_sync.stage
M2c     Earliest, done_toggle      From _06431_: _32927_ (_06477_), load_slew7179, load_slew7273,
                                   load_slew7358, RESET_B of u_result_buf.sweep_saturated, _53437_,
                                   D of u_cdc.held_saturated, then u_cdc.done_toggle to
                                   u_cdc.u_done_sync.stage D
M2c     Earliest, ack_toggle       From _06477_: load_slew7179, load_slew7380, load_slew7154,
                                   load_slew7381, RESET_B of u_regs.rdata[2], _33283_, _33284_, D of
                                   u_cdc.held_rdata[2], then u_cdc.ack_toggle to u_cdc.u_ack_sync.stage D
M3      Latest, hresetn to the     load_slew4939 (net4939), load_slew4937 (net4937), load_slew4950
        first flop of              (net4950), u_cdc.u_hist_side_reset.stage D
        u_hist_side_reset
M3      Earliest, cut request      From net4937: RESET_B of u_ahb.data_addr[4], _35463_ (_09015_),
                                   _35464_ (_09016_), D of u_cdc.held_addr[4], then u_cdc.req_toggle,
                                   hold22450 and hold22451 (delay cells), hold22452, hold23842,
                                   hold23880 (net23735), u_cdc.u_req_sync.stage D
======  =========================  =========================================================================

23.8 Later Changes
^^^^^^^^^^^^^^^^^^

The reset orders of ECO 3 rest on routed delays, not on a whole clock cycle,
so any later change of the layout, metal-only or not, is gated by
``make reset-timing`` on its own final netlist and hand-off parasitics. The
change is not taken while a margin of section 23.4 or a path of the report
fails at either corner. A change that moves, resizes or reroutes a cell or net
of the table above, or that adds a load to one of its nets, changes a margin
directly: the paths to the samplers must stay the longer ones for M2 and M3,
and the clear arcs into the toggles and their held registers the shorter ones.
The delay cells hold22450 and hold22451 on the request path are part of M3
and must not be removed by a later hold or area repair. The reset-domain
report (``make rdc``) runs on the same netlist, since a change can also add a
crossing that the list does not hold.

24. Revision 2.0
----------------

24.1 Scope
^^^^^^^^^^

Revision 2.0 (configuration hse_rev2) is the next full-layer tape-out of the
block. Its RTL in ``rev2/rtl`` is the current design, one module to a file,
with no patch applied at build time. It holds the function of release 1.5.1
at BINS 8: the 1.0 function, the clock gating of the low-power block
(section 20), ECO 1 (section 18), ECO 2 (section 22) and the effects at the
ports of ECO 3 (section 23.5). The ports, the outline and the pins with their
order are those of release 1.5.1, so the chip top keeps its abstract. The
releases 1.0 to 1.5.1 stay buildable from ``rtl`` and the patches in
``lowpower`` and ``eco`` at the commit that the README names, from before the
mend of the 1.x register crossing (section 9).

The one change of function is in the resets of the register crossing. In
release 1.5.1 the orders of section 23.4 rest on routed delays (M2, M2c and
M3). In 2.0 each order that the crossing counts on follows from the number of
flops between its two events, so that it holds by at least one whole cycle of
the clock that samples it, at any phase of the two clocks and at every corner.
Scan mode keeps the tester's control of every reset, as in 1.5.1.

24.2 Reset Structure
^^^^^^^^^^^^^^^^^^^^

The crossing takes its resets from the following synchronizers. A sampler
(hse_reset_sample) is a pair of flops that samples a reset port on its D pin,
so its output changes only just after an edge of its own clock. In scan mode
each one passes its raw reset through its bypass multiplexer.

===================  =========  ==================  ==================================================
Instance             Clock      Input               Use
===================  =========  ==================  ==================================================
u_hist_running       hclk       hist_rst_n          LINK_STATUS.HIST_RESET and the ERROR decisions of
                                                    u_ahb, as in 1.5.1
u_host_bus_sample    hclk       hresetn             link_ready after the bus reset
u_hist_bus_sample    hist_clk   hresetn             A swap is dropped while it reads 0
u_hist_run_sample    hist_clk   hist_rst_n          While 0, the hist half drops an arriving request
                                                    and gives up a transfer in flight, without an
                                                    acknowledge
u_hist_half_sync     hclk       u_hist_run_sample   The host half gives up an outstanding request while
                                                    0, and link_ready waits for 1
u_host_link_reset,   hclk,      Both ports low      Clears the toggles, their synchronizers and the
u_hist_link_reset    hist_clk                       state of both halves. Asserts only while both
                                                    resets are asserted, releases after an edge
===================  =========  ==================  ==================================================

No toggle of the crossing is cleared by a reset of one domain. Each
receiving half compares the toggle with its own copy in every cycle, so the
pairs stay equal through such a reset and, once each reset has come, from any
start state. The hist
units keep hist_rst_sync_n, which clears them without a clock as in 1.5.1,
and u_ahb keeps hresetn, as AHB-Lite requires.

Four registers lose their reset so that no reset changes them in the cycle
in which the crossing samples them: u_ahb.data_addr and data_write (the
fields of a hist request), u_regs.rdata (the read data of an acknowledge) and
the held fields of the host half. Each is read only under a state that the
reset clears, and u_regs.rdata is loaded with the value of CTRL in every
cycle of a hist reset.

24.3 Orders
^^^^^^^^^^^

No toggle of the crossing is cleared by a reset of one domain, so no reset
starts a flip that a port could see. The link resets clear the pairs only
while both ports are low, when u_ahb and the register block are already held
in reset by the same assertion, and a flip reaches them through a two-flop
synchronizer, at least one cycle later (scheme b). Where a transfer between
the clocks is cut at any phase by the assertion of a reset, exactly one flop
decides whether it goes through, and the data that goes with it was loaded a
cycle before (scheme e of section 23.2).

The orders that the 2.0 crossing counts on are given in the following table.
Each is a count of whole cycles that its flops set, and where a path carries
the later event, it must fit in that count less the setup time, the
uncertainty and the skew of each domain.

=====  ==============================================  =========================  ===========================================
Order  Events                                          Whole cycles               What makes it
=====  ==============================================  =========================  ===========================================
R1     Request fields at u_regs before the request     2 hist_clk, and 1 hclk     The host half loads the fields at every
       that u_req_sync passes on, and write data in    from HWDATA to the flip    hclk edge while idle, from registers that
       u_ahb before a bus reset can tear them                                     no reset clears, and freezes them from the
                                                                                  flip of req_toggle until the acknowledge.
                                                                                  A write leaves one hclk edge after
                                                                                  write_data takes HWDATA
R2     held_rdata at u_ahb.read_data before            2 hclk                     u_regs sets rdata, which has no reset,
       host_done                                                                  with ack, and held_rdata is loaded in
                                                                                  every busy cycle. busy follows from the two
                                                                                  toggles, so the flip alone ends a transfer
R3     Sweep flags at the status bits before           1 hist_clk + 2 hclk        done_pending delays the flip by one
       sweep_done_hclk                                                            hist_clk cycle after the flags are loaded,
                                                                                  and a hist reset clears it with the result
                                                                                  buffer
R4     A request in flight when the host half gives    5 hist_clk + 3 hclk,       hist_half_run falls two or three hist_clk
       it up meets the hist half in reset              against the 16 hclk of     edges after hist_rst_n, and the host half
                                                       the minimum reset          gives up only once u_hist_half_sync shows
                                                                                  it, so the request is dropped or answered
R5     A new request reaches the register block        3 hclk + 2 hist_clk,       link_ready follows hist_half_run through
       after hist_rst_sync_n rises                     against 1 hist_clk         u_hist_half_sync and one more register,
                                                                                  and hist_rst_sync_n rises within one
                                                                                  hist_clk edge of hist_half_run
R6     A swap reaches u_ahb only after hresetn rises   2 hist_clk + 2 hclk        u_hist_bus_sample holds done_toggle while
                                                                                  it samples hresetn at 0, as
                                                                                  u_hist_side_reset did in 1.5.1
R7     A request cut by hresetn is answered before     16 hclk of the minimum     The hist half serves the request, and its
       link_ready rises                                reset + 3 hclk, against    acknowledge reaches the host half within
                                                       about 7 hclk               about seven hclk cycles
=====  ==============================================  =========================  ===========================================

The orders M2, M2c and M3 of release 1.5.1 are no longer there. M2 raced
HIST_RESET against the flip of a toggle that the hist reset cleared, and no
toggle is cleared by that reset now. M2c raced it against a flip that the clear
of the register block or the result buffer caused, and such a flip is now
decided by one flop with its data loaded before (R2, R3). M3 raced the hist
half's reset against a request that the bus reset tore, and such a request is
now sent whole or not at all (R1) and served, since hresetn alone resets no
part of the hist half. A bus reset near the edge at which write_data takes
HWDATA has cleared u_ahb's state a whole hclk cycle before the flip, so a
master that clears HWDATA at its reset can't tear a write (Design Review,
finding C8). A write then ends in the cycle that host_done is seen, with no
RESPOND cycle, so it keeps the wait states of a read. The gate of F5 stays in
u_ahb, so a swap that reaches the host half while HIST_RESET is 1 still sets
none of its bits. The reset timing report checks each of these premises in the
netlist.

24.4 Crossings
^^^^^^^^^^^^^^

The crossings of revision 2.0 are given in the following table. The
reset-domain report (section 23.7) finds each of them in the 2.0 netlist and
holds every one to its row in ``rdc/crossings_rev2.toml``. A term of two ports
clears only while both are asserted, and a sampled reset is a source on the
clock of its sampler. The rows of the hist units (X8 of section 23.3) are
unchanged.

====  ===============================  ==========  ==============================  =========================================  ======
ID    Source                           Reset       Destination                     What the destination can take              Scheme
====  ===============================  ==========  ==============================  =========================================  ======
Y1    Host half: ack_seen, done_seen,  Both        u_ahb                           A clear at any hclk phase, while hresetn   b
      link_ready, u_ack_sync,                                                      holds u_ahb in reset
      u_done_sync
Y2    req_toggle, ack_toggle,          Both        First flop of the other half's  The clear of a toggle                      b
      done_toggle                                  synchronizer
Y3    u_req_sync, req_seen             Both        Register block                  reg_req falling at any phase               b
Y4    req_toggle, req_sent,            Both        held_write, held_addr,          Part of an idle load                       d
      outstanding                                  held_wdata
Y5    ack_toggle, req_taken            Both        held_rdata                      Part of a busy load                        d
Y6    done_pending                     hist alone  done_toggle                     The cut of a swap in its setting cycle     e
Y7    u_regs.ack                       hist alone  ack_toggle                      The cut of an acknowledge                  e
Y8    Register block, result buffer,   hist alone  u_regs.rdata                    Part of a word                             c
      sweep, u_hist_reset_sync
Y9    Result buffer                    hist alone  held_saturated, held_dropped    Part of a load with sweep_done             c
Y10   u_ahb: state, launch_pending     hresetn     req_toggle                      host_req falling at any phase              e
                                       alone
Y11   u_ahb.state                      hresetn     data_addr, data_write,          Part of an address phase or data load      c
                                       alone       write_data
Y12   u_hist_running                   hist_rst_n  u_ahb, req_toggle               HIST_RESET just after an hclk edge         a
                                       on hclk
Y13   u_hist_run_sample                hist_rst_n  req_taken, ack_toggle,          hist_half_run just after a hist_clk edge   a
                                       on          register block
                                       hist_clk
Y14   u_hist_run_sample                hist_rst_n  First flop of u_hist_half_sync  hist_half_run at any hclk phase            e
                                       on
                                       hist_clk
Y15   u_hist_half_sync, link_ready     hist_rst_n  outstanding, link_ready,        A change just after an hclk edge           a
                                       on hclk     req_toggle, u_ahb
Y16   u_host_bus_sample,               hresetn on  u_ahb, req_toggle, done_toggle  A change just after an edge of the clock   a
      u_hist_bus_sample, link_ready    each clock                                  of the loads
Y17   Host half: ack_seen, u_ack_sync  Both        data_addr, data_write           Part of an address phase load after a      c
                                                                                   write that ends in WAIT
====  ===============================  ==========  ==============================  =========================================  ======

In Y6 and Y7 one flop decides a transfer that the reset cuts. A flip carries
data that was loaded before, and without a flip the transfer is dropped whole
or given up by handshake. In Y10 req_toggle alone decides a request that
hresetn cuts, and the hist half, which hresetn alone does not reset, serves a
request that goes out.

Every path from a sampler or a link reset, through the clear arcs of the
registers that a link reset clears, is timed for setup and recovery at the
slow corner and for hold and removal at the fast one. Each reset port must
reach its samplers within one cycle of the sampling clock after the latest
arrival that its budget allows. ``make reset-timing`` on the 2.0 build checks
these paths, the orders R1 to R6 and the premises above on the final netlist
with its hand-off parasitics, and fails where one of them fails.

24.5 Effects at the Ports
^^^^^^^^^^^^^^^^^^^^^^^^^

The reset effects of 2.0 against release 1.5.1 are given in the following
table. E0 is the hclk edge after which a reset port changes. The figures are
the least and greatest over all phases of the two clocks and both outcomes of
each first synchronizer flop, and the Interface Specification, sections 8 and
9, states them.

====================================  =========================================  =========================================
Effect                                Release 1.5.1                              Revision 2.0
====================================  =========================================  =========================================
HIST_RESET after hist_rst_n changes   Just after E2 or E3                        The same
Hist access between the assertion     Waits, then the two-cycle ERROR, which     The same
and HIST_RESET                        ends by E6
Read acknowledged just before         OKAY with its data, or ERROR               The same
hist_rst_n
Status bits after hist_rst_n alone    A swap in flight sets all its bits or      The same
                                      none, and no bit is set without a swap
Swap to IRQ_STATUS                    Third or fourth hclk edge after the        The same after the second hist_clk edge
                                      hist_clk edge after the swap, or the       after the swap
                                      fifth
Hist write cut by hresetn             Taken whole or not at all                  The same, by R1
Crossing ready after hresetn          Just after E2 or E3, link_ready one edge   link_ready just after E3 or E4, and the
                                      later                                      first write takes 6 to 9 wait states,
                                                                                 the first read 7 to 10
Crossing ready after hist_rst_n       Up to two hclk edges after HIST_RESET      link_ready just after E3 to E6, and the
                                      falls                                      first write after HIST_RESET falls
                                                                                 takes 5 to 8 wait states and the first
                                                                                 read 5 to 9, or 5 to 10 and 5 to 11
                                                                                 after both resets
Swap window after hresetn             None set at the first two hist_clk edges   None set up to the last hist_clk edge
                                      after hresetn rises, none or all at the    before hresetn rises, none or all at the
                                      third                                      first after it, all later
Start state                           Either reset clears both halves            The pairs settle once each reset has been
                                                                                 asserted after power-up, and both resets
                                                                                 together clear them
====================================  =========================================  =========================================

24.6 Minimum Reset Length
^^^^^^^^^^^^^^^^^^^^^^^^^

Each reset must still be held for 16 hclk cycles (320 ns), alone or together,
with both clocks running. The longest chain that a reset must clear is that of
hist_rst_n: two hist_clk edges to hist_half_run, three hclk edges to the
abandon of a cut request, and the two-cycle ERROR that ends by E6, about
130 ns. For hresetn the longest is the acknowledge of a cut request (R7), about
140 ns. At 320 ns both are complete before the release, and the release
chains of section 24.5 start only from the release.

24.7 Implementation Plan
^^^^^^^^^^^^^^^^^^^^^^^^

The RTL takes the 1.5.1 source as whole files and changes hse_cdc, the reset
of the three registers named in section 24.2, the write data register of
u_ahb (section 24.3, R1) and the frame enable at a frame start with beats
waiting in the lane FIFOs (Interface Specification, section 4.3), and nothing
else. The sign-off
bench of hse_rev2 is the bench of release 1.5.1, unchanged, on the 2.0 RTL and
netlists; its internal order check of the 1.x crossing (HSE_TB_CROSSING_ORDER)
is not built. The assertions of hse_cdc check the orders of section 24.3 in
every run of that bench. 2.0's own reset cases sweep each reset across the
phases of the two clocks and the cycles of every transfer between them, with a
simulation model of a first flop that resolves late, and its mutants run
against both benches. An equivalence run compares the 2.0 RTL with the RTL of
release 1.5.1, built at its own commit, register by register with both resets
inactive.

The layout is a new implementation from the 2.0 netlist on the 1.5.1 outline:
the floorplan, grid, scan chains and spare cells of sections 12 to 15 and 21,
with the spare cells placed by the plan from the 2.0 netlist and none excluded
by hand, and the pins of 1.5.1 in their places and order.

24.8 Runs
^^^^^^^^^

The 1.5.1 bench passes all twelve of its runs on the 2.0 RTL, in the
project's runs and in sign-off, and the assertions of hse_cdc hold in each.
The 2.0 reset cases pass with every latency in its range and both ends of
each range reached, and 30 of 35 mutants of the new logic are killed, the
other five listed with what would kill them (run record Revision 2.0, Resets
of the Register Crossing). The equivalence run finds 208 differing points of
31,347, all in the crossing's reset logic, its handshake and done staging,
the read data register without reset, the write data register and the frame
enable (run record Equivalence of the 2.0 RTL with Release 1.5.1). The timed
simulation of the 2.0 layout is clean at both corners under hist_rst_n, both
resets, scan mode and hresetn across a write whose data the bus master clears
at its reset (run record Timed Simulation of the 2.0 Register Crossing). The
layout and its sign-off are recorded in the run records Revision 2.0 and
Revision 2.0, Frame Enable and Write Data, and the release runs in the latter.
