=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release 2.0
===========

1. Run
------

Revision 2.0 was built from a clean clone of commit c3601e8 in a new folder
beside the specification's lock, with an empty build folder and an empty
home. The clone was made while the commit stood under the name e09faaf,
before one earlier commit was split in two, and its tree is the same
(f6d75d5). The commands were given from the root of the clone as follows, the
second as soon as the layouts of 2.0 and of ECO 3 were built.

.. code-block:: text

   make signoff
   signoff run signoff/hse_rev2.toml --release -j 2 --out build/signoff/hse_rev2_release

``make signoff`` made the patched source copies of releases 1.1 to 1.5.1 and
the source folder of 2.0, and built the 1.0 layout with ECO 1, the low-power
block with the grade, the spare-cell base and the 2.0 layout in four lanes,
then ECO 2 and ECO 3 on the base. It then checked the layouts of 1.0 to 1.5.1
against ``signoff/release_digests.txt``, and ran the sign-off of hse_rev2 on
seven cores with its views and the project's reports, the timed simulation of
the 2.0 crossing on two, and the RTL checks of 2.0 one after another on four.
It started at 12:31 and ended at 13:39, 67 minutes 42 seconds in all, with
exit status 0. The layouts took 16 minutes. The sign-off lane took about 50
minutes, most of it the kit's extra DRC rules (drc 2,720 s), with the release
run of hse_rev2 beside it from 12:48 to 13:41 (drc 1,729 s). Both runs beside
each other on fifteen cores account for the hour being passed by some
minutes.

2. Verdicts
-----------

The verdict lines of the runs are given in the following table.

=====================================  =============================================================
Run                                    Verdict
=====================================  =============================================================
``make signoff``                       exit 0 in 67 min 42 s
Release digests                        ``RESULT release digests: passed, 16 files equal those of
                                       their releases``
hse_rev2                               ``SIGNOFF PASS hse_rev2: 32 passed; not applicable: levels,
                                       faults`` (record 18 of 18, frozen 4 of 4)
Reports of hse_rev2                    every one passed (clock trunks, padding, reserved tracks,
                                       keep-out, TopMetal2, clock trees in both modes, utilization,
                                       reset simulation, scan shift, hit latency, spares, rdc, reset
                                       timing at slow and fast)
Timed simulation of the 2.0 crossing   every case passed at slow and fast, the write with HWDATA
                                       cleared by the master held as listed miss C8 in all its runs
                                       and at every phase, its self-test killed 4 of 4
2.0 reset cases                        ``RESULT rev2 reset: passed, 14 runs, both ends of 11 ranges
                                       reached``, self-test passed
2.0 mutants                            ``RESULT rev2 mutants: passed, 28 of 32 killed, 4 listed
                                       survivors``, self-test passed
Equivalence with release 1.5.1         31,347 compare points: 31,189 proven, 158 differing, 0 not
                                       decided, every one expected; self-test passed
``--release`` of hse_rev2              ``SIGNOFF PASS hse_rev2: 32 passed; not applicable: levels,
                                       faults`` in 52 min 17 s, exit 0
=====================================  =============================================================

``signoff/pending`` is empty, and the figures of the sign-off run equal the
rows of ``runs/signoff.csv``, which the record check holds.

3. CI
-----

CI ran ``.ci/run`` on a fresh clone of commit c3601e8 (then e09faaf) with an empty home, beside
the release runs: 26 steps passed and none failed in 11 minutes 0 seconds.

4. Not Run
----------

The release runs ran no typical corner in the timed simulation and not every
phase of each of its cases, as its run record gives, and kept the fast hold of
scan_in[7] at +0.020 ns and the skew of hist_clk at 0.557 ns.
