=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release 1.1
===========

1. Run
------

Release 1.1 was built from a clean clone of commit f1dab5d in a new folder
beside the specification's lock, with an empty build folder. The commands were
given from the root of the clone, with 8 threads, as follows.

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/hse.toml --release -j 8 --out build/signoff/release
   signoff run signoff/hse_eco1.toml --release -j 8 --out build/signoff/release_eco1

``make signoff`` synthesized the 1.0 RTL, laid it out to GDS, built its
hand-off views, signed off hse and ran the project's reports on its layout. It
then applied the ECO patches, synthesized the patched RTL, ran the ECO script
on the routed 1.0 database, built the views of release 1.1, signed off
hse_eco1 and ran the reports on the ECO layout. It ended with exit code 0
after 47 minutes, while a CI run of the same project shared the machine for
its first 15 minutes. The two release runs took 12 minutes each.

2. Verdicts
-----------

The verdict lines of the four sign-off runs were as follows.

.. code-block:: text

   make signoff, hse:       SIGNOFF PASS hse: 31 passed; not applicable: frozen, levels, faults
   make signoff, hse_eco1:  SIGNOFF PASS hse_eco1: 32 passed; not applicable: levels, faults
   --release, hse:          SIGNOFF PASS hse: 31 passed; not applicable: frozen, levels, faults
   --release, hse_eco1:     SIGNOFF PASS hse_eco1: 32 passed; not applicable: levels, faults

The release run of hse_eco1 also gave the following lines.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 134 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   figures: bench_hits_per_kcycle=3136 bench_sweep_cycles=1024 bench_peak_hits_per_kcycle=4000
   synth_cells=41848 die_area_um2=4.4176e+06 core_area_um2=4.2328e+06 cell_area_um2=9.8536e+05
   wire_length_um=2.9858e+06 power_mw=47.399 period_ns=8.7 setup_slack_ns=0.81664
   hold_slack_ns=0.039013 timed_endpoints=43894 exceptions=12 excepted_endpoints=5410
   max_delays_ns=8.7

The record checks of both release runs compared every figure with
``runs/signoff.csv`` and all 18 items of each agreed. The rebuilt checks held
the committed views of ``views`` and ``views/eco1`` equal to the ones that the
clean build wrote. Both lock checks passed, since the lock stood beside the
clone.

3. Reports
----------

Every report of ``make signoff`` passed on both layouts. The result lines of
the reports on the ECO layout were as follows.

.. code-block:: text

   RESULT abstract: passed, 197 signal pins and the supplies as in the layout, 1022 reserved tracks and the keep-out open
   RESULT hand-off constraints: passed, 2412 slacks of 6 scenes agree
   RESULT clock trunks: passed, 318 trunk nets of 1516 clock nets on Metal4 to Metal5 apart from 144.7 um of pin access
   RESULT padding: passed, 33292 padded cells of 41 masters
   RESULT reserved tracks: passed, 83546 Metal5 shapes clear of 1022 reserved tracks
   RESULT keep-out: passed, no cell and none of 1720676 shapes on Metal1 Metal2 Metal3 inside
   RESULT TopMetal2: passed, no shape of the block on TopMetal2 TopVia2
   RESULT clock trees func: passed at slow, typ, fast, hist_clk insertion 1.697 skew 0.472, hclk insertion 0.509 skew 0.078 ns (limits 3.0 and 0.6 ns)
   RESULT utilization: passed, starting 52.22% (target 52%), final 54.14%
   RESULT reset sim: passed, 1590 samples, 14 reads, hit_ready 1111
   RESULT scan shift: passed, 8 chains, 2346 edges
   RESULT hit latency: passed, worst 6 cycles (limit 7)

The reports on the 1.0 layout gave the lines of release 1.0 (run record Release
1.0) unchanged, and the hit-latency test, new in this release, passed with a
worst of 6 cycles there too.

4. Layout
---------

The final DEF and netlist of both layouts in the clean build are byte for byte
those of the working folder, and so is the netlist of the patched synthesis.

5. Not Checked
--------------

The kit's extra DRC rules were not run, as the note above states. The stage
5_3_eco of the 1.0 flow ran again in each make that followed the first one,
because its database is a copy that keeps the routed database's older time.
Each time it found nothing to repair and left the database as it was.
