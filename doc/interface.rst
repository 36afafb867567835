=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Interface Specification
=======================

1. Overview
-----------

Seen from its ports, Lisieux-HSE is a sink of four hit lanes in the hist_clk
domain and an AHB-Lite subordinate with an interrupt in the hclk domain. The lanes
deliver hits and markers of rasterized waveforms. The block counts each hit into a
histogram of 256 rows for the slot that its column selects. At each frame end it
publishes 128 result words, which software reads over AHB-Lite. This document
gives everything that is visible at the ports and registers. The design behind
it is described in the Lisieux-HSE Specification.

This document describes release 1.4. Release 1.1 is release 1.0 with ECO 1,
which adds bit 1 of IRQ_STATUS and IRQ_ENABLE, SATURATED, to tell software that
a sweep found a counter at 65,535 (section 8.2). In release 1.0 bit 1 of both
registers read 0 and ignored writes. Release 1.2 is the function of release 1.1
with hist_clk at 125 MHz, with cycle counts of hist_clk taken at its period, and
release 1.3 is the function of release 1.1 with its register clocks gated.
Release 1.4 is release 1.3 with ECO 2, which adds bit 2 of both registers,
DROPPED, to tell software that the results of a frame were dropped while HOLD
deferred a swap (section 8.2), and makes irq the OR of the three enabled status
bits. Everything in this document holds for releases 1.1 to 1.3 as well, except
that bit 2 of both registers reads 0 and ignores writes there and irq is the OR
of bits 0 and 1. Nothing else at the ports or registers changed. Note that
software written for those releases that writes all ones to IRQ_ENABLE enables
DROPPED in release 1.4, and its interrupt handler must then clear IRQ_STATUS[2]
too, or irq stays high after the first drop.

Release 1.5 is release 1.4 with ECO 3. ECO 3 orders the resets of the
register crossing so that no reset changes a register of the other domain
without a clock. It changes only the effects of the resets that section 9
marks as those of release 1.5, and releases 1.0 to 1.4 have the effects that
section 9 gives for release 1.4. Release 1.5.1 has the layouts of release
1.5, so everything in this document holds for it as for release 1.5.

This document describes revision 2.0, a full-layer revision with the function
of release 1.5.1 and the same ports. Its crossing orders its resets by whole
clock cycles, which moves a few latencies between the clocks by a cycle. The
figures that differ from release 1.5.1 are marked as those of revision 2.0 in
sections 8.2 and 9, and everything else holds for both.

2. Ports
--------

The ports of module ``hse`` are given in the following table. Lane i uses bits
[10i+9:10i] of hit_col and bits [8i+7:8i] of hit_row.

==============  ===  =====  ========  =====================================================
Port            Dir  Width  Clock     Function
==============  ===  =====  ========  =====================================================
hist_clk        in   1      clock     Datapath clock, 115 MHz (125 MHz in release 1.2)
hist_rst_n      in   1      async     Datapath reset, active low
hit_valid       in   4      hist_clk  Beat valid, one bit per lane
hit_ready       out  4      hist_clk  Beat ready, one bit per lane, driven from a register
hit_col         in   40     hist_clk  Hit column, 0 to 1023, 10 bits per lane
hit_row         in   32     hist_clk  Hit row, 0 to 255, 8 bits per lane
hit_wave_end    in   4      hist_clk  Waveform-end marker, one bit per lane
hit_frame_end   in   4      hist_clk  Frame-end marker, one bit per lane
hclk            in   1      clock     Register clock, 50 MHz
hresetn         in   1      hclk      AHB-Lite reset, active low, released synchronously
hsel            in   1      hclk      AHB-Lite select
haddr           in   12     hclk      Byte address
htrans          in   2      hclk      Transfer type
hwrite          in   1      hclk      Write
hsize           in   3      hclk      Transfer size
hready          in   1      hclk      Bus ready
hwdata          in   32     hclk      Write data
hrdata          out  32     hclk      Read data
hreadyout       out  1      hclk      Transfer done
hresp           out  1      hclk      Error response
irq             out  1      hclk      Interrupt, active high, from a register
scan_en         in   1      shift     Scan shift enable
scan_mode       in   1      static    Scan mode, bypasses the reset synchronizers
scan_in         in   8      shift     Scan chain inputs
scan_out        out  8      shift     Scan chain outputs
==============  ===  =====  ========  =====================================================

3. Hit Lanes
------------

3.1 Beats
^^^^^^^^^

A beat on lane i is accepted at a rising edge of hist_clk where hit_valid[i] and
hit_ready[i] are both 1. The rasterizer may present, change or withdraw a beat at
any time before it is accepted, because the block samples the lane only at the
accepting edge. The kind of beat is given by its markers, as shown in the
following table.

