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
==========  ==========================================================================

Every run first asserts both resets for their minimum length from its start
state. The traffic runs start the block from a random two-state value drawn
from their seed, the others from unknown values. The design's own assertions
are held off for the first 30 ns, because a random reset net that starts low
gives no edge and its flops are cleared only at their first clock edge. Each
run is named by its test, the way its first synchronizer flops resolve and its
seed.

=========================================  ===========================================
Runs                                       First flops
=========================================  ===========================================
traffic-random-1 to traffic-random-4       At random, random start state
latency-early-5, latency-late-6            All at once, all an edge late
latency-random-21, latency-random-22       At random
crossing-early-8, -late-9, -random-10      All at once, all late, at random
swap-early-11, -late-12, -random-13        All at once, all late, at random
=========================================  ===========================================

The checks hold every hist access to one response (OKAY with a value that the
window may hold, or the two-cycle ERROR), none for a transfer cut by hresetn,
and an ERROR for every hist access that starts while HIST_RESET is 1. A write
cut by hresetn may take effect only whole. The manager then drives random
address and data, so a write taken in part shows in WINDOW[31] or in one of
the windows one address bit away, which are read back after every reset.
IRQ_STATUS after a swap holds all of its bits or none, none without a swap and
none set while HIST_RESET is 1, and irq follows IRQ_STATUS and IRQ_ENABLE one
cycle later at every edge.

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
Wait states, first access after hresetn        hclk    7      10     early / late
Wait states, first access after HIST_RESET     hclk    5      9      early / late
Wait states, first access after both           hclk    5      11     random / random
IRQ_STATUS set after the swap edge             hclk    E3     E5     early / late
First swap that sets its bits after hresetn    hist    H1     H2     early / late
=============================================  ======  =====  =====  ========================

The IRQ_STATUS set comes two hist_clk edges after the swap, at the done_toggle
flip, and then at the third or fourth hclk edge after the swap edge, or the
fifth with a late first flop. A swap at the hist_clk edge H1 after hresetn
rises at the block sets its bits where the first flop of the hresetn sampler
resolves at once, and one at H2 or later always does. A swap at H0 or earlier
sets none. The wait states after both resets and after HIST_RESET reach their
least figure only with some first flops late: a late HIST_RESET sampler lets
the first access start nearer to link_ready.

4. Mutants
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
acknowledge, which a timed simulation would show.

5. Run Time
-----------

On 4 cores, ``make rev2-reset`` took 17 s (54 s of processor time),
``make rev2-reset-selftest`` under a second, ``make rev2-mutants`` 5 min 1 s
and ``make rev2-mutants-selftest`` 17 s. The traffic runs take most of the
first, because the random start runs the simulator at its plain pace.

6. Not Covered
--------------

No fault was found in the 2.0 RTL. The traffic test of the first version
could hang at random: a traffic process forked just before a stop read the new
run number and never ended. The bench now takes the number before the fork. The
cases do not run in scan mode, on a netlist or with delays. The greatest wait
states after both resets and the least after HIST_RESET are reached only by
the random latency runs, whose draws mix early and late flops. The figures of
sections 3 and 5 come from ``make rev2-reset`` on the commit that holds this
record, with the bound model.
