=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Revision 2.0, Resets of the Register Crossing
=============================================

1. Cases
--------

The 2.0 RTL orders the resets of the register crossing by cycles: the toggles
are cleared only while both resets are asserted, and each half ends a transfer
that one reset cuts by a handshake through the reset samplers. Its reset cases
are the testbench ``tests/rev2_reset/hse_rev2_reset_tb.sv``, which drives the
block at its ports and checks there, and reads a few nets of the design only
to time the latencies. ``make rev2-reset`` runs the following tests on a copy
of ``rev2/rtl`` (``build/rev2_reset/src``), four at a time on one thread each.
The busfirst and histfirst tests are the traffic test after another start.

==========  ==========================================================================
Test        What it drives
==========  ==========================================================================
traffic     Hits on all four lanes and random window writes, window and result reads
            and LINK_STATUS reads with no gap, through 24 resets: hist_rst_n alone,
            hresetn alone and both in every order of assertion and release, each at
            its minimum length, with a write in the first cycle after the release and
            another in the first cycle after HIST_RESET falls
crossing    A window write or read with a reset asserted 0.3 ns to 170 ns after its
            address phase in steps of 2.13 ns, through the request, its service and
            the acknowledge, for the six kinds of reset of the traffic test
latency     hist_rst_n, hresetn and both, each at 96 phases, with LINK_STATUS read at
            every hclk edge and a write in the first cycle after each reset ends
swap        Swaps of frames that carry SWEEP_DONE, SATURATED and DROPPED, with hresetn
            released up to 60 ns before the swap, hresetn asserted while its bits
            cross, and hist_rst_n asserted around it
busfirst    hresetn alone and then hist_rst_n alone from the start state, each at its
            minimum length, the second asserted 1 ns to 200 ns after the first is
            released, then the traffic test with six resets in mid-traffic
histfirst   As busfirst, with hist_rst_n first
==========  ==========================================================================

Every other run first asserts both resets together for their minimum length
from its start state. The traffic, busfirst and histfirst runs start the block
from a random two-state value drawn from their seed, the others from unknown
values. The design's own assertions are held off for the first 30 ns, because
a random reset net that starts low gives no edge and its flops are cleared only
at their first clock edge, and in the busfirst and histfirst runs until the
second reset is released. Each run is named by its test, the way its first
synchronizer flops resolve and its seed.

=========================================  ===========================================
Runs                                       First flops
=========================================  ===========================================
traffic-random-1 to traffic-random-4       At random, random start state
latency-early-5, latency-late-6            All at once, all an edge late
latency-random-21, latency-random-22       At random
crossing-early-8, -late-9, -random-10      All at once, all late, at random
swap-early-11, -late-12, -random-13        All at once, all late, at random
busfirst-random-31 to -54                  At random, random start state
histfirst-random-61 to -84                 At random, random start state
=========================================  ===========================================

The checks hold every hist access to one response (OKAY with a value that the
window may hold, or the two-cycle ERROR), none for a transfer cut by hresetn,
and an ERROR for every hist access that starts while HIST_RESET is 1. A write
cut by hresetn may take effect only whole. The manager then drives random
address and data, so a write taken in part shows in WINDOW[31] or in one of
the windows one address bit away, which are read back after every reset.
IRQ_STATUS after a swap holds all of its bits or none, none without a swap and
none set while HIST_RESET is 1, and irq follows IRQ_STATUS and IRQ_ENABLE one
cycle later at every edge. After the start resets of a traffic, busfirst or
histfirst run, IRQ_STATUS reads 0 unless a swap came first and IRQ_ENABLE
reads 0, and irq does not rise in the traffic that follows, which ends no
frame.

2. Late First Flops
-------------------

A zero-delay simulation never shows a first synchronizer flop resolving late.
``tests/rev2_reset/hse_sync_late.sv`` binds a model of it into every instance
of hse_sync, hse_reset_sample and hse_reset_sync: where the input of the first
flop changed, or its clear was released, since the last edge, the model holds
the flop at its old value for that edge by a force, so that it takes the new
value an edge later, never (``+sync_late=0``), always (1) or at random (2). The
RTL holds no part of the model. A first version kept it in the RTL under a
macro, which the design check of sign-off fails for its system tasks, and it
did not hold a synchronizer late at the release of its clear, which the bound
model does.

3. Ranges
---------

Each figure is counted in edges of the clock named, from the event given, over
16 phase bins of hclk against hist_clk and both outcomes of every first flop.
A run fails on a figure outside its range, and ``make rev2-reset`` fails unless
some run reaches each end of every range. The ranges stand at the top of the
testbench, and the following table gives them with the figures that the runs
reached.