===================  ==================  ===========================================
hit_frame_end[i]     hit_wave_end[i]     Beat
===================  ==================  ===========================================
0                    0                   Hit at (hit_col, hit_row) of the lane
0                    1                   Waveform end, no hit
1                    0                   Frame end, no hit
1                    1                   Frame end that also counts as a waveform end
===================  ==================  ===========================================

The column and row of a marker beat are ignored. Only the waveform ends of lane 0
are counted (WAVE_COUNT). The beats of one lane are processed in order, and the
lanes are independent of each other.

3.2 Flow Control
^^^^^^^^^^^^^^^^

Each lane accepts up to one beat per cycle into a four-entry FIFO. hit_ready[i]
is driven from a register. It is 0 while hist_rst_n is asserted and during the
init pass that follows (section 9). It falls when the FIFO can no longer absorb
the beats in flight, which happens when another lane wins the same bank for a
different word, when the lane is blocked after its frame-end beat, and during a
clear pass. A bank conflict alone holds hit_ready low for at most 10 cycles in a
row. A hit accepted without such a conflict is counted within 7 hist_clk cycles.

3.3 Frames
^^^^^^^^^^

Each lane delivers one frame-end beat per frame, also when it carried no hits. A
hit accepted on lane i before the frame-end beat of lane i belongs to that frame,
and a hit accepted after it belongs to the next frame, whatever the bank
conflicts in between. Once the frame-end beat of a lane has left the crossbar, no
further beat of that lane is processed until the sweep of the frame has released
the counters. The lane accepts further beats until its FIFO is full, and it then
holds hit_ready[i] low until the release.

The frame ends when the frame-end beats of all four lanes have left the crossbar
and the update pipes behind them are empty. STATUS.MARKERS shows the lanes whose
frame-end beat has left the crossbar. Markers are tracked while the frame enable
is 0 and across a clear pass, but a hist reset discards them (section 10).

4. Histogram
------------

4.1 Windows
^^^^^^^^^^^

WINDOW[k] holds column c when its ENABLE bit is 1 and FIRST <= c <= LAST.
Windows may overlap, and a hit is counted in the slot of the lowest-numbered
window that holds its column. A window with FIRST > LAST holds no column. A hit
in no enabled window is dropped and counted in DROP_COUNT. A hit uses the windows
in effect when it enters the slot-map stage.

4.2 Counters
^^^^^^^^^^^^

The histogram holds one 16-bit counter for each slot and row, 32 by 256. A hit
adds 1 to the counter of its slot and row, and a counter at 65,535 stays there.
Hits are counted in any order and in any grouping, and the final count is the
same as if each had been counted alone. HIT_COUNT counts all hits that reach
the counters, including hits to a counter that is already at 65,535.

4.3 Frame Enable
^^^^^^^^^^^^^^^^

CTRL.ENABLE is sampled into the frame enable (STATUS.FRAME_ENABLE) at each frame
start, which is the release after a sweep or the end of the init pass. Until a
beat of the frame has been accepted on any lane, the frame enable also follows
CTRL.ENABLE directly. After that it holds until the next frame start. Beats
accepted behind the frame-end beats of the previous frame wait in the lane FIFOs
until the release (section 3.3), and they are accepted beats of the frame that
the release starts. A frame that starts with such beats therefore keeps the
value sampled at its start. While the frame enable is 0, hits are accepted and
discarded, and they are counted in neither HIT_COUNT nor DROP_COUNT. Markers are
still tracked, frames still end and sweeps still run.

5. Sweep and Result Buffers
---------------------------

5.1 Sweep
^^^^^^^^^

The sweep of a frame starts at the frame end, and it waits while the result words
of the previous sweep are still being written. CTRL.CLEAR and FRACTION[0] to
FRACTION[3] are sampled at the start. The results are computed from the counters
as they stand at the start, so they include all earlier frames since the last
clear. When CLEAR was sampled as 1, the counters read by the sweep are zero
afterwards. The lanes are released after the last of 1,024 sweep reads, and
SWEEP_CYCLES then reads 1,024. The result words of a sweep are written within 61
cycles of its last read. The results are complete at most 1,090 hist_clk cycles
after the last frame-end beat is accepted, when no hit waits for its bank and the
result words of the previous sweep are written.

FRAME_COUNT counts the frames whose sweep has started, and WAVE_COUNT gives the
waveform ends of lane 0 in the last of them. Both are updated two cycles after the
sweep starts, so they include the frame by the time its SWEEP_DONE is raised.
WAVE_COUNT is not held with the result buffers, so it can already give a later
frame that has ended. A short frame whose beats wait behind the frame-end beats
ends right after the release, before the swap of the frame before it, and its
sweep starts just after that swap.

