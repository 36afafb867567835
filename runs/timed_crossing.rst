=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Timed Simulation of the Register Crossing at Both Corners
=========================================================

1. Runs
-------

The timed simulation of the register crossing (Specification, section 23.7)
ran on the 1.4 layout (``build/eco2``) and the ECO 3 layout (``build/eco3``)
with the SDF of each layout's sign-off parasitics at slow_1p08V_125C and
fast_1p32V_m40C, from commit a30d781 on the layouts of release 1.5. ``make
-j4 sdf-crossing sdf-mutant-e19 selftest-sdf-crossing`` took 3 min 17 s from
an empty ``build/sdf``, 10.1 CPU minutes, with 16 s to write each SDF. Every
sweep ran with the late and the early SDF delays, and with the first flops of
the synchronizers taking the new or keeping the old value where they sample
inside their window.

2. Faults of the Earlier Bench
------------------------------

Three faults of the release 1.5 bench were found and mended before these
figures. The swap sweep began 2 ns before the edge that raises done_synced,
so HIST_RESET never rose ahead of a pulse, and the gate of F5 went untested.
It now begins 5 ns before the first stage takes the swap. Extended so, ECO 3
failed with status xxx at -20.40 to -20.30 ns, where hist_rst_n reached the
first flop of u_hist_running inside its setup window and the model's x
passed the second flop. First flops now resolve as a metastable flop does,
to the new value in one run and the old one in another. The write sweep then
failed ECO 3 with x in WINDOW[31], because the cell model checks the scan
data pin of u_cdc.held_addr[10] (u_ahb.data_addr[2], which hresetn clears)
although scan_en is 0. Scan data pins are tied low in the cut.

::

  sdf-crossing-eco3-slow: passed, expected clean in 4 runs
  sdf-write-eco2-slow: passed, expected corrupt in 4 runs
  sdf-mutant-e19: killed, 4 of 4 runs fail at slow

3. Results
----------

The hist_rst_n sweeps gave the following figures, with the spread over the
four runs of each.

==========  ======  ===========================  ================  ============  =====
Layout      Corner  Ends of sweep_done_hclk      Partial sets      Idle sets     Time
==========  ======  ===========================  ================  ============  =====
1.4         slow    0.000 to 19.999 ns, moved    89 to 99          0             5 s
1.4         fast    0.000 to 19.999 ns, moved    30 to 34          0             6 s
ECO 3       slow    1.100 to 2.125 ns, 3 ends    0                 0             9 s
ECO 3       fast    0.446 to 0.886 ns, 3 ends    0                 0             11 s
==========  ======  ===========================  ================  ============  =====

The hresetn sweep across a write of WINDOW[31], at eight phases of hist_clk
against hclk on a cut of 5,073 cells that keeps the register block, gave the
following outcomes.

==========  ======  ==============  ==============  ==============  =====
Layout      Corner  None            Whole           Torn            Time
==========  ======  ==============  ==============  ==============  =====
1.4         slow    1,323 to 1,385  773 to 825      193 to 217      22 s
1.4         fast    1,364 to 1,385  733 to 753      108 to 111      20 s
ECO 3       slow    840 to 854      1,289 to 1,341  0               21 s
ECO 3       fast    808 to 848      1,261 to 1,321  0               19 s
==========  ======  ==============  ==============  ==============  =====

1.4 tears the write when hresetn comes 1.4 to 1.8 ns (slow) or 0.5 to 0.6 ns
(fast) before the hist_clk edge at which the register block takes the
request, leaving x in CTRL, FRACTION[0] or [2], WINDOW[30] or WINDOW[31]
(X6). Its expectation was set to a torn write after this first run of the
sweep. ECO 3 drops the write when hresetn comes before a boundary 1.5 to
9.2 ns after the launch and takes it whole after it. Near the launch edge the
host half took part of the request as x at 2 to 10 phases a run, and none of
those writes reached the register block (X7).

The earlier run and this one compare as follows.

================================  ===================  ============================
Figure                            Before               After
================================  ===================  ============================
Corners, delays                   slow, late           slow and fast, late and early
1.4 partial sets, slow, late      99                   99
ECO 3 pulse ends, slow, late      1.137 to 2.125 ns    1.137 to 2.125 ns
Write cut by hresetn              not run              ECO 3 whole or none, 1.4 torn
E19                               survives, not run    killed at slow and fast
================================  ===================  ============================

4. Mutant E19
-------------

Mutant E19 ties the HIST_RESET input of the IRQ_STATUS set gate to 1. From
timing, the hist reset reaches the first flop of u_host_side_reset 1.17 to
1.56 ns after that of u_hist_running at the slow corner and 0.46 to 0.63 ns
at the fast one, so the mutant runs at the slow corner. There 37 to 45 phases
from -21.85 to -20.30 ns set all three bits at an edge at which HIST_RESET
was 1, and ECO 3 set none at the phases it ran. At the fast corner
(E19_CORNER=fast) 27 to 35 phases from -20.70 to -20.15 ns did. All three
bits set is a legal outcome for a swap in flight (Interface Specification,
section 9.1), so the mutant is caught by the F5 check alone. The mutant set
nothing in the idle-pair sweep, since on this layout the host half is
cleared before a cleared done_toggle reaches its synchronizer, by about
0.42 ns at slow and 0.14 ns at fast, an order that no report checks. The
self-test judged each layout by the other's expectation, and all four runs
failed as they must.

5. In make signoff
------------------

make signoff runs the same targets with the hand-off parasitics of both
layouts (``SDF_PARASITICS=handoff``), since the sign-off of ECO 3 rewrites
its own parasitics beside them. On the working folder at commit 79f2388,
``make timed-crossing-lane`` passed every sweep, killed E19 in 4 of 4 runs
and passed the self-test in 4.8 minutes on two cores.

6. Not Run
----------

The typical corner, mixed early and late delays, 79 of the 87 phases of the
two clocks in the write sweep, both resets together, hist_rst_n against a
write and scan mode were not run. Metastability that lasts longer than one
cycle is not modelled.
