=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

The 125 MHz Grade
=================

1. Start
--------

The grade runs the function of release 1.1 with hist_clk at 8.00 ns
(Specification, section 19). ``make hse125`` copies the 1.1 sources into
``build/hse_125/src`` and runs the whole flow from synthesis into
``build/hse_125`` with 8 threads, with the grade's constraints and the settings
of ``grade/hse_125_config.mk``. The outline, the pin plan and the macro places
come from the same frozen settings as in 1.0. The layout of this record is the
one that ``make hse125`` built from the flow of commit 28de198, which later
commits keep. Its picture is ``runs/hse125_layout.png``.

.. image:: hse125_layout.png
   :width: 600

2. Runs
-------

The runs that decided something are given in the following table, in order.

=====  ==============================================  ===============================================
Run    Change                                          Result
=====  ==============================================  ===============================================
Plan   The routed 1.1 layout timed at 8.00 ns          No violation, worst +0.081 ns on
       (``make hse125-plan``)                          u_sweep_pass1.moment2, 41 register groups
                                                       within 0.8 ns, capture path +0.200 ns behind a
                                                       0.351 ns repair buffer
1      Synthesis at 8.00 ns and the flow of 1.0 with   Placement +0.29 ns (ideal clocks), tree +0.50
       the capture registers moved to their A_DOUT     ns, global route +0.55 ns with no overflow,
       pins after global placement                     detailed route with no violation, final
                                                       +0.56 ns at the slow corner; the ECO stage
                                                       found nothing to repair
=====  ==============================================  ===============================================

Synthesis at 8.00 ns gave 41,224 cells of 2,068,923 um2, against 41,858 cells
of 2,074,450 um2 for the 1.1 sources at 8.70 ns. The starting utilization on
the 1.1 outline is 52.09% (``make hse125-report-util`` on the placed DEF, and
the utilization report of the final layout). No change to the RTL was needed,
so the grade has no patch of its own.

The stage figures of run 1 from the flow's own reports are given in the
following table, in ns.

====================  =============  =============  ===========  ==============
Stage                 Setup, slow    Hold, slow     Hold, fast   Other
====================  =============  =============  ===========  ==============
Detailed placement    +0.29          not timed      not timed    ideal clocks
Clock tree            +0.50          +0.14          +0.10
Global route          +0.55          +0.14          +0.10        overflow 0
Final                 +0.56          +0.09          +0.05        router 0, antenna 0
====================  =============  =============  ===========  ==============

The testbench of 1.1 could not run at 8.00 ns at first. Run test=reset_ahb
fixed its release windows in ns, and window 4 was 0.5 ns wide at 8.00 ns, while
the phase of hist_clk against hclk only moves in steps of 4 ns there. The ECO 1
testbench patch now counts each window as one hist_clk cycle from the hclk edge
that takes the release (commit a44b94d). All twelve runs of the bench passed at
8.70 ns and at 8.00 ns, and the completing write was placed in each window as
the following table gives, in ns after the release edge.

======  =====================  =====================  ==========
Window  8.70 ns: range, write  8.00 ns: range, write  Both bits
======  =====================  =====================  ==========
0       -6.1 to 2.6, 0.3       -4.0 to 4.0, -1.3      lost
1       2.6 to 11.3, 9.7       4.0 to 12.0, 10.7      lost
2       11.3 to 20.0, 13.0     12.0 to 20.0, 18.7     lost
3       20.0 to 28.7, 28.5     20.0 to 28.0, 26.7     lost
4       28.7 to 37.4, 31.8     28.0 to 36.0, 34.7     set
5       37.4 to 46.1, 44.7     36.0 to 44.0, 42.7     set
6       46.1 to 54.8, 48.0     44.0 to 52.0, 50.7     set
======  =====================  =====================  ==========

A copy of the bench with window 3 narrowed to 0.5 ns, which no frame start can
reach, failed as it must: "hresetn released in window 3: no frame start puts
the completing write 27.5 to 28.0 ns after the release edge".

3. Runs That Failed
-------------------

- The first placement of the grade placed the 1.0 netlist. The top Makefile
  exports NETLIST and NETLIST_SDC, which flow/flow.mk sets with ``?=``, so the
  grade's own make inherited those of build/hse. It was stopped during the
  power grid, and the grade's make now passes both.