5.2 Result Buffers
^^^^^^^^^^^^^^^^^^

The results are written into the back buffer, while AHB reads are served from the
front buffer. The back buffer is complete when the words of slot 31 are written.
If CTRL.HOLD is then 0, the buffers swap, STATUS.FRONT changes and SWEEP_DONE is
raised. If HOLD is 1, the swap is deferred and STATUS.SWAP_PENDING is 1. When HOLD
is cleared while the back buffer is still complete, the deferred swap and its
SWEEP_DONE are taken then. When the next sweep writes its first result word into
the back buffer, a deferred swap is dropped, SWAP_PENDING returns to 0 and no
SWEEP_DONE, SATURATED or DROPPED is raised for that frame. The drop is reported
instead by DROPPED with the next swap that is taken (section 8.2).

A consistent set of 128 words can be read by setting HOLD, reading the words and
clearing HOLD. A swap that came between the interrupt and the setting of HOLD
shows as a change of STATUS.FRONT.

5.3 Clear Pass
^^^^^^^^^^^^^^

Writing 1 to CTRL.CLEAR_REQ requests a clear pass, and CLEAR_REQ reads 1 from the
write until the pass has ended. A pass requested during the init pass runs after
it. When no sweep is running or due, the block stops the lane FIFO outputs, so
that the FIFOs fill and hit_ready falls. It waits until the slot map, the crossbar
and the bank pipes are empty, writes zero to all counters in 512 cycles, and then
lets the FIFOs run again. Hits that left their FIFO before the stop are cleared.
Hits still in a FIFO are counted after the clear. A sweep that is running or due
finishes first. With a sweep running or due, the stop comes at its release, so the
beats waiting behind the frame-end beats are counted after the clear. If the last
frame-end markers leave the crossbar during the drain, the sweep runs first with
the lanes still stopped, and the clear follows. The result buffers are not
affected, and a deferred swap and the drop record (section 8.2) are kept. Clearing
HOLD during the pass takes a deferred swap as section 5.2 gives. A sweep that runs
before the pass writes result words and can drop a deferred swap.

6. Result Words
---------------

6.1 Statistics
^^^^^^^^^^^^^^

For slot s with counts c[r], r = 0 to 255, and the sampled fractions F_k, k = 0
to 3, the results are defined in the following table. All operations are on
unsigned integers, and division rounds down.

=================  ============================================================
Result             Definition
=================  ============================================================
S0                 sum of c[r]
Peak count         the largest c[r]
Peak row           the lowest row that holds the peak count
SATURATED          1 when some c[r] is 65,535
Percentile k       the first row r at which the sum of c[i] for i <= r reaches
                   T_k = ((S0 * F_k) >> 16) + 1
Mean               (S1 * 256) / S0, where S1 is the sum of c[r] * r
Sigma              floor(sqrt(D * 65536)) / S0, where D = S0 * S2 - S1 * S1 and
                   S2 is the sum of c[r] * r * r
EMPTY              1 when S0 = 0
=================  ============================================================

Mean and sigma are rows in 8.8 fixed point. For an empty slot the peak,
percentiles, mean and sigma are 0. A fraction of 0 gives the first non-empty row.
A fraction of 0xFFFF gives the last non-empty row while S0 is at most 65,536.
From 65,537 on, T_k is below S0, so the percentile can lie before the last
non-empty row when that row holds few hits.

6.2 Layout
^^^^^^^^^^

Slot s occupies RESULT[4s] to RESULT[4s+3], at byte address 0x800 + 16s + 4w for
word w. The fields of the four words are given in the following table. Bits not
listed read 0.

====  =======  ============================
Word  Bits     Field
====  =======  ============================
0     [23:0]   S0
0     [24]     EMPTY
0     [25]     SATURATED
1     [7:0]    Peak row
1     [23:8]   Peak count
2     [7:0]    Percentile 0 row
2     [15:8]   Percentile 1 row
2     [23:16]  Percentile 2 row
2     [31:24]  Percentile 3 row
3     [15:0]   Mean, 8.8
3     [31:16]  Sigma, 8.8
====  =======  ============================

After a hist reset, and until the first swap, all result words read 0. Note
that EMPTY is then 0 as well, unlike a swept empty slot.

7. Registers
------------

7.1 Map
^^^^^^^

The registers are given in the following table. Addresses are byte addresses
on haddr[11:0]. Bits not listed read 0, and writes to them have no effect. The
domain decides the wait states and the reset that clears the register.

