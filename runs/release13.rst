=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release 1.3
===========

1. Run
------

Release 1.3 was built from a clean clone of commit 637c311 in a new folder
beside the specification's lock, with an empty build folder, and brought to
commit 3f0c6d5, which adds only the recorded figures of the low-power block
(``runs/signoff.csv``) and its layout picture, before any sign-off ran. The
commands were given from the root of the clone, with 8 threads, as follows.

.. code-block:: text

   make -j 3 eco1 hse125-handoff hselp-handoff
   make signoff
   signoff run signoff/hse_lp.toml --release -j 6 --out build/signoff/hse_lp_release

A first start of the first command with a stripped environment was stopped
within a minute, and the build folder was emptied before the one that counts.
The first command, which ``make signoff`` runs itself, built the four
layouts: the 1.0 RTL to GDS and ECO 1 on it, the grade from synthesis at
8.00 ns, and the low-power block from synthesis, each to its hand-off views.
``make signoff`` found them built, signed off the grade in the background, and
signed off hse, hse_eco1 and hse_lp one after the other, each with its views
and the project's reports. It ended after 91 minutes with no failed target.
The release run of the low-power block ran beside it and took 19 minutes.

The final DEF and netlist of each of the four layouts were byte for byte those
of the working folder, and those of 1.0, 1.1 and 1.2 those of the release
build of 1.2. Releases 1.0 to 1.2 therefore build as before.

2. Verdicts
-----------

The verdict lines of the five sign-off runs were as follows.

.. code-block:: text

   make signoff, hse:       SIGNOFF PASS hse: 31 passed; not applicable: frozen, levels, faults
   make signoff, hse_eco1:  SIGNOFF PASS hse_eco1: 32 passed; not applicable: levels, faults
   make signoff, hse_125:   SIGNOFF PASS hse_125: 32 passed; not applicable: levels, faults
   make signoff, hse_lp:    SIGNOFF PASS hse_lp: 32 passed; not applicable: levels, faults
   --release, hse_lp:       SIGNOFF PASS hse_lp: 32 passed; not applicable: levels, faults

The runs of hse_125 and hse_lp within ``make signoff`` ran the kit's main and
extra rules (drc 2,323 s and 2,481 s), and each of the four recorded its 18
figures equal to ``runs/signoff.csv``. The release run left the extra rules out, as a release of this
size allows, and gave the following lines.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 187 s
   PASS  power        4 of 4 items passed, 850 s
   PASS  drc          3 of 3 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 1129 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hits_per_kcycle=3136 bench_sweep_cycles=1024 bench_peak_hits_per_kcycle=4000
   synth_cells=35877 die_area_um2=4.4176e+06 core_area_um2=4.2328e+06 cell_area_um2=9.4925e+05
   wire_length_um=2.8392e+06 power_mw=32.21 period_ns=8.7 setup_slack_ns=0.8796
   hold_slack_ns=0.026125 timed_endpoints=44007 exceptions=12 excepted_endpoints=5522
   max_delays_ns=8.7
   SIGNOFF PASS hse_lp: 32 passed; not applicable: levels, faults

The record checks compared every figure with ``runs/signoff.csv`` and all 18
items agreed. The rebuilt checks held the committed views equal to the ones
that the clean build wrote, and the frozen check held the block's outline,
ports, pins and pin order to the 1.1 final DEF of the same build. The lock
checks passed, since the lock stood beside the clone.

3. Reports
----------

Every report of ``make signoff`` passed on the four layouts. The reports on
the 1.0, 1.1 and 1.2 layouts gave the lines of their earlier release runs (run
records Release 1.0 to Release 1.2) unchanged. The result lines of the reports
on the low-power block's layout were as follows, and equal to those of the
block's run record.

.. code-block:: text

   RESULT abstract: passed, 197 signal pins and the supplies as in the layout, 1022 reserved tracks and the keep-out open
   RESULT hand-off constraints: passed, 2412 slacks of 6 scenes agree
   RESULT clock trunks: passed, 387 trunk nets of 1651 clock nets on Metal4 to Metal5 apart from 156.2 um of pin access
   RESULT padding: passed, 30302 padded cells of 40 masters
   RESULT reserved tracks: passed, 95535 Metal5 shapes clear of 1022 reserved tracks
   RESULT keep-out: passed, no cell and none of 1597818 shapes on Metal1 Metal2 Metal3 inside
   RESULT TopMetal2: passed, no shape of the block on TopMetal2 TopVia2
   RESULT clock trees func: passed at slow, typ, fast, hist_clk insertion 1.999 skew 0.555, hclk insertion 0.471 skew 0.071 ns (limits 3.0 and 0.6 ns)
   RESULT utilization: passed, starting 51.03% (stated), final 53.28%
   RESULT reset sim: passed, 1590 samples, 14 reads, hit_ready 1111
   RESULT scan shift: passed, 8 chains, 2346 edges
   RESULT hit latency: passed, worst 6 cycles (limit 7)

4. CI
-----

A fresh clone of commit 1bb85ae, run as ``.ci/run`` with an empty HOME, gave
20 passed and 0 failed in 11.3 minutes while the release runs shared the
machine. The third lane ran the low-power block's lock, design, bench,
coverage and mutants, its gate activity checks with their self-test and the
enable mutants, the unit test of post-processing on both sources, and its flow
through detailed placement.

5. Not Checked
--------------

The release runs did not run the gate timing, clock tree power, idle power and
equivalence reports of the low-power block, whose figures come from the
working folder's layout, which is byte for byte the same. The density rules of
the kit were not run.
