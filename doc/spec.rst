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
hse_reset_sync and top level                   1      Reset synchronizer, clock gate, synchronizers and glue               886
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
enough. Post-processing ends about 60 cycles after the last read. With CLEAR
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
Word accesses are the only size supported, and any other size receives an
ERROR response.

Both halves of each toggle crossing are reset by either reset. Each half enters
reset asynchronously and is released through a synchronizer in its clock domain.
When the hist_clk logic enters reset, a pending transfer ends with ERROR. No new
transfer to it is accepted until the hclk side has seen its release, and such a
transfer receives an immediate ERROR instead of wait states.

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
about 1,100 cycles after the last frame-end beat is accepted.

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
