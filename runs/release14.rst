=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release 1.4
===========

1. Run
------

Release 1.4 was built from a clean clone of commit 38c4540 in a new folder
beside the specification's lock, with an empty build folder. The commands
were given from the root of the clone, with 8 threads, as follows.

.. code-block:: text

   make signoff
   signoff run signoff/hse_eco2.toml --release -j 4 --out build/signoff/hse_eco2_release

``make signoff`` made the patched source copies, built the 1.0 layout with
ECO 1, the low-power block and the spare base side by side, and then ran the
three sign-off lanes on five cores each: hse then hse_eco1, hse_lp then the
grade (built in its lane), and hse_spare then ECO 2 (built in its lane), each
with its views and the project's reports. It started at 18:30 and ended at
20:15, 105 minutes in all, with exit status 0. The release run of ECO 2
started as soon as its views were built and took 26 minutes beside the lanes.

A first clean run, of commit 0c9a8f5, was stopped after an hour. Its lanes
started the sign-off of the low-power block and of the base while the first
lane was still signing off 1.0, before it built the 1.1 layout, so their
frozen checks found no start file and failed. Commit 38c4540 builds ECO 1
beside those two layouts before the lanes start.

The later commit 709f702 changes only the self-test of the spare check, which
``make signoff`` does not run, and the later commits hold only documents and
records.

The final DEF and netlist of each of the six layouts were byte for byte those
of the working folder, from which the recorded figures come, and those of 1.0
to 1.3 those of the release build of 1.3. Releases 1.0 to 1.3 therefore build
as before.

2. Verdicts
-----------

The verdict lines of the seven sign-off runs were as follows.

.. code-block:: text

   make signoff, hse:        SIGNOFF PASS hse: 31 passed; not applicable: frozen, levels, faults
   make signoff, hse_eco1:   SIGNOFF PASS hse_eco1: 32 passed; not applicable: levels, faults
   make signoff, hse_lp:     SIGNOFF PASS hse_lp: 32 passed; not applicable: levels, faults
   make signoff, hse_125:    SIGNOFF PASS hse_125: 32 passed; not applicable: levels, faults
   make signoff, hse_spare:  SIGNOFF PASS hse_spare: 32 passed; not applicable: levels, faults
   make signoff, hse_eco2:   SIGNOFF PASS hse_eco2: 32 passed; not applicable: levels, faults
   --release, hse_eco2:      SIGNOFF PASS hse_eco2: 32 passed; not applicable: levels, faults

Each run recorded its 18 figures equal to ``runs/signoff.csv``. The runs of
hse_lp, hse_125, hse_spare and hse_eco2 within ``make signoff`` ran the kit's
main and extra rules (drc 2,425 s on hse_lp, 2,589 s on hse_125, 2,446 s on
hse_spare and 2,602 s on hse_eco2). The
frozen checks held hse_eco1 to the 1.0 layout (5 of 5 items), the grade, the
low-power block and the base to the 1.1 layout (4 of 4), and ECO 2 to the base
with its base layers and the layers from TopVia1 up (9 of 9). The release run
of ECO 2 left the extra rules out, as a release of this size allows, and gave
the following lines.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  crossings    10 of 10 items passed, 301 s
   PASS  lvs          11 of 11 items passed, 678 s
   PASS  slack        42 of 42 items passed, 731 s
   PASS  drc          3 of 3 items passed, 1061 s
   PASS  power        4 of 4 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1435 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hits_per_kcycle=3136 bench_sweep_cycles=1024 bench_peak_hits_per_kcycle=4000
   synth_cells=35790 die_area_um2=4.4176e+06 core_area_um2=4.2328e+06 cell_area_um2=9.8279e+05
   wire_length_um=2.8709e+06 power_mw=32.333 period_ns=8.7 setup_slack_ns=1.0263
   hold_slack_ns=0.041972 timed_endpoints=44127 exceptions=12 excepted_endpoints=5562
   max_delays_ns=8.7
   SIGNOFF PASS hse_eco2: 32 passed; not applicable: levels, faults

The lock checks passed, since the lock stood beside the clone, and the
rebuilt checks held the committed views equal to the ones that the clean
build wrote.

3. Reports
----------

The project's reports ran on each of the six layouts within ``make signoff``
and all passed, the spare check and the mask report on the base and on ECO 2
included. The mask report of the clean build listed Via1 to Metal5, as in the
working folder.

4. Time
-------

``make signoff`` took 1 hour 45 minutes of wall time for the six
configurations (``/usr/bin/time``), with a largest process of 7.2 GB, against
91 minutes for four in release 1.3, when three ran one after the other. The
first phase, the three layouts built side by side, took about 15 minutes, and
each lane then took about 90 minutes, most of it the kit's extra DRC rules of
its configurations. The machine has 15 cores and 47 GB. Samples of the memory in
use, taken about every ten minutes with self-tests of the working folder
running beside the lanes, read at most 40 GB.
