=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Revision 2.0, Placement Checks in CI
====================================

1. Steps
--------

The 2.0 lane of CI ended at the flow through detailed placement, so the 2.0
placement was not proved against its RTL, its constraints were not read by
the early sign-off, and the floorplan check ran on the 1.0 placement alone.
The lane now holds the 2.0 placement as the layout lane holds that of 1.0.
Each check runs in the revision's own build (``build/rev2``), so it reads the
2.0 settings, the 2.0 floorplan plan and the spare plan.

The steps were run one after another from an empty ``build/rev2`` on the
content of commit de297ac, with ``THREADS=6`` and ``SIGNOFF_CORES=6``, after
``make rev2-src`` (3 s). CI gives them eight threads. Their times and results
are given in the following table.

.. list-table::
   :header-rows: 1

   * - CI step
     - Command
     - Time
     - Result
   * - rev2_flow
     - ``make rev2-place``
     - 38 s
     - Synthesis (36,359 cells) to detailed placement
   * - rev2_placed_equiv
     - ``make rev2-equiv``
     - 21 s
     - Placed netlist equivalent to the 2.0 RTL
   * - rev2_early
     - ``make rev2-early``
     - 88 s
     - SIGNOFF PARTIAL, sdc, constrained and exceptions passed
   * - rev2_floorplan
     - ``make rev2-check-floorplan``
     - 66 s
     - Floorplan, utilization and spare checks passed
   * - rev2_floorplan_selftest
     - ``make rev2-check-floorplan-selftest``
     - 143 s
     - Every spoiled copy failed, every claimed spare passed

The four new steps add 318 s to the 2.0 lane. The whole of ``make ci`` was not
run, so the effect on its total is not measured.

2. Floorplan Check Time
-----------------------

The first floorplan check on the 2.0 placement took 403 s. Nearly all of it
went to collecting the supply and pin shapes for the keep-out and
reserved-track checks. Every via of the power grid was added with ``concat``,
which copies the whole list, so the time grew with the square of the via
count. The shapes are now added with ``lappend`` in ``flow/grid_checks.tcl``,
which the power grid stage also reads. The findings are unchanged. The times
before and after are given in the following table.

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - Metal shapes (keep-out and reserved tracks)
     - 384 s
     - 14 s
   * - ``make rev2-check-floorplan`` without the spare check
     - 403 s
     - 48 s

The 1.0 floorplan check reads the same file and was not timed again.

3. Figures
----------

The checks printed the following lines on the 2.0 placement::

   utilization: 53.11% (cells 0.9419 mm2, macros 1.3062 mm2, core 4.2328 mm2)
   outline: die 2574.18 x 1716.12 um, core 2533.44 x 1670.76 um
   keep-out: 0 cells inside
   keep-out: 0 shapes or obstructions wrong on Metal1 Metal2 Metal3
   reserved tracks: 56201 Metal5 shapes checked, 0 too near
   chains: lengths 1174 1174 1174 1174 1174 1174 1174 1174
   floorplan check: passed
   RESULT utilization: passed, starting 51.14% (stated), final 53.11%
   RESULT spares: passed, 3328 spares in 150 groups, 0 claimed

The eight chains hold 9,392 flops, which are the 9,364 registers of synthesis
and the 28 spare flops. The starting utilization is stated and not held to
52%, because 2.0 keeps the outline of release 1.5.1. The farthest spare lies
13.92 um from its plan point. The early sign-off timed 43,973 endpoints with
18 exceptions covering 5,332 of them, and the equivalence check proved the
placed netlist equal to the 2.0 RTL.

4. Failures Seen
----------------

The self-test moved a cell into the keep-out and widened the die by 4.8 um,
and the floorplan check failed both with status 1. It added a counter macro
to the netlist, and the utilization report failed it at 54.70%. The spare
check failed a dropped spare, one moved by 150 um, one of another master and
one moved by a site against its base, and passed a claimed and a renamed
spare.

Two further inputs were spoiled once by hand and not kept. With
``SCAN_CHAINS = 4`` added to the 2.0 settings, the flow stitched four chains
and ``make rev2-check-floorplan`` failed with six failures, the first being
``SCAN_CHAINS is 4, not 8``. A copy of the placed netlist with one NAND2 made a
NOR2 failed ``make rev2-equiv`` in 78 s, with a difference at a data input
of a result macro.

5. Not Checked
--------------

The floorplan check holds each port to its edge, not to its position. The
pin positions, pin order and outline of release 1.5.1 are held only by the
frozen check of the full sign-off. The early sign-off reported its lock item
as not applicable in this working copy, and CI runs that item in the 2.0
function step.
