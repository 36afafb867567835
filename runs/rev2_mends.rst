=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Revision 2.0, Frame Enable and Write Data
=========================================

1. Changes
----------

Two faults of the 2.0 RTL were mended, and the block was laid out again from
synthesis with the settings of the first 2.0 layout.

* Frame enable. A CTRL.ENABLE write after a frame start split the frame when
  beats of the new frame waited in the lane FIFOs behind the frame-end beats:
  frame_seen was set only by a new acceptance at the ports, so count_enable
  still followed CTRL.ENABLE while the waiting beats left their FIFOs.
  frame_seen is now also set at the frame start when a lane FIFO holds a beat,
  in ``rev2/rtl`` and in ``rtl``.
* Write data (Design Review, finding C8). A hist write cut by hresetn, with a
  bus master that clears HWDATA at its reset, could leave bits of the register
  unknown, since held_wdata took HWDATA at the edge that flipped req_toggle.
  u_ahb now takes HWDATA into write_data, which has no reset, and sends a
  write one hclk cycle later. The OKAY of a write comes in the cycle that
  host_done is seen, so a write keeps the wait states of a read.

The reset cases that assert one reset at a time then showed the property
host_half_after_hist_half failing where hist_rst_n comes just after the
release of hresetn alone. The property looked two hclk edges back where the
sample behind the rise of link_ready was taken three edges back (finding C9),
and it was corrected. Synthesis drops the property, and the netlist is byte
for byte the same.

2. Tests Before and After
-------------------------

Each fault has a test that failed on the RTL or layout before its mend and
passes after it, as the following table gives.

=========================================  ======================================  ==================================
Test                                       Before                                  After
=========================================  ======================================  ==================================
``make frame-enable``, 1.0 and 2.0 RTL     FAIL in all 6 runs: S0 = 10 of 14 and   passed, 6 runs, every frame of the
                                           4 of 14 per slot, 6 of 66 sweep frames  sweep counted whole or not at all
                                           split
Timed hresetn sweep of a write, HWDATA     slow 72 to 112 and fast 56 writes with  slow 360 to 472 none and 1,677 to
cleared by the master (``make              x over the four runs                    1,789 whole, fast 480 to 504 none
sdf-crossing-rev2``, case write)                                                   and 1,419 to 1,443 whole, no x
The same at all 87 clock phases (``make    1,218 (slow) and 609 (fast) with x      slow 4,611 none and 18,821 whole,
sdf-phases-rev2``)                                                                 fast 5,481 none and 15,601 whole,
                                                                                   no x
``make rev2-reset``, gap runs              host_half_after_hist_half failed in 18  passed, 3 runs
                                           of 60 gaps in each of 3 runs
=========================================  ======================================  ==================================

The timed figures before are those of the write case on the layout of the
first 2.0 RTL (commit cf32e49, ``make rev2-handoff`` in a copy of that commit),
run with the bench of this commit, and match the figures of the run record
Timed Simulation of the 2.0 Register Crossing. The phase figures before are
from that record.

The late runs of the write case at slow first left 183 samples of one clock
alignment with 680 or 701 bits of the register block at x on the new layout.
The release of hist_rst_n in the bench's start state missed the recovery time
of u_hist_reset_sync.released, whose input still held the reset value, and the
cell model gave x, which the synchronizer then spread as a reset. The cut now
resolves every flop named released as it resolves the first flops, which gives
the reset value either way, and the runs above come from that cut.

3. Layout
---------

The layout is built by ``make rev2`` from synthesis of the mended ``rev2/rtl``
on the 1.5.1 outline and pins, at eight threads. Its figures against those of
the first 2.0 layout are given in the following table.

==========================  ======================  ======================
Figure                      First 2.0 layout        This layout
==========================  ======================  ======================
Cells, synthesis            36,349                  36,722
Starting utilization        51.14%                  51.28%
Spare cells                 3,328 in 150 groups     3,350 in 151 groups
Global route                no overflow             no overflow
Detailed route              no violation            no violation
ECO stage                   nothing to repair       nothing to repair
Setup, slow, flow           +0.660 ns               +0.890 ns
Hold, fast, flow            +0.020 ns               +0.050 ns
==========================  ======================  ======================

