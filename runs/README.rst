=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Runs
====

1. Results by stage
-------------------

Each run that reached a stage adds a row to the following table. Slacks are
in ns and areas in um2, cells and macros together. Figures of synthesis rest
on ideal clocks and estimated wires, and synthesis does not time hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - Synthesis, first (commit 5d27f7c)
     - -1.71
     - -269.1
     - not timed
     - not routed
     - not routed
     - 2,175,625
   * - Detailed placement without repair (first netlist)
     - -4.72
     - -150,611
     - not timed
     - not routed
     - not routed
     - 2,175,625
   * - Detailed placement with repair (commit 0df868e)
     - +0.72
     - 0.00
     - not timed
     - not routed
     - not routed
     - 2,374,578
   * - Synthesis (commit 934feec)
     - -1.44
     - not recorded
     - not timed
     - not routed
     - not routed
     - 2,184,405
   * - Detailed placement (commit 934feec)
     - +0.31
     - 0.00
     - not timed
     - not routed
     - not routed
     - 2,387,859
   * - Clock tree, slow (commit 934feec)
     - +0.38
     - 0.00
     - +0.100 (fast)
     - not routed
     - not routed
     - not recorded
   * - Global route, slow (commit 934feec)
     - +0.57
     - 0.00
     - +0.100 (fast)
     - 0
     - not routed
     - not recorded
   * - Final, flow timing (commit 934feec)
     - +0.31
     - 0.00
     - +0.050 (fast)
     - 0
     - 0 (router)
     - not recorded
   * - Sign-off full3 (commit 934feec)
     - +0.660
     - 0.00
     - +0.053 (fast)
     - 0
     - 0 (router and DRC deck)
     - 2,426,666
   * - Synthesis, BINS = 8 (commit 9ed2e06)
     - -2.01
     - -225.6
     - not timed
     - not routed
     - not routed
     - 2,066,738
   * - Global route, 100 um channels (run ch100)
     - not recorded
     - not recorded
     - not recorded
     - 2
     - not routed
     - not recorded
   * - Sign-off l1, platform Liberty (commit 868398c)
     - +0.702
     - 0.00
     - +0.074 (fast)
     - 0
     - 0 (router and DRC deck)
     - not recorded
   * - Sign-off l1k, kit Liberty (layout l1)
     - +0.541
     - 0.00
     - +0.061 (fast)
     - 0
     - not run
     - not recorded
   * - Detailed placement (commit 453a44b)
     - +0.84
     - 0.00
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Clock tree, slow (commit 453a44b)
     - +0.70
     - 0.00
     - +0.100 (fast)
     - not routed
     - not routed
     - not recorded
   * - Global route, slow (commit 453a44b)
     - +0.72
     - 0.00
     - +0.100 (fast)
     - 0
     - not routed
     - not recorded
   * - Final, flow timing (commit 453a44b)
     - +0.89
     - 0.00
     - +0.060 (fast)
     - 0
     - 0 (router)
     - not recorded
   * - Sign-off final (commit 453a44b)
     - +0.817
     - 0.00
     - +0.041 (fast)
     - 0
     - 0 (router and DRC deck)
     - 2,290,760
   * - ECO 1, script timing (commit 97e7ef1)
     - +0.89
     - 0.00
     - +0.060 (fast)
     - 0
     - 0 (router)
     - not recorded
   * - ECO 1, sign-off (commit 97e7ef1)
     - +0.817
     - 0.00
     - +0.039 (fast)
     - 0
     - 0 (router and DRC deck)
     - 2,291,535
   * - Grade plan, 1.1 layout at 8.00 ns (make hse125-plan)
     - +0.081
     - 0.00
     - not timed
     - not routed again
     - not checked
     - not recorded
   * - Grade synthesis at 8.00 ns (commit 28de198)
     - -1.65 (estimate)
     - not recorded
     - not timed
     - not routed
     - not routed
     - 2,068,923
   * - Grade detailed placement (commit 28de198)
     - +0.29
     - 0.00
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Grade clock tree, slow (commit 28de198)
     - +0.50
     - 0.00
     - +0.100 (fast)
     - not routed
     - not routed
     - 2,287,418
   * - Grade global route, slow (commit 28de198)
     - +0.55
     - 0.00
     - +0.100 (fast)
     - 0
     - not routed
     - not recorded
   * - Grade final, flow timing (commit 28de198)
     - +0.56
     - 0.00
     - +0.050 (fast)
     - 0
     - 0 (router)
     - 2,293,705
   * - Grade sign-off (layout of commit 28de198)
     - +0.554
     - 0.00
     - +0.037 (fast)
     - 0
     - 0 (router and DRC deck with the extra rules)
     - 2,293,704
   * - Low-power synthesis, first (commit 08bef8f)
     - -1.32 (estimate)
     - not recorded
     - not timed
     - not routed
     - not routed
     - 2,029,230
   * - Low-power detailed placement, first (commit 08bef8f)
     - -0.78 (hist_rst_n to hrdata[0])
     - -2.55
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Low-power synthesis (commit 4119dcd)
     - -0.44 (estimate)
     - not recorded
     - not timed
     - not routed
     - not routed
     - 2,024,299
   * - Low-power detailed placement (commit 4119dcd)
     - +0.74
     - 0.00
     - not timed
     - not routed
     - not routed
     - not recorded
   * - Low-power final, flow timing (commit 4119dcd)
     - +0.89
     - 0.00
     - +0.050 (fast)
     - 0
     - 0 (router)
     - 2,255,132
   * - Low-power sign-off, not recorded (layout of commit 4119dcd)
     - +0.769
     - 0.00
     - +0.029 (fast)
     - 0
     - 0 (router and DRC deck with the extra rules)
     - 2,255,129
   * - Low-power clock tree, slow (commit 45b633f)
     - +0.81
     - 0.00
     - +0.100 (fast)
     - not routed
     - not routed
     - 2,248,539
   * - Low-power global route, slow (commit 45b633f)
     - +0.85
     - 0.00
     - +0.100 (fast)
     - 0
     - not routed
     - not recorded
   * - Low-power final, flow timing (commit 45b633f)
     - +0.94
     - 0.00
     - +0.060 (fast)
     - 0
     - 0 (router)
     - 2,255,408
   * - Low-power sign-off (layout of commit 45b633f)
     - +0.880
     - 0.00
     - +0.026 (fast)
     - 0
     - 0 (router and DRC deck with the extra rules)
     - 2,255,424

   * - Spare-cell base sign-off (layout of commit d22ec2f)
     - +1.026
     - 0.00
     - +0.042 (fast)
     - 0
     - 0 (router and DRC deck with the extra rules)
     - 2,288,973
   * - ECO 2 sign-off (layout of commit 4fa8f75)
     - +1.026
     - 0.00
     - +0.042 (fast)
     - 0
     - 0 (router and DRC deck with the extra rules)
     - 2,288,973
   * - ECO 3, changed nets rerouted whole (first route)
     - +1.060 (final stage)
     - 0.00
     - +0.070 (final stage, fast)
     - 0
     - 0 (router); eight masks changed against ECO 2
     - 2,288,973
   * - ECO 3 sign-off (layout of commit 9f017bb)
     - +1.026
     - 0.00
     - +0.042 (fast)
     - 0
     - 0 (router and DRC deck with the extra rules)
     - 2,288,973
   * - ECO 3 sign-off with the bound of hresetn (same layout, commit cf245c6)
     - +1.026
     - 0.00
     - +0.042 (fast)
     - 0
     - 0 (router and DRC deck with the extra rules)
     - 2,288,973