=============================================  ======  =====  =====  ========================
Figure                                         Clock   Least  Most   Least / most reached in
=============================================  ======  =====  =====  ========================
HIST_RESET rise after hist_rst_n falls         hclk    E2     E3     early / late
HIST_RESET fall after hist_rst_n rises         hclk    E2     E3     early / late
First ERROR cycle of a pending hist access     hclk    E3     E4     early / late
link_ready after the hresetn release edge      hclk    E3     E4     early / late
link_ready after hist_rst_n rises              hclk    E3     E6     early / late
link_ready after the later of both releases    hclk    E3     E7     early / late
Wait states, first write after hresetn         hclk    6      9      early / late
Wait states, first write after HIST_RESET      hclk    5      8      early / late
Wait states, first write after both            hclk    5      10     early / random
IRQ_STATUS set after the swap edge             hclk    E3     E5     early / late
First swap that sets its bits after hresetn    hist    H1     H2     early / late
=============================================  ======  =====  =====  ========================

The IRQ_STATUS set comes two hist_clk edges after the swap, at the done_toggle
flip, and then at the third or fourth hclk edge after the swap edge, or the
fifth with a late first flop. A swap at the hist_clk edge H1 after hresetn
rises at the block sets its bits where the first flop of the hresetn sampler
resolves at once, and one at H2 or later always does. A swap at H0 or earlier
sets none. The most wait states come only where some first flops resolve late,
and the most after both resets only in the runs that draw them at random. A
copy of the latency runs with a read in place of each first write, made at
commit 2672949 outside the project's tests, gave the first read 7 to 10, 5 to
9 and 5 to 11 wait states, with both ends of each range reached.

4. Resets One at a Time
-----------------------

The busfirst and histfirst runs follow the order of the Interface
Specification, section 9.3, with each reset asserted once after power-up
before the first hist access, here one after the other. The port checks start
when hresetn is asserted, and the design's own assertions when the second reset
is released. The toggles of the crossing keep their start state in every run,
because only both resets together clear them. In the busfirst runs the hist
domain keeps its start state through hresetn only where its reset synchronizer
starts released, since one that starts asserted resets the domain at once. The
following table gives the results of ``make rev2-reset``.

===========  ==========================  ======  =====================================  ==============
Runs         Order                       Passed  Hist domain running until hist_rst_n   Time of a run
===========  ==========================  ======  =====================================  ==============
busfirst     hresetn, then hist_rst_n    24/24   6 (seeds 37, 38, 48, 49, 53, 54)       4.8 s
histfirst    hist_rst_n, then hresetn    24/24   none, hist_rst_n comes at 0.1 ns       4.4 s
===========  ==========================  ======  =====================================  ==============

No run counted a swap before hist_rst_n, and IRQ_STATUS read 0 after the start
in all 48. The self-test of ``make rev2-reset-selftest`` runs busfirst-random-31
and histfirst-random-61 again with hresetn left out (``+bus_reset=0``), so that
the bus side keeps its start state, and both must fail. They failed at the first
check after the start::

    FAIL busfirst-random-31: BENCH FAIL 5083.333 ns [busfirst] start: IRQ_STATUS 111 without a swap
    FAIL histfirst-random-61: BENCH FAIL 4903.333 ns [histfirst] start: IRQ_STATUS 110 without a swap

In a trial of seeds 31 to 42 in each order with hresetn left out, every run
failed, at IRQ_STATUS or at IRQ_ENABLE. With hist_rst_n left out instead, 14 of
20 busfirst runs passed, because the hist reset synchronizer that starts
asserted resets the hist domain by itself, so the self-test does not use that
case.

5. Access Before the Second Reset
---------------------------------

``make rev2-reset-outside`` runs a hist write in the first cycle after hresetn
alone, before hist_rst_n has been asserted, from 300 random start states
(seeds 101 to 400), and asserts hist_rst_n 100 hclk cycles after the address
phase. This order is outside the Interface Specification, section 9.3, so the
held writes are counted and not judged, and the runs are judged only by the
other checks of the bench. The target is not part of ``make rev2-reset``, make
signoff or CI. It ended as follows, in 28 s on 4 cores::

    RESULT rev2 reset outside the order: 8 of 300 runs held until hist_rst_n, not judged

The write was held in seeds 121, 234, 261, 273, 274, 323, 337 and 396 and
ended with ERROR after hist_rst_n. In the other 292 it ended OKAY before
hist_rst_n. In the three held runs that were inspected (121, 234, 261), the
hclk half held the request outstanding while busy was 0 in the hist half, so no
acknowledge came. req_taken and ack_toggle keep their start state through
hresetn alone, and only the abandon at hist_rst_n ended the write.

