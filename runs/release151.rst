=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release 1.5.1
=============

1. Run
------

Release 1.5.1 was built from a clean clone of commit 2abe1aa in a new folder
beside the specification's lock, with an empty build folder. The commands
were given from the root of the clone as follows.

.. code-block:: text

   make signoff
   signoff run signoff/hse_eco3.toml --release -j 2 --out build/signoff/hse_eco3_release

``make signoff`` made the patched source copies and built the 1.0 layout with
ECO 1, the low-power block with the grade, and the spare base side by side,
then ECO 2 and ECO 3 on the base with the hand-off views of both. It then
checked the layouts of 1.0 to 1.4 and the two of 1.5.1 against
``signoff/release_digests.txt``, ran the sign-off of hse_spare and of hse_eco3
side by side on seven cores each, each with its views and the project's
reports, and the timed simulation of the crossing beside them on two cores.
It started at 06:13 and ended at 07:12, 58 minutes 49 seconds in all, with
exit status 0 and 407 minutes of processor time. The layouts took about 14
minutes, and ECO 2 and ECO 3 with their views 3. Each sign-off lane took
about 45 minutes, most of it the kit's extra DRC rules (drc 2,438 s on
hse_spare and 2,381 s on hse_eco3). The release run of ECO 3 started at
06:27, as soon as the views were built, and ran beside the lanes.

The commit holds the bound of hresetn into the hist_clk sampler (commit
cf245c6) and the rows of ``runs/signoff.csv`` that the bound changed (commit
1d0ef37), which a full sign-off run of hse_eco3 on the working folder gave:
31 checks passed and the record check failed on exactly those four figures
(exceptions 16 for 14, excepted endpoints 5,506 for 5,504, timed endpoints
44,065 for 44,063, and max_delays_ns 26.4 for 8.7, the sum of the 8.70 ns
crossing bound and the 17.70 ns bound of the sampler). Later commits hold
only documents and records.

2. Verdicts
-----------

The digest check and the verdict lines of the three sign-off runs were as
follows.

.. code-block:: text

   make signoff, digests:    RESULT release digests: passed, 16 files equal those of their releases
   make signoff, hse_spare:  SIGNOFF PASS hse_spare: 32 passed; not applicable: levels, faults
   make signoff, hse_eco3:   SIGNOFF PASS hse_eco3: 32 passed; not applicable: levels, faults
   --release, hse_eco3:      SIGNOFF PASS hse_eco3: 32 passed; not applicable: levels, faults

The record checks held the figures of each configuration to
``runs/signoff.csv`` (18 of 18 items each). The frozen check held ECO 3 to
ECO 2 with the base layers and the layers from Via3 to TopMetal2 (13 of 13
items). The crossings check passed 12 of 12 items on hse_eco3, the bound of
hresetn into the sampler among them, and the constrained and exceptions
checks passed. The release run of hse_eco3 took 49 minutes on two cores
beside the lanes, with the same 32 checks passed. ``signoff/pending`` is
empty, so hse_eco3 is signed off, and with it release 1.5.1.

``make eco3-paths``, run in the release clone after ``make signoff``, gave
the following lines.

.. code-block:: text

   RESULT ECO 3 paths: passed, worst setup slack 7.666 ns at u_ahb.dropped_status$_DFFE_PN0P_/D
   RESULT ECO 3 paths: passed, worst hold slack 0.188 ns at u_ahb.saturated_status$_DFFE_PN0P_/D

The digest check held the final DEF and netlist of 1.0 to 1.4 to their
releases, and the final DEF, netlist and GDS of hse_spare and hse_eco3 to
those of the release 1.5 run (commit 1247286), the GDS by a digest with its
dates masked, 16 files in all.

3. Reports and Timed Simulation
-------------------------------

The project's reports ran on both layouts within ``make signoff`` and all
passed. On ECO 3 they gave the following lines, equal to those of release
1.5.

.. code-block:: text

   RESULT clock trees func: passed at slow, typ, fast, hist_clk insertion 1.758 skew 0.536,
          hclk insertion 0.488 skew 0.070 ns (limits 3.0 and 0.6 ns)
   RESULT spares: passed, 3416 spares in 154 groups, 27 claimed
   RESULT masks: passed, only allowed masks differ: Via1 Metal2 Via2 Metal3 (4 of 34 layers)
   RESULT reset timing: passed, 270 paths, worst hold slack 0.286 ns, M2 0.579 ns, M2 0.586 ns,
          M2c 0.690 ns, M2c 0.630 ns, M3 0.371 ns (fast, hand-off SPEF)
   RESULT reset timing: passed, 313 paths, worst setup slack 3.646 ns, M2 1.501 ns, M2 1.544 ns,
          M2c 1.773 ns, M2c 1.594 ns, M3 0.814 ns (slow, hand-off SPEF)
   RESULT rdc: passed, 153503 crossings in 22 rows, 0 unlisted

The reset timing report now prints both paths of each margin, from which
the table of Specification section 23.7 was taken.

The timed simulation of the crossing ran on the SDF of the hand-off
parasitics of both layouts, at both corners, each sweep in four runs (late
and early delays, first flops resolving to the new or the old value). Every
target passed, E19 was killed in 4 of 4 runs at the slow corner, and the
self-test failed each layout judged by the other's expectation. The sets
under HIST_RESET are judged on ECO 3 alone.

==========  ======  ==========================  ==================  ==================
Layout      Corner  Swap sweep, partial sets    Sets under          Write cut by
                                                HIST_RESET          hresetn, torn
==========  ======  ==========================  ==================  ==================
1.4         slow    89 to 100, runt shown       110 to 130          214 to 215
1.4         fast    30 to 34, runt shown        69 to 145           93 to 97
ECO 3       slow    0                           0                   0
ECO 3       fast    0                           0                   0
==========  ======  ==========================  ==================  ==================

These agree with the run on the sign-off parasitics of release 1.5 (run
record Timed Simulation of the Register Crossing at Both Corners) within the
spread of its four runs, except the torn writes of 1.4, 214 to 215 at slow
and 93 to 97 at fast against 193 to 217 and 108 to 111 there.

4. Time
-------

``make signoff`` took 59 minutes for release 1.5.1 against 57 for release
1.5, with the hand-off views of ECO 2 (3.6 minutes in the working folder) and
the timed lane (4.8 minutes on two cores) added. CI took 12.0 and 17.1
minutes (section 5), within its 25.

5. CI
-----

``.ci/run`` on a fresh clone of commit 2abe1aa with an empty home folder,
started while the release run of hse_eco3 was still going, ended with
``28 passed, 0 failed`` in 12.0 minutes. The new step eco3_mutants (``make
eco3-mutants``, 22 of 23 killed, E19 listed) took 233 s in the lane of
ECO 3, beside the other four lanes. A second run, on a fresh clone of commit
0cfbf07 (the records of this release added), ended with ``28 passed, 0
failed`` in 17.1 minutes, with nothing else running; its floorplan self-test
took 493 s and its mutants of ECO 3 312 s, where the first run took less.