======================  ================  ======  ======  =====================================================
Address                 Name              Domain  Access  Content
======================  ================  ======  ======  =====================================================
0x000                   CTRL              hist    RW      Control (section 7.2)
0x004                   STATUS            hist    RO      Status (section 7.3)
0x008                   IRQ_STATUS        hclk    W1C     [0] SWEEP_DONE, [1] SATURATED, [2] DROPPED
0x00C                   IRQ_ENABLE        hclk    RW      [0] SWEEP_DONE enable, [1] SATURATED enable,
                                                          [2] DROPPED enable
0x010                   LINK_STATUS       hclk    RO      [0] HIST_RESET
0x014                   FRAME_COUNT       hist    RO      Frames whose sweep has started
0x018                   WAVE_COUNT        hist    RO      Lane-0 waveform ends in the last frame counted
0x01C                   HIT_COUNT         hist    RO      Hits counted into the histogram
0x020                   DROP_COUNT        hist    RO      Hits in no enabled window while the frame enable is 1
0x024                   STALL_COUNT       hist    RO      Cycles with hit_valid[i] = 1 and hit_ready[i] = 0 on
                                                          some lane
0x028                   SWEEP_CYCLES      hist    RO      Cycles of the last sweep, first read to last read
0x040 + 4k, k = 0..3    FRACTION[k]       hist    RW      [15:0] fraction of one
0x080 + 4k, k = 0..31   WINDOW[k]         hist    RW      [9:0] FIRST, [25:16] LAST, [31] ENABLE
0x800 + 4i, i = 0..127  RESULT[i]         hist    RO      Front result buffer (section 6)
======================  ================  ======  ======  =====================================================

The counters are 32 bits wide, wrap, and are cleared by hist_rst_n. All
registers of the hist domain are cleared by hist_rst_n and kept over hresetn.
IRQ_STATUS and IRQ_ENABLE are cleared by hresetn and kept over hist_rst_n. The
reset values are 0, except for the fractions, whose reset values are given in
section 7.4.

7.2 CTRL
^^^^^^^^

The fields of CTRL are given in the following table.

====  =========  ======  ====================================================================
Bit   Field      Access  Function
====  =========  ======  ====================================================================
0     ENABLE     RW      Count hits, sampled at each frame start (section 4.3)
1     CLEAR      RW      Zero the counters during each sweep, sampled at the sweep start
2     HOLD       RW      Defer the swap of the result buffers (section 5.2)
3     CLEAR_REQ  W1S     Write 1 requests a clear pass, reads 1 until the pass has ended,
                         write 0 has no effect
====  =========  ======  ====================================================================

A write of 1 to CLEAR_REQ while a pass is pending or running has no further
effect. A new pass can be requested once CLEAR_REQ reads 0.

7.3 STATUS
^^^^^^^^^^

The fields of STATUS are given in the following table.

======  ============  ===================================================================
Bits    Field         Meaning when 1, or value
======  ============  ===================================================================
0       INIT_BUSY     The init pass after a hist reset is running
1       SWEEP_BUSY    A sweep is due or running, from the frame end to the last sweep read
2       CLEAR_BUSY    A clear pass is draining the pipes or writing the counters
3       SWAP_PENDING  A completed back buffer waits for HOLD to clear
4       FRONT         The result macro that is the front buffer, 0 after a hist reset
5       FRAME_ENABLE  The frame enable of the current frame
[11:8]  MARKERS       Bit i is 1 from when the frame-end beat of lane i has left the
                      crossbar until the release
======  ============  ===================================================================

7.4 FRACTION and WINDOW
^^^^^^^^^^^^^^^^^^^^^^^

FRACTION[k] holds F_k as a 16-bit unsigned fraction of one. The reset values are
0x4000, 0x8000, 0xC000 and 0xFFFF for k = 0 to 3, which give the first quartile,
the median, the third quartile and the last non-empty row. WINDOW[k] holds the
first and last column of window k and its enable. Its reset value is 0, so all
windows are disabled and all hits are dropped until software sets the windows.

7.5 Write Timing
^^^^^^^^^^^^^^^^

A write to a hist register takes effect at one hist_clk edge, and it has taken
effect when its OKAY response is given. Logic that samples the register at that
edge sees the old value.

8. AHB-Lite Port and Interrupt
------------------------------

8.1 Transfers
^^^^^^^^^^^^^