6. Mutants
----------

``rev2/mutants.txt`` lists 32 single changes of the samplers, link resets,
request and done gating, abandon, busy, done_pending, the held loads,
hse_reset_sample, hse_sync, the IRQ_STATUS gate, and a reset of the u_ahb data
registers and of u_regs.rdata. ``make rev2-mutants`` runs each on a copy of the
2.0 RTL against one run of each test (traffic-random-1 from unknown values,
latency-random-21, crossing-random-10, swap-random-13), and against the twelve
runs of the 1.5.1 bench where those pass. It ended ``RESULT rev2 mutants:
passed, 28 of 32 killed, 4 listed survivors`` (87.5%).

Twenty-two were killed by a port check of these cases, and R27 (the saturated
flag taken from the dropped one) only by the 1.5.1 bench, since every swap of
the swap test carries both flags. R08, R12, R13, R19 and R20 were killed only
by the assertions in ``hse_cdc.sv``, so a netlist run of these cases would not
kill them. The survivors and what would kill them are listed in the following
table.

======  ===================================================  =========================================
Mutant  Change                                               Why it survives
======  ===================================================  =========================================
R22     ack_toggle flips on reg_ack without busy             reg_ack never comes outside busy
R26     done_pending cleared by the link reset               The flip it lets through is dropped by
                                                             the IRQ_STATUS gate or sets bits that
                                                             the ports allow
R31     u_ahb data_addr and data_write reset by hresetn      The held fields are loaded at the edge
                                                             of the request, which hresetn stops
R32     u_regs.rdata reset by the hist reset                 A transfer that the reset cuts ends with
                                                             ERROR and returns no data
======  ===================================================  =========================================

R31 and R32 can differ only where a reset meets the edge of a request or an
acknowledge, which a timed simulation would show. The busfirst and histfirst
runs kill none of the four. Each survivor passed all 48 of them in a separate
trial, so the mutant runs and ``rev2/mutants.txt`` are unchanged.

7. Run Time
-----------

The runs of the following table were made on 4 cores, with other work on the
machine (load average about 10 on 15 cores). The previous version of this
record gave 17 s for ``make rev2-reset`` and 5 min 1 s for
``make rev2-mutants``. Under the load of these runs, ``make rev2-reset`` with
its former 14 runs took 38 s.

===========================================  ===========  ==============
Target                                       Wall time    Processor time
===========================================  ===========  ==============
``make rev2-reset`` (62 runs)                58 s         3 min 54 s
``make rev2-reset-selftest``                 5 s          4 s
``make rev2-reset-outside`` (300 runs)       28 s         1 min 25 s
``make rev2-mutants rev2-mutants-selftest``  12 min 14 s  27 min 27 s
===========================================  ===========  ==============

A traffic run takes 12 s, a busfirst run 4.8 s and a histfirst run 4.4 s, run
alone. The random start runs the simulator at its plain pace.

8. Not Covered
--------------

No fault at the ports was found in the 2.0 RTL, but one of its assertions
fails in an allowed reset order, as given below. The traffic test of the first version
could hang at random: a traffic process forked just before a stop read the new
run number and never ended. The bench now takes the number before the fork. The
cases do not run in scan mode, on a netlist or with delays. The greatest wait
states after both resets and the least after HIST_RESET are reached only by
the random latency runs, whose draws mix early and late flops. The figures of
sections 3, 4, 5 and 7 come from the targets named there on the commit that
holds this record, with the bound model, and those of section 6 from
``make rev2-mutants`` on the same commit.

The design's own assertions are held off until the second release in the
busfirst and histfirst runs. In a trial with them on from 30 ns, 11 of the 24
busfirst runs and none of the histfirst runs failed before or during
hist_rst_n: the assertions of hse_sweep_ctrl, hse_lane_in and hse_slot_buffer
where the hist domain runs from its start state, and host_half_after_hist_half
of hse_cdc. That last one also fails from a reset state. In a trial on a reset
block at 60 gaps from 0.3 ns to 81 ns, hist_rst_n asserted 1.7 ns to 37 ns
after the hresetn release let link_ready rise for one cycle after the hist half
had entered reset, at 19 of the gaps. In a second trial with a write in the
first cycle after the release, it failed at 18 gaps, the write ended with
ERROR at every gap, and the windows read back as the bench expected, so the
ports keep their rules. The assertion is stricter than the reset order that
the specification allows, and it stays as it is. No run of ``make rev2-reset``
asserts hist_rst_n that soon after hresetn with the assertions on. The
Integration Notes of that run said that the toggles settle from any start
state within three cycles of each clock, which holds only once both resets
have come, as section 5 shows.