The spare plan took one more group beside the units, since u_ahb and u_cdc
moved.

The project's clock report on the sign-off parasitics of this layout first read
a hist_clk skew of 0.653 ns, over the 0.6 ns target, where the first 2.0 layout
read 0.557 ns. The latest sinks were the 141 registers behind the divide-load
gate of u_post, whose gate buffer the tree builder had hung on
clkbuf_leaf_4_hist_clk 611 um away, so that branch ended 0.1 ns after every
other; the earliest were the clock pins of the counter macros. Three changes
were tried, as the following table gives.

=============================================  =================  ==============================
Change                                         Skew (sign-off)    Result
=============================================  =================  ==============================
Tree built to 0.30 ns (0.35 ns before)         not reached        global route 12 tracks over
Routed tree evened out by the router's own     0.631 ns           insertion raised, kept out
repair, 0.30 ns, two rounds
ECO stage moves the far gate buffer to         0.586 ns           taken, timing unchanged, no
clkbuf_3_2__f_hist_clk, 162 um away                               router or antenna violation
=============================================  =================  ==============================

The ECO stage now moves any clock gate whose driver lies more than
CLOCK_GATE_REACH um away (Specification, section 15.5). A reach of 300 um
moved five gates on the arrivals before the moves, one onto another gate's
buffer, and left 0.870 ns with hold misses, so 2.0 sets 500 um, which takes
the one gate. ``views/rev2/hse.lef`` differs from ``views/eco3/hse.lef`` only in the
antenna areas of the pins and their order.

4. Sign-off
-----------

The release runs were made from a clean checkout of commit e64ae6f. ``make
signoff`` ended with exit status 0 in 108 minutes, and ``signoff run
signoff/hse_rev2.toml --release`` ran beside it and ended in 47 minutes. Both
printed the following line.

::

    SIGNOFF PASS hse_rev2: 32 passed; not applicable: levels, faults

The release runs were made again from a clean checkout of commit d43e237,
after the scan stitch changed for the falling-edge flop of the 1.x crossing
(run record Register Crossing of the 1.x RTL under One Reset, section 7).
``make signoff`` ended with exit status 0 in 96 minutes, and the release run,
in a checkout of its own after ``make rev2-handoff release151-layout``, ended
in 24 minutes. Both printed the line above, the record check held the same 18
figures, and every figure of the table below came out the same.

The run within make signoff included the kit's extra DRC rules, and its DRC
check ended 88 minutes after the run began. The release run leaves them out
for a block of over 10,000 cells. The record check held 18 of 18 figures to
``runs/signoff.csv``, the digest check found the three files of the 1.5.1
layout equal, and every project report passed. The figures of both layouts are
given in the following table.

===================================  ======================  ======================
Figure                               First 2.0 layout        This layout
===================================  ======================  ======================
Setup, hist_clk, slow                +0.660 ns               +0.805 ns
Hold, fast                           +0.020 ns, scan_in[7]   +0.039 ns, scan_in[0]
Scan shift setup, slow               +3.413 ns               +2.650 ns
hist_clk insertion, skew             1.971 ns, 0.557 ns      1.983 ns, 0.586 ns
hclk insertion, skew                 0.472 ns, 0.068 ns      0.450 ns, 0.088 ns
Power, trace workload, typical       32.98 mW                32.64 mW
Static IR drop                       0.054%                  0.055%
Cells, synthesis                     36,349                  36,712
Final utilization                    54.21%                  54.38%
Sampler paths, slow and fast         +3.526 ns, +0.191 ns    +5.098 ns, +0.183 ns
Reset-domain crossings               154,545 in 25 rows      154,680 in 26 rows
Equivalence with release 1.5.1       158 points differ       208 points differ
===================================  ======================  ======================

The synthesis figure of the sign-off counts 36,712 cells, where the flow's own
report of section 3 counts 36,722. The equivalence points that differ are
listed in ``rev2/equiv_expected.txt``. The 50 new ones are the bits of the
write data register, the end of a write in WAIT and frame_seen.

5. Not Run
----------

The timed simulation still runs the slow and fast corners only, with all-late
or all-early delays, and does not model metastability of more than one cycle.
Mutant R34 (held data from HWDATA again) survives the RTL runs and was not
laid out for the timed sweep.