A transfer starts at an hclk edge where hsel, hready and htrans[1] are 1 (NONSEQ
or SEQ). IDLE and BUSY cycles receive a zero-wait OKAY response and have no
effect. Bursts are served as single transfers. The write data must be valid in
the first data-phase cycle and held until hreadyout is 1, as AHB-Lite requires.
hrdata is valid in the last cycle of an OKAY read. While hready is 0 because
another subordinate is extending its transfer, no address phase is taken.

The response to each kind of transfer is given in the following table.

=====================================================================  ========================================
Transfer                                                               Response
=====================================================================  ========================================
Word access to IRQ_STATUS, IRQ_ENABLE or LINK_STATUS                   OKAY, zero wait states
Word read of a hist register or RESULT                                 Wait states until the crossing
                                                                       acknowledges (5 to 7 at the
                                                                       nominal clocks), then OKAY
Word write of a hist register                                          As a read, and the write has taken
                                                                       effect by the OKAY
Word write of a read-only register other than RESULT                   OKAY with the wait states of its
                                                                       domain, no effect
hsize other than 3'b010                                                ERROR
haddr[1:0] other than 0                                                ERROR
Address outside the map                                                ERROR
Write to RESULT                                                        ERROR
Hist register or RESULT while LINK_STATUS.HIST_RESET is 1              ERROR, without waiting for the release
Hist transfer pending when the hist domain enters reset                ERROR
=====================================================================  ========================================

An ERROR response takes two cycles. In the first, hreadyout is 0 and hresp is
1. In the second, hreadyout is 1 and hresp is 1. For an ERROR decided at the
address phase, the first ERROR cycle is the first data-phase cycle. Every ERROR
of the table but the last row is decided at the address phase. A transfer
that receives ERROR has no effect. Software must not rely on the number of wait
states of a hist access.

8.2 Interrupt
^^^^^^^^^^^^^

The bits of IRQ_STATUS are given in the following table. Each bit is set by the
hardware and cleared by writing 1 to it. Writing 0 has no effect, and a write
clears only the bits that it holds at 1.

===  ==========  ===========================================================================
Bit  Field       Set when
===  ==========  ===========================================================================
0    SWEEP_DONE  A swap of the result buffers is taken (section 5.2)
1    SATURATED   A swap is taken and the buffer that becomes the front holds a slot whose
                 word 0 has SATURATED = 1
2    DROPPED     A swap is taken after one or more deferred swaps were dropped since the
                 previous swap taken, or since the hist reset when none was taken
===  ==========  ===========================================================================

The bits of a swap are set together at the third or fourth rising edge of hclk
after the hist_clk edge at which the swap is taken, or at the fifth when the first
flop of the synchronizer resolves late. In revision 2.0 the hclk edges are counted
from the hist_clk edge that follows the swap. The hclk cycle that ends at that
edge is the setting cycle of the swap. SATURATED and DROPPED are thus set in the
same hclk cycle as SWEEP_DONE, and a read shows the bits of one swap together,
except after a hist reset in the setting cycle (section 9.1). A swap that HOLD
defers sets them at the deferred swap, SATURATED from the words of the buffer that
it publishes, and a dropped swap sets none of them. A clear pass writes no result
words and sets none of them. While CTRL.CLEAR is 0, a counter that stays at 65,535
sets SATURATED at every swap.

An access meets a set when its data phase is the setting cycle. A write takes
effect at the edge that ends its data phase, and a read returns the registers as
they stand during the data phase. A clearing write in the setting cycle leaves
each bit that the swap sets at 1, so that no sweep is lost, and clears a bit that
only the write names. A read in the setting cycle returns the bits before the
set, and the next read returns all the bits of the swap.

DROPPED tells software that the results of at least one frame were never
published. Only a deferred swap can be dropped, so DROPPED can be set only if
HOLD was 1 when a back buffer completed since the previous swap taken, or since
the hist reset. HOLD may read 0 by the time DROPPED is set. The buffer that the
swap publishes is complete, and the dropped frames are earlier ones. A drop is
recorded in the hist domain until the next swap is taken, which reports the
record with its SWEEP_DONE and clears it. DROPPED is therefore set once for any
number of drops between two swaps taken, and the SATURATED of a dropped frame is
not reported. The record is also cleared by a swap whose bits hresetn loses
(section 9.2), and the hist reset clears it.

irq is a register that holds the OR of IRQ_STATUS[2:0] AND IRQ_ENABLE[2:0], so it
follows both registers one hclk cycle later. An IRQ_ENABLE write in the setting
cycle takes effect with the set, and irq follows both one cycle later.

9. Resets
---------

9.1 Effects
^^^^^^^^^^^

Either reset is asserted asynchronously. hresetn is released synchronously to
hclk, as AHB-Lite requires, and hist_rst_n may be released at any time. The effect
of each reset alone is given in the following table. Both together have the
effects of both. E0 is the hclk edge after which the reset port changes, and
E1, E2 and so on are the edges that follow.

