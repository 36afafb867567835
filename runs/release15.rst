=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release 1.5
===========

1. Run
------

Release 1.5 was built from a clean clone of commit 1247286 in a new folder
beside the specification's lock, with an empty build folder. The commands
were given from the root of the clone as follows.

.. code-block:: text

   make signoff
   signoff run signoff/hse_eco3.toml --release -j 2 --out build/signoff/hse_eco3_release

``make signoff`` made the patched source copies and built the 1.0 layout with
ECO 1, the low-power block with the grade, and the spare base side by side,
then ECO 2 and ECO 3 on the base with the views of ECO 3. It then checked the
final DEF and netlist of 1.0 to 1.4 against ``signoff/release_digests.txt``
and ran the sign-off of hse_spare and of hse_eco3 side by side on seven cores
each, each with its views and the project's reports. It started at 02:06
and ended at 03:03, 57 minutes in all (``/usr/bin/time``), with exit status
0. The layouts took about 12 minutes, ECO 3 and its views 5, and each
sign-off lane about 40, most of it the kit's extra DRC rules (drc 2,418 s on
hse_spare and 2,351 s on hse_eco3). The release run of ECO 3 started at
02:18, as soon as its views were built, and took 46 minutes beside the two
lanes.

A first clean run, of commit 7b3118e, ended the same way but for the record
check of hse_eco3, which failed with ``runs/signoff.csv has no row for
hse_eco3``: the rows that the recorded sign-off run had written were committed
only after that commit. Its other results were those below, in 55 minutes
(hse_spare SIGNOFF PASS with 32 checks, the digests and every report passed,
hse_eco3 30 checks passed and constrained open). Commit 1247286 holds the
rows, and adds only the name of the parasitics file to the head of the
timing reports. The later commits hold only documents and records.

2. Verdicts
-----------

The digest check and the verdict lines of the three sign-off runs were as
follows.

.. code-block:: text

   make signoff, digests:    RESULT release digests: passed, 10 files equal those of their releases
   make signoff, hse_spare:  SIGNOFF PASS hse_spare: 32 passed; not applicable: levels, faults
   make signoff, hse_eco3:   SIGNOFF OPEN hse_eco3 (not signed off): 31 passed; open: constrained;
                             not applicable: levels, faults
   --release, hse_eco3:      SIGNOFF FAIL hse_eco3 (not signed off): 31 passed; failed: constrained;
                             not applicable: levels, faults

The record checks compared the figures of each configuration with
``runs/signoff.csv``. The frozen check held ECO 3 to ECO 2 with the base
layers and the layers from Via3 to TopMetal2 (13 of 13 items). The open item
of hse_eco3 is the row of ``signoff/pending``, the missing bound of hresetn
into the hist_clk sampler (run record ECO 3, section 7). The release run
counts it as failed, since a release may leave nothing open, and hse_eco3 is
therefore not signed off.

3. Reports
----------

The project's reports ran on both layouts within ``make signoff`` and all
passed. On ECO 3 they gave the following lines, equal to those of the working
folder.

.. code-block:: text

   RESULT clock trees func: passed at slow, typ, fast, hist_clk insertion 1.758 skew 0.536,
          hclk insertion 0.488 skew 0.070 ns (limits 3.0 and 0.6 ns)
   RESULT spares: passed, 3416 spares in 154 groups, 27 claimed
   RESULT masks: passed, only allowed masks differ: Via1 Metal2 Via2 Metal3 (4 of 34 layers)
   RESULT masks: passed, only allowed masks differ: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4
          Metal5 (8 of 34 layers)
   RESULT reset timing: passed, 270 paths, worst hold slack 0.286 ns, M2 0.579 ns, M2 0.586 ns,
          M2c 0.690 ns, M2c 0.630 ns, M3 0.371 ns (fast, hand-off SPEF)
   RESULT rdc: passed, 153503 crossings in 22 rows, 0 unlisted

The clock-tree figures of hse_spare read the same, 1.758 ns and 0.536 ns for
hist_clk, on its own sign-off SPEF. The final DEF and netlist of hse_spare,
hse_eco2 and hse_eco3 were byte for byte those of the working folder, and the
digest check held those of 1.0 to 1.4 to their releases.

4. Time
-------

``make signoff`` took 57 minutes of wall time for release 1.5, against 105
minutes for the six configurations of release 1.4, and uses 394 minutes of
processor time. The machine has 15 cores and 47 GB, and a reading taken
while the two lanes and the release run went side by side in the first clean
run showed 33 GB in use. ``make signoff-earlier``
still signs off 1.0 to 1.4 in full, as in release 1.4, and was not run here.