- The first full sign-off run failed bench, gatesim and mutants on run
  test=reset_ahb ("hresetn released in window 4: no frame start puts the
  completing write there"). The grade's sources had been copied before the 1.1
  testbench patch derived its release windows from both periods. After
  ``make hse125-src`` copied the patched testbench, the bench passed 16 of 16,
  and the run below passed every check.

4. Timing
---------

The sign-off run below timed every mode and corner. Its worst slacks are given
in the following table, in ns.

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   slow    +0.554  +0.108
func   typ     +2.297  +0.085
func   fast    +2.814  +0.037
shift  slow    +2.996  +0.108
shift  typ     +3.583  +0.085
shift  fast    +3.902  +0.037
=====  ======  ======  ======

hclk has +8.250 ns of setup at the slow corner and +0.126 ns of hold at the
fast corner (``scripts/clock_slacks.tcl`` on the sign-off database).

The five worst setup paths are the read paths of counter macro 6 into its
capture registers cap_data[28], [29], [27], [26] and [30], with +0.554 to
+0.559 ns. Each is the macro's clock-to-output of 6.921 ns (derated), a wire
of 0.006 pF to the register beside the pin, and a setup time of 0.324 ns. The
path needs 7.45 ns, against the 7.53 ns that section 19.6 of the
Specification derives with a setup time of about 0.36 ns. In the 1.1 layout
the capture registers had +0.200 ns at 8.00 ns, behind a repair buffer. The next groups by the grade's own
``make hse125-near`` are u_sweep_pass1.s2 (+0.554 ns there), sweep pass 2
(local_sum +0.609 ns) and the pass-1 group moments (+0.611 ns). The moment
accumulator itself has +0.796 ns against +0.081 ns in the 1.1 layout.

The worst hold path is the one of 1.0 and 1.1, from scan_in[4] to the scan
input of ``u_slot_buffer.stage_count[1938]`` in func at the fast corner, with
+0.037 ns. In func the scan ports have a minimum input delay of 0, so the path
is a port, its buffer and the SCD pin, and it holds the 0.05 ns hold
uncertainty of hist_clk.

The clock report (``make hse125-reports``, on the sign-off parasitics) gives
the trees in the following table, in ns.

========  ======  ======  ======  =====
Clock     Corner  Min     Max     Skew
========  ======  ======  ======  =====
hist_clk  slow    1.132   1.641   0.509
hist_clk  fast    0.504   0.756   0.253
hclk      slow    0.426   0.493   0.067
hclk      fast    0.183   0.216   0.032
========  ======  ======  ======  =====

The final stage's clock report puts the counter macros' A_CLK 0.18 ns ahead
of the register arrivals at the slow corner and 0.07 ns ahead at the fast
corner, the order that section 19.4 of the Specification asks for. On the worst
read path A_CLK arrives at 1.280 ns and the capture register at 1.298 ns.

5. Power and IR Drop
--------------------

The power on the trace workload (run test=workload with hist_clk at 8.00 ns, mode
func, typical corner) is 51.1 mW, against 47.40 mW for 1.1 at 8.70 ns, about
the ratio of the clock rates. The static IR drop with the supplies at the 254
VDD and 255 VSS points where the chip's TopMetal2 straps cross the block's
TopMetal1 pins is 0.058% on VDD and 0.057% on VSS (limit 3%), against 0.047%
in 1.0. The points are those of 1.1, since the outline and the grid are the
same.

6. Sign-off and Reports
-----------------------

The full sign-off run that recorded the grade's figures
(``signoff run signoff/hse_125.toml -j 8 --record``, on commit 339dd7b with the
layout of run 1, and the grade's locked limits file that commit 2761921 then
committed) passed every check in 38.5 minutes. The drc check ran the
kit's main and extra rules, 862 in all, and found no marker. Its result lines
included the following.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  frozen       4 of 4 items passed, 128 s
   PASS  crossings    9 of 9 items passed, 137 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  slack        42 of 42 items passed, 152 s
   PASS  lvs          11 of 11 items passed, 526 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 781 s
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hse_125: 31 passed; not applicable: levels, faults, record

The project's reports on the grade's layout (``make hse125-reports``) all
passed.

.. code-block:: text

   RESULT clock trunks: passed, 246 trunk nets of 1441 clock nets on Metal4 to Metal5 apart from 136.7 um of pin access
   RESULT padding: passed, 33474 padded cells of 42 masters
   RESULT reserved tracks: passed, 92378 Metal5 shapes clear of 1022 reserved tracks
   RESULT keep-out: passed, no cell and none of 1736808 shapes on Metal1 Metal2 Metal3 inside
   RESULT TopMetal2: passed, no shape of the block on TopMetal2 TopVia2
   RESULT clock trees func: passed at slow, typ, fast, hist_clk insertion 1.641 skew 0.509, hclk insertion 0.493 skew 0.067 ns (limits 3.0 and 0.6 ns)
   RESULT utilization: passed, starting 52.09% (target 52%), final 54.19%
   RESULT reset sim: passed, 1590 samples, 14 reads, hit_ready 1111
   RESULT scan shift: passed, 8 chains, 2346 edges
   RESULT hit latency: passed, worst 6 cycles (limit 7)

The hand-off checks of ``make hse125-handoff`` passed with 197 signal pins in
the abstract and 2,412 slacks of 6 scenes in agreement.

7. Not Checked
--------------

The rtl check rests on 20,000 random cycles for 194 of 31,138 compare points
(u_post.product_high), as for 1.0 and 1.1. The two mutants that survive the
testbench of 1.0 and 1.1 survive here too (u_cdc.busy held at 1, the
deferred-swap flag without its reset); the Specification (section 17) gives
the argument. The density rules of the kit were not run, as for 1.0 and 1.1.