=====================================  =========================================  =====================================
Item                                   hist_rst_n alone                           hresetn alone
=====================================  =========================================  =====================================
hit_ready                              0 from assertion until the init pass ends  Not affected
Lanes, pipes, sweep, markers           Emptied, frame in progress lost            Not affected
Counters and result words              Zeroed by the init pass after release      Kept
CTRL, FRACTION, WINDOW                 Reset values                               Kept
FRAME_COUNT to SWEEP_CYCLES, STATUS    Reset values                               Kept
IRQ_STATUS, IRQ_ENABLE, irq            Kept                                       0
LINK_STATUS.HIST_RESET                 1 from just after E2 or E3 until the       Follows hist_rst_n
                                       release has passed the hclk synchronizer
Pending hist transfer                  Ends with ERROR, unless it was             Abandoned without response
                                       acknowledged in hist_clk before the
                                       assertion, when it ends OKAY with its
                                       data
Register crossing                      Both halves reset                          Both halves reset
Bits of a swap in flight               All set or none                            Lost
Drop record not yet reported           Cleared, so those drops are not reported   Kept until the next swap taken
=====================================  =========================================  =====================================

A swap is in flight from the swap until its bits are set in IRQ_STATUS. A
hist_rst_n that asserts while a swap is in flight leaves all three of its bits
set or none of them, and no bit is set without a swap. A swap taken more than
about two hclk cycles before the assertion sets its bits, and a later one may
set them or not. After an
hresetn in the setting cycle the three bits read 0, as after any hresetn. The
drop record is the state in the hist domain behind DROPPED (section 8.2), and a
drop that a swap in flight already carries is reported when that swap sets
its bits.

A hist access whose address phase comes after hist_rst_n asserts and before
HIST_RESET reads 1 waits, and ends with the two-cycle ERROR, whose first cycle
starts by E4. A hist write cut by hresetn takes effect whole or not at all,
also where the bus master clears HWDATA at its reset.

In release 1.4 and earlier, HIST_RESET rises at the assertion of hist_rst_n,
and a pending hist transfer ends with ERROR, unless its acknowledge is seen at
the hclk edge at which HIST_RESET rises, where it may end OKAY, a read with
its data. The bits of a swap in flight are lost there, and a hist_rst_n that
asserts in the setting cycle may leave each of the three bits set or not.

The layouts of releases 1.0 to 1.4 also show the following effects. The 1.x
RTL has since been mended against them, as its simulations show (run record
Register Crossing of the 1.x RTL under One Reset), and no layout of the
mended RTL has been routed yet.

* A hist_rst_n asserted alone can, rarely, set a status bit or leave irq
  unsettled for one hclk cycle, also when no swap is in flight, because the
  reset clears both flops of the sweep-done synchronizer without a clock.
* hrdata of a LINK_STATUS read changes at the assertion of hist_rst_n, inside
  the last cycle of the read.
* A pending hist read can end OKAY with cleared data where hist_rst_n asserts
  within the routed delays of an hclk edge at which its acknowledge is seen.
* A hist write cut by hresetn can take effect with part of its address and
  data cleared, and the clear of the request toggle can reach the register
  block as a second request.

9.2 Release
^^^^^^^^^^^

After hist_rst_n is released, the init pass writes zero to all counter and result
words, and hit_ready rises 512 to 520 hist_clk cycles after the release.
LINK_STATUS.HIST_RESET falls within 3 hclk cycles of the release. Until then a
hist access receives ERROR, including one whose address phase is sampled at the
first or second hclk edge after the release. From then on hist accesses are
served, while STATUS.INIT_BUSY may still read 1 and RESULT reads return 0. The
register crossing leaves reset up to two hclk edges after HIST_RESET falls, so the
first hist access after the release may take up to four more wait states. A beat
presented in the first cycle after the release is not accepted, because hit_ready
is still 0.

After hresetn is released, a transfer in the first hclk cycle is served. The
register crossing leaves reset just after the second or third hclk edge after
the releasing edge E0, for an hresetn that reaches the block within 14 ns of
E0, so a hist transfer in the first cycles waits up to three more cycles. A
transfer cut by hresetn receives no response, and a write among them may or
may not have taken effect, whole. No transfer is replayed after either reset.
A swap taken while hresetn is asserted, or at one of the first two hist_clk
edges after hresetn rises at the block, sets none of SWEEP_DONE, SATURATED and
DROPPED, because the hist_clk half of the register crossing samples hresetn
through its own synchronizer. A swap taken at the third edge may set none of
them, and a later swap sets all the bits that it carries, up to two hclk
cycles late when it comes before the hclk half has left reset. A swap sets
either all the bits that it carries or none, and one whose bits are lost
still clears the drop record, so the drops before it are never reported.

