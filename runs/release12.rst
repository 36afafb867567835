=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release 1.2
===========

1. Run
------

Release 1.2 was built from a clean clone of commit 357d2fa in a new folder
beside the specification's lock, with an empty build folder. The commands were
given from the root of the clone, with 8 threads, as follows.

.. code-block:: text

   make signoff
   signoff run signoff/hse_125.toml --release -j 8 --out build/signoff/release_125

``make signoff`` first built the three layouts, with two jobs: the 1.0 RTL to
GDS and ECO 1 on it, and beside them the grade from synthesis at 8.00 ns to
its hand-off views. It then signed off hse and hse_eco1 one after the other,
each with its views and the project's reports, while the grade was signed off
and reported beside them, its extra DRC rules included. It ended after 50
minutes with no failed target. The release run of the grade took 14 minutes,
while a CI run of the same project shared the machine.

2. Verdicts
-----------

The verdict lines of the four sign-off runs were as follows.

.. code-block:: text

   make signoff, hse:       SIGNOFF PASS hse: 31 passed; not applicable: frozen, levels, faults
   make signoff, hse_eco1:  SIGNOFF PASS hse_eco1: 32 passed; not applicable: levels, faults
   make signoff, hse_125:   SIGNOFF PASS hse_125: 32 passed; not applicable: levels, faults
   --release, hse_125:      SIGNOFF PASS hse_125: 32 passed; not applicable: levels, faults

The run of hse_125 within ``make signoff`` ran the kit's main and extra rules
(``PASS  drc  3 of 3 items passed, 2348 s``). The release run gave the
following lines.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 253 s
   PASS  drc          3 of 3 items passed, 720 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   figures: bench_hits_per_kcycle=3138 bench_sweep_cycles=1024 bench_peak_hits_per_kcycle=4000
   synth_cells=41214 die_area_um2=4.4176e+06 core_area_um2=4.2328e+06 cell_area_um2=9.8753e+05
   wire_length_um=3.0625e+06 power_mw=51.1 period_ns=8 setup_slack_ns=0.55447
   hold_slack_ns=0.037307 timed_endpoints=43894 exceptions=12 excepted_endpoints=5410
   max_delays_ns=8

The record checks of the three runs in ``make signoff`` and of the release run
compared every figure with ``runs/signoff.csv`` and all 18 items agreed. The
rebuilt checks held the committed views of ``views``, ``views/eco1`` and
``views/hse_125`` equal to the ones that the clean build wrote, and the frozen
check of the grade held its outline, ports, pins and pin order to the 1.1
final DEF of the same build. The lock checks passed, since the lock stood
beside the clone.

3. Reports
----------

Every report of ``make signoff`` passed on the three layouts. The reports on
the 1.0 and 1.1 layouts gave the lines of the release runs of 1.0 and 1.1 (run
records Release 1.0 and Release 1.1) unchanged. The result lines of the
reports on the grade's layout were as follows.

.. code-block:: text

   RESULT abstract: passed, 197 signal pins and the supplies as in the layout, 1022 reserved tracks and the keep-out open
   RESULT hand-off constraints: passed, 2412 slacks of 6 scenes agree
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

4. Layout
---------

The final DEF and netlist of the three layouts in the clean build are byte for
byte those of the working folder, and so are the netlists of the three
syntheses. The 1.0 and 1.1 layouts are therefore those of releases 1.0 and
1.1, although the mode constraints now read the period from a setting that the
grade makes.

5. Not Checked
--------------

The release run leaves the kit's extra DRC rules out, as the note above states,
and the run within ``make signoff`` ran them. The rtl check rested on random
cycles for 194 of 31,123 compare points on hse, 194 of 31,138 on hse_eco1 and
275 of 31,138 on hse_125, all of u_post.product_high. The recorded run of
hse_125, which shared the machine with fewer jobs, had 194. The stage 5_3_eco of each flow ran again in
each make that followed the first one, as in release 1.1, and found nothing to
repair.
