=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Extra DRC Rules
===============

1. Runs
-------

The kit's DRC deck has main rules and extra rules. The sign-off configurations
of releases 1.0 and 1.1 run the main rules only, as a release of this size
allows, so the extra rules had never run on a layout of the block. They were
run once on each of the two layouts with ``make drc-extra``, which writes a copy
of the configuration with extra_rules turned on into ``build/drc_extra`` and
runs only the drc group of the sign-off command on it. The commands were as
follows, side by side on the same machine, each with its own output folder.

.. code-block:: text

   make drc-extra
   make drc-extra DRC_EXTRA_CONFIG=signoff/hse_eco1.toml

The first read the 1.0 layout in ``build/hse`` and the second the 1.1 layout in
``build/eco1``. Both layouts were the ones whose final DEF and netlist the
clean builds of commits 13a9152 and 357d2fa reproduced byte for byte. The
grade's configuration runs the extra rules on every full run, and its recorded
sign-off run is in the run record The 125 MHz Grade.

2. Results
----------

Each run checked the GDS against the database and then ran 862 rules of the
deck, the 590 main rules and the extra ones. The results are given in the
following table.

==========  =====================  ======  ==========  ==================
Layout      Configuration          Rules   Markers     Time
==========  =====================  ======  ==========  ==================
1.0         hse                    862     0           5,394 s (90 min)
1.1         hse_eco1               862     0           5,416 s (90 min)
1.2         hse_125, full run      862     0           2,301 s (38 min)
1.3         hse_lp, full run       862     0           2,135 s (36 min)
==========  =====================  ======  ==========  ==================

The verdict lines of the two runs were as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5394 s
   SIGNOFF PARTIAL hse (not signed off): 1 passed; not run: lock, design, ...

   PASS  drc          3 of 3 items passed, 5416 s
   SIGNOFF PARTIAL hse_eco1 (not signed off): 1 passed; not run: lock, design, ...

PARTIAL is the verdict of every run with ``--only``, and the drc group itself
passed with no marker, so there was nothing to fix. The two runs used 2 cores
each, and the sign-off command then runs the extra rules as one job. The
grade's full run uses 8 cores, across which the command splits the extra rules
into six jobs, which took it 38 minutes.

``make drc-extra`` now gives the command the cores of a full run
(SIGNOFF_CORES, 8). It was not run again on 1.0 and 1.1 after the change,
whose results above stand. The recorded sign-off run of the low-power block,
with the extra rules on 8 cores, took 2,135 s (36 min) for the drc group
(run record The Low-Power Block).

3. Not Checked
--------------

The density rules of the kit were not run on any of the layouts. The macros
are the kit's and were checked as black boxes.
