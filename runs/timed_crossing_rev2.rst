=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Timed Simulation of the 2.0 Register Crossing
=============================================

1. Runs
-------

This record holds the runs on the first 2.0 layout. The write data register
of the run record Revision 2.0, Frame Enable and Write Data closes the listed
miss C8 below, and that record gives the runs on the new layout.

The timed simulation of the register crossing (Specification, section 23.7)
was extended to revision 2.0 (Specification, section 24). It ran on the first
2.0 layout, whose final netlist and hand-off parasitics are read from
``SDF_REV2_BUILD`` (default ``build/rev2``) with the functional constraints
that the hand-off writes beside them. The files of this run had the following
digests.

==================================  ============
File                                SHA-256
==================================  ============
final.v                             3b82f858563b
handoff/hse_slow_1p08V_125C.spef    37869e84be41
handoff/hse_fast_1p32V_m40C.spef    4f6d2dedf599
handoff/hse_func.sdc                5c46d2416de9
==================================  ============

An SDF was written at slow_1p08V_125C and fast_1p32V_m40C with the clear arcs
enabled. The crossing cut (u_cdc, u_ahb and u_hist_reset_sync with their clock
and reset trees) holds 956 cells, and the write cut, which adds the register
block, 5,283. Every case ran with the late and the early delays, and with the
first flops taking the new or keeping the old value inside their window. The
toggles req_toggle, done_toggle and ack_toggle sample logic that a reset of
the other side changes at any phase, and each alone decides whether a cut
transfer goes through (section 24.3), so they resolve in the same way. Every
other x stands and fails the run.

``make -j6 sdf-crossing-rev2 sdf-phases-rev2 selftest-sdf-crossing-rev2
sdf-mutant-pending-rev2 sdf-crossing`` took 6 min 50 s from an empty
``build/sdf``, 39.9 CPU minutes with the 1.5.1 sweeps included. The eight 2.0
cases at both corners took 18.1 CPU minutes, so ``make -j2 sdf-crossing-rev2``
fits in about 9 minutes. The sweep at every phase (``sdf-phases-rev2``) took
9.3 CPU minutes more, about 5 minutes on two cores, and the two mutants 2.9.

2. Cases
--------

The swap sweeps place the reset from 5 ns before the hist_clk edge at which
the result buffer takes sweep_done to 90 ns after it, past the edge that sets
IRQ_STATUS. The swap carries all three bits, and a swap without flags before
it leaves the held flags at 0, so a swap that loses them shows as a partial
set. After every reset the bench checks that each toggle equals its copies,
that the link is ready, and that a new swap sets all three bits or a new write
is taken whole. The cases are given in the following table.

===========  ======================  ==============================  ========================================
Case         Reset                   Phases                          Passes when
===========  ======================  ==============================  ========================================
crossing     hist_rst_n, swap in     4 of 87 clock phases, 0.25 ns   No pulse of sweep_done_hclk that the
             flight and idle pair    steps, 0.01 ns at each change   reset phase moves, no partial set, no set
                                                                     under HIST_RESET
both         Both, hresetn at -20,   1 clock phase, 1 ns steps to    Status clear after the release, crossing
             -2.5, 0, 2.5, 20 ns,    50 ns, 0.05 ns at each change   settled, next swap whole
             three release orders
scan         hist_rst_n in scan      2 clock phases, 1 ns steps      HIST_RESET at the next hclk edge, both
             mode, swap in flight                                    halves cleared, crossing settled after
                                                                     an ordinary reset
write        hresetn, master drops   8 clock phases as in 1.5.1      Write whole or none, no x
             HWDATA
holdwrite    hresetn, master holds   8 clock phases                  Write whole or none, no x
             HWDATA
histwrite    hist_rst_n              2 clock phases, 0.5 ns steps    OKAY only when taken whole, never torn
                                                                     before the reset, nothing left or
                                                                     replayed after the release
bothwrite    Both, hresetn at -2.5,  1 clock phase, 1 ns steps       Nothing left or replayed after the
             0, 2.5 ns, three                                        release, next write whole
             release orders
scanwrite    hresetn in scan mode    1 clock phase                   Next write whole after an ordinary reset
phases1 to   hresetn, master drops   All 87 clock phases, late       As write
phases4      HWDATA                  delays and new values only
===========  ======================  ==============================  ========================================

3. Results
----------

The hist_rst_n sweeps gave the following figures, as the spread over the four
runs of each case.

==========  ======  ==========================  ==========  ==========  ============  =====
Case        Corner  Swaps set, dropped          Partial     Set under   Pulse ends    Time
                                                            HIST_RESET
==========  ======  ==========================  ==========  ==========  ============  =====
crossing    slow    986 to 1,010, 786 to 810    0           0           2 fixed       16 s
crossing    fast    962 to 978, 818 to 834      0           0           2 or 3 fixed  14 s
both        slow    0, 959                      0           0           moved         11 s
both        fast    0, 845 to 959               0           0           moved         11 s
scan        slow    120 to 142, 422 to 448      30 to 34    74 to 98    moved         10 s
scan        fast    182 to 192, 396 to 406      10          28 to 34    moved         10 s
==========  ======  ==========================  ==========  ==========  ============  =====

The write sweeps gave the following outcomes.

==========  ======  ===================================================  =========  =====
Case        Corner  Outcomes over the four runs                          Faults     Time
==========  ======  ===================================================  =========  =====
write       slow    424 to 440 none, 1,507 to 1,531 whole, 72 to 112     72 to 112  33 s
                    with x