2. Records
----------

The first synthesis is recorded in First Synthesis, with the instance count,
the choice of BINS and the failing paths. Update Throughput records the
change of bank arbitration that took the trace workload from 2,925 to 3,399
hits per 1,000 cycles. First Full Pass records the first layouts taken to GDS
and through the whole sign-off, and the RTL freeze.
Synthesis at BINS = 8 records the count by unit after the change to eight
bins a sweep cycle. IR Drop against the Chip Grid records the static drop with
the supply entering only at the crossings of the chip's TopMetal2 grid, on the
BINS = 16 layout and on the final one. Closure at BINS = 8 records the layouts
of the BINS = 8 netlist on the frozen outline, each class of violation that
needed work with its cause and fix, and the final layout that sign-off
passed. The file ``signoff.csv`` holds the figures that the sign-off run
recorded on that layout. Release 1.0 records the release run from a clean
checkout. ECO 1 records the saturation interrupt made as a script on the
routed 1.0 database, with its failed tries, the cells and nets that it
changed and the timing before and after. Release 1.1 records the release runs
of both configurations from a clean checkout, and ``signoff.csv`` holds the
figures of hse_eco1 too. The 125 MHz Grade records the plan run on the 1.1
layout, the grade's runs from synthesis with the one that failed, and the
sign-off of the grade, whose figures ``signoff.csv`` holds as well. Extra DRC
Rules records the kit's extra rules on the 1.0 and 1.1 layouts, and Release
1.2 the release runs of the three configurations from a clean checkout. The
Low-Power Block records the runs of the block with its clock gates from the
plan to the recorded sign-off, with the ones that failed, the power before and
after by kind and by unit, and the idle power, and ``signoff.csv`` holds its
figures as well. Release 1.3 records the release runs of the four
configurations from a clean checkout. The Spare-Cell Base records the base of
release 1.4 with its spare cells, the runs that set its pitch, the spares by
kind and their cost against 1.3, and ECO 2 records the dropped-swap flag made
on the spare cells of the routed base, with the runs that failed, the spares
taken, the nets and masks that changed and the timing before and after;
``signoff.csv`` holds the figures of both. Release 1.4 records the release
runs of the six configurations from a clean checkout. ECO 3 records the
reset-domain analysis and its reports on release 1.4 and on ECO 3, the
metal-only change that orders the resets of the register crossing, the runs
that failed, the spares and nets taken, the masks that changed, the timing and
reset margins before and after, and the item left open; ``signoff.csv`` holds
its figures. Release 1.5 records the release run from a clean checkout, with
the layouts of 1.0 to 1.4 held to their digests. Timed Simulation of the
Register Crossing at Both Corners records the sweeps of hist_rst_n and of
hresetn on the 1.4 and ECO 3 layouts at the slow and fast corners, the faults
of the earlier bench and the timed kill of mutant E19. Release 1.5.1 records
the release runs from a clean checkout with hse_eco3 signed off, and the four
rows of ``signoff.csv`` that the bound of hresetn changed. Revision 2.0
records the 2.0 layout from its RTL, the faults met on the way and its first
sign-off run, and ``signoff.csv`` holds its figures. Revision 2.0, Resets of
the Register Crossing records the 2.0 reset cases with their latency ranges and
mutants, Equivalence of the 2.0 RTL with Release 1.5.1 the equivalence run of the two
RTLs, Timed Simulation of the 2.0 Register Crossing the timed runs on the 2.0 layout
with the listed miss C8, and Release 2.0 the release runs from a clean
checkout. Revision 2.0, Placement Checks in CI records the steps that hold the
2.0 placement in CI, with their times and figures and the faster floorplan
check, and Revision 2.0, Crossing Row of the Bus Reset the crossings check
before and after the row of hresetn was limited to its destinations. Register
Crossing of the 1.x RTL under One Reset records the three faults of the 1.x
crossing under a reset of one domain, their tests before and after the mend,
and the 1.0 bench, flow and early sign-off on the mended RTL, and then the
late LINK_STATUS at the fall of HIST_RESET and the read data cleared by
hist_rst_n, with the change of the scan stitch that their mend needed, and
the move of the HIST_RESET synchronizer into a wrapper with the runs that show
the behaviour unchanged.
Revision 2.0, Frame Enable and Write Data records the mends of the frame enable
and of the write data of a hist access, their tests before and after, the new
2.0 layout with the clock gate that its ECO stage moves, and the release runs
of that layout.