In revision 2.0 the register crossing leaves no reset of one domain behind
a toggle, so its readiness after each release is given by the table below,
over all phases of the two clocks and both outcomes of each first
synchronizer flop. The wait states count the first hist write, or the first
hist read, whose address phase comes as early as the release allows, which
after hist_rst_n is the first cycle in which HIST_RESET reads 0. A swap taken
at or before the last hist_clk edge before hresetn rises at the block sets
none of its bits, one taken at the first edge after it sets them unless the
synchronizer of hresetn resolves late, and a later one sets them all.

==================================  ===========================  ===========  ==========
Release                             Crossing ready (hclk edges)  First write  First read
==================================  ===========================  ===========  ==========
hresetn, edge E0                    Just after E3 or E4          6 to 9       7 to 10
hist_rst_n                          Just after E3 to E6          5 to 8       5 to 9
Both, from the later release        Just after E3 to E7          5 to 10      5 to 11
==================================  ===========================  ===========  ==========

In release 1.4 and earlier, the hist_clk half takes hresetn from an hclk
register, and a swap taken up to one hist_clk cycle after the first hclk edge
that samples hresetn at 1 sets none of the bits, one at the next hist_clk edge
may set none, and a later one sets all. The crossing there leaves reset just
after E2 and takes a request from just after E3, so a hist transfer in the first
cycles waits up to two more cycles.

9.3 Minimum Length
^^^^^^^^^^^^^^^^^^

Each reset must be held for at least 16 hclk cycles (320 ns), with both clocks
running. The same minimum applies when both are asserted, together or
overlapping.

After power-up, each reset must be asserted before the first hist access,
together or one after the other, because a hist access after hresetn alone can
otherwise wait until hist_rst_n is asserted.

10. Concurrent Requests
-----------------------

The outcome where requests meet on one address or resource is given in the
following table. Where the order is free, the outcome is one of those listed and
no other.

=============================================================  ==============================================================
Requests that meet                                             Outcome
=============================================================  ==============================================================
Several lanes on one counter in one cycle                      Merged, all hits counted
Several lanes on the two halves of one word                    Merged into one write, all hits counted
Several lanes on different words of one bank                   One word per cycle, the lane with the lowest head slot
                                                               first, all hits counted, order free, no hit waiting more
                                                               than 11 cycles for its bank
Hits to one counter in consecutive cycles                      All hits counted
A hit and a counter at 65,535                                  Counter stays at 65,535, hit counted in HIT_COUNT
Hits and the sweep reads                                       Cannot meet, because a lane passes no beat after its frame-end
                                                               beat until the release
Hits and the clear writes of a sweep                           A hit after the release sees zero and counts from it, in the
                                                               next frame
A register write and the sampling of CLEAR and FRACTION at     The sampling edge sees the old value, and the new value
the sweep start                                                applies from the next sweep
A register write and any other use of it at the same edge      The old value is used
A WINDOW write and hits in flight                              Hits accepted after the OKAY use the new window, earlier
                                                               hits either window, order free
CTRL.ENABLE and a frame in progress                            Takes effect at the next frame start, or at once while no
                                                               beat of the frame has been accepted (section 4.3)
CTRL.HOLD and a completing back buffer                         Swap deferred while HOLD is 1 at the completing edge
HOLD clearing and the next sweep's first result write          Swap taken if HOLD is 0 in a hist_clk cycle before the cycle
                                                               of that write, dropped if HOLD is first 0 in that cycle or
                                                               later (section 7.5)
A drop in the cycle in which HOLD is cleared                   The result write wins, and the swap is dropped and sets no
                                                               bit. DROPPED is set with the SWEEP_DONE of the next swap
                                                               taken, that of the sweep being written if HOLD stays 0
Drops of several deferred swaps before one swap is taken       One DROPPED, set with the SWEEP_DONE of that swap
RESULT reads and a swap                                        Each read is served from the front buffer at its serving
                                                               edge, so a set of reads may span two frames unless HOLD is 1
CLEAR_REQ and hits                                             Hits out of their FIFO before the stop are cleared, later
                                                               hits counted after the clear
CLEAR_REQ and a sweep running or due                           The sweep first, then the clear
CLEAR_REQ while a pass is pending or running                   No further pass
CLEAR_REQ and frame-end markers already passed                 Markers stay tracked
AHB access to a hist register and hist_rst_n                   ERROR, pending or new, until HIST_RESET reads 0,
                                                               except a read acknowledged before the assertion,
                                                               which ends OKAY with its data