write       fast    496 none, 1,405 to 1,425 whole, 56 with x            56         26 s
holdwrite   slow    376 to 400 none, 1,611 to 1,635 whole                0          31 s
holdwrite   fast    464 to 488 none, 1,437 to 1,465 whole                0          25 s
histwrite   slow    176 to 200 OKAY whole, 260 ERROR none, 206 to 230    0          15 s
                    ERROR taken then cleared
histwrite   fast    214 to 222 OKAY whole, 223 ERROR none, 181 to 189    0          13 s
                    ERROR taken then cleared
bothwrite   slow    612 cut and cleared, 612 cut and none                0          25 s
bothwrite   fast    612 cut and cleared, 612 cut and none                0          23 s
scanwrite   slow    172 to 177 none, 315 to 320 whole, 11 with x         (0)        13 s
scanwrite   fast    183 to 190 none, 309 to 317 whole, 3 or 4 with x     (0)        12 s
phases      slow    4,611 none, 16,136 whole, 1,218 with x               1,218      282 s
phases      fast    5,394 none, 15,354 whole, 609 with x                 609        275 s
==========  ======  ===================================================  =========  =====

Faults in brackets are recorded but not judged. ERROR taken then cleared is a
write that the register block took in the cycles before hist_rst_n reached
it, which the same reset then cleared, so no port can tell it from ERROR
none. The targets report as follows::

  sdf-crossing-rev2-slow: passed in 4 runs
  sdf-both-rev2-slow: passed in 4 runs
  sdf-scan-rev2-slow: passed in 4 runs
  sdf-write-rev2-slow: FAIL, a run did not pass
  sdf-holdwrite-rev2-slow: passed in 4 runs
  sdf-histwrite-rev2-slow: passed in 4 runs
  sdf-bothwrite-rev2-slow: passed in 4 runs
  sdf-scanwrite-rev2-slow: passed in 4 runs

The fast corner reports the same, and each of the eight parts of the sweep at
every phase fails as write does.

4. Write Data Torn by hresetn
-----------------------------

hresetn that reaches the port 0.21 to 0.54 ns (slow) or 0.07 to 0.17 ns (fast)
before the hclk edge that launches a hist write leaves x in 1 to 21 bits of
WINDOW[31], with no first flop or toggle metastable. At every one of the 87
clock phases the same 14 steps (slow) or 7 steps (fast) of the sweep fail,
because the race lies within hclk::

  bus align 0.05 ns  phase 19.500 ns  ...  launch 20.000  capture 46.150  none
      unknown 21 bits: u_regs.g_window[31].enable u_regs.g_window[31].first[0] ...

The host half loads held_wdata at every idle hclk edge, and the edge that
flips req_toggle loads it for the request. held_write and held_addr come from
u_ahb registers that no reset clears, but held_wdata comes from HWDATA at the
port, and the bench's bus master clears HWDATA with hresetn. HWDATA reaches
held_wdata through two gates, while hresetn reaches req_toggle through the
reset tree, a clear of the u_ahb state and three gates. In that window
req_toggle sees host_req still high and flips, and the request goes out with
its data bits caught mid-change. With a master that holds HWDATA through the
reset (holdwrite) every write is whole or none at both corners. Order R4 of
section 24.3 therefore holds for the address and the direction but not for the
data, unless the master holds HWDATA. The RTL was not changed, and the write
and phases cases stay failing until the order is fixed in the design or the
Interface Specification states that HWDATA must be held.

5. Scan Mode
------------

In scan mode every sampler of the crossing passes its raw reset, so
u_host_link_reset and u_hist_link_reset clear both halves as soon as either
reset is low, and HIST_RESET follows hist_rst_n within the same hclk cycle.
This is the behaviour of release 1.5.1, where u_host_side_reset and
u_hist_side_reset passed hresetn and hist_rst_n. In every scan run both halves
were cleared and HIST_RESET was 1 at the next hclk edge. No reset order holds
then: a swap in flight leaves a runt on sweep_done_hclk, partial or x status
bits, or bits set under HIST_RESET, and hresetn can leave x in a write. An
ordinary reset in functional mode clears all of it, and every following swap
and write was whole.

6. Mutants and Self-Test
------------------------

The self-test (``make selftest-sdf-crossing-rev2``) runs the holdwrite case at
the slow corner on a cut whose held request fields load only with host_req, as
in 1.5.1. It failed in 4 of 4 runs, with x in 662 of the 740 watched register
bits, while the real layout passed the same case.

The mutant with done_pending bypassed (``make sdf-mutant-pending-rev2``)
survives all four runs of the crossing case at the slow corner, so that target
fails and stays listed as a miss. done_toggle still passes two hclk flops
after the held flags change, so the flags had settled at IRQ_STATUS in every
run whether or not done_pending delayed the flip, and no run set the status
in part. A test that counts the hist_clk cycles between the flag load and the
flip of done_toggle would kill it.

7. Release 1.5.1
----------------

The cut script and the cut harness changed, so the sweeps of 1.4 and ECO 3
were rerun in the same command. The write cut of ECO 3 is byte for byte the one
that the earlier script writes, and every verdict is as before::

  sdf-crossing-eco3-slow: passed, expected clean in 4 runs
  sdf-write-eco2-slow: passed, expected corrupt in 4 runs
  sdf-write-eco3-fast: passed, expected clean in 4 runs

8. Not Run
----------

The typical corner, mixed early and late delays, and metastability that lasts
longer than one cycle were not run. The sweep at every phase ran with the late
delays and new first-flop values only. The crossing case ran 4 of the 87 clock
phases, both and bothwrite 1, scan and histwrite 2, scanwrite 1. hresetn
alone against a swap in flight and hist_rst_n in scan mode against a write
were not run. The 2.0 layout was the first one built, and the run must be
repeated on the layout that is released.