AHB access to an hclk register and hist_rst_n                  Served with zero wait states
AHB transfer and hresetn                                       No response, effect whole or none, and the first transfer
                                                               after the release is served
A clearing write of IRQ_STATUS in the setting cycle of a swap  Each bit that the swap sets stays set, DROPPED included, and
                                                               a bit that only the write names is cleared (section 8.2)
An IRQ_ENABLE write in the setting cycle of a swap             Both take effect for all three bits, and irq follows both
                                                               one cycle later
An IRQ_STATUS read in the setting cycle of a swap              The read returns the bits before the swap sets them, and
                                                               the next read returns all the bits of that swap
HOLD and SATURATED                                             SATURATED follows the swap: set at a deferred swap from the
                                                               published buffer, not set for a dropped swap
HOLD and DROPPED                                               DROPPED follows the swap: set at a swap taken after a drop,
                                                               deferred or not, never set for a dropped swap
CLEAR_REQ and IRQ_STATUS                                       No bit is set by a clear pass
A clear pass between a drop and the next swap taken            The drop stays recorded, and the next swap taken sets
                                                               DROPPED. The pass itself neither drops nor takes a swap
                                                               (section 5.3)
hist_rst_n alone with a drop recorded and not yet reported     The record is cleared and no DROPPED is set for it.
                                                               IRQ_STATUS keeps the bits that it holds
hresetn alone with a drop recorded and not yet reported        The record is kept, and the next swap taken sets DROPPED
                                                               with SWEEP_DONE, unless it comes in the window of section
                                                               9.2, which loses its bits and clears the record
hist_rst_n between the frame-end beats of the lanes            Markers lost, and the rasterizer must restart all lanes at
                                                               a frame start
=============================================================  ==============================================================

A hist reset between the frame-end beats of the lanes discards the markers
already passed. A lane whose frame-end beat came before the reset would otherwise
end each later frame one waveform early, and the lanes would stay misaligned.
The rasterizer must therefore restart all four lanes at a frame start after
hist_rst_n.

11. Workloads
-------------

11.1 Trace Workload
^^^^^^^^^^^^^^^^^^^

The trace workload is the reference for the sustained rate. Each frame holds 16
waveforms rasterized across 1,024 columns. For each column of a waveform the
rasterizer sends the hits of the vertical segment from the row of the previous
column to the row of this one, at least one hit per column, which gives about
20,000 hits per frame. Waveform w (0 to 15) of frame f (counted from 0) lies at
row 60 + 9((7w + 3f) mod 16) + (16 + 4(w mod 6)) sin(2 pi (c / (170 + 29w) + 0.13f
+ 0.37w)) of column c, plus noise of -1, 0 or +1 row, limited to 0 to 255 and
rounded to the nearest row. Column c is sent on lane c mod 4, in increasing column
order, and each lane ends its part of each waveform with a waveform-end beat,
which after the 16th waveform is also the frame-end beat. WINDOW[k] is set to
FIRST = 32k, LAST = 32k + 31 and ENABLE = 1, so the windows are 32 regions of 32
columns. A sweep runs in each frame, and CTRL.CLEAR may take either value because
it does not change the timing.

11.2 Peak Workload
^^^^^^^^^^^^^^^^^^

The peak workload is conflict-free. All four lanes present a hit in each cycle, and
in each cycle the four hits target four different banks or one word. For example,
with the region windows, lane i sends column i at row (16t + 2i) mod 256 in cycle
t, which places lane i in bank i.

11.3 Figures
^^^^^^^^^^^^

The figures that the testbench reports and their goals are given in the following
table.

=====================  ==========================================================  =========
Figure                 Definition                                                  Goal
=====================  ==========================================================  =========
hits_per_kcycle        Trace workload, accepted hits per 1,000 hist_clk cycles     >= 3,000
                       from the first beat to the last SWEEP_DONE
sweep_cycles           SWEEP_CYCLES after a sweep                                  <= 1,024
peak_hits_per_kcycle   Peak workload, accepted hits per 1,000 hist_clk cycles      >= 4,000
                       from the first accepted hit to the last
=====================  ==========================================================  =========

12. Scan
--------

In functional use scan_en and scan_mode must be 0. In shift mode both are 1,
hist_clk and hclk run at 20 MHz from their pins, and the eight chains shift from
scan_in[j] to scan_out[j]. The chains are balanced to within one flop and are
stitched in the layout, so their order is given with the netlist. In functional
use scan_out carries the last flop of each chain and has no function.
