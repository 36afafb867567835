=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

ECO 3, Reset Order of the Register Crossing
===========================================

1. Change and Start
-------------------

ECO 3 orders the resets of the register crossing so that no reset changes a
register of the other domain without a clock (Specification, section 23). It
is a metal-only change on the routed ECO 2 layout
(``build/eco2/6_final.odb``, run record ECO 2). ``make eco3`` applies
``eco/eco3/rtl.patch`` and ``eco/eco3/tb.patch`` to a copy of the ECO 2
sources, synthesizes the patched RTL into ``build/eco3/synth``, and runs three
stages with 8 threads: the netlist edit (``eco/eco3/eco3.tcl``), the route of
the changed nets with every other net held and four nets of ECO 2 kept
(``eco/metal_route.tcl`` with ``eco/metal_keep.tcl``), and the final session
(``eco/eco_final.tcl``). The three stages take under a minute, and the
hand-off views five. The figures below come from the layout that these stages
built from commit 9f017bb, from the project's reports on it, and from the
sign-off run that recorded the figures of hse_eco3 (``signoff run
signoff/hse_eco3.toml -j 8 --record``). Its picture is
``runs/eco3_layout.png``; at this scale it shows the base.

2. Analysis on Release 1.4
--------------------------

The reset-domain report (``make rdc-1.4``, on ``build/eco2/final.v``) ended
``RESULT rdc: FAIL, 153417 crossings in 24 rows, 107 unlisted, 305 against
their scheme``. Among its rows are the four crossings of the register
crossing that the analysis named (X1, X2, X5 and X6 of the Specification,
section 23.3), for example::

  FAIL scheme a does not hold: under hist_rst_n async via u_cdc.u_host_side_reset:
       u_cdc.u_done_sync (q) -> u_ahb (dropped_status, irq_status, saturated_status)
  FAIL scheme a does not hold: under hresetn async via u_cdc.u_host_side_reset:
       u_cdc (held_addr, held_wdata, held_write) -> u_regs (request_addr, request_wdata, request_write)
  FAIL scheme a does not hold: under hresetn sync hclk via u_cdc.host_reset_q > u_cdc.u_hist_side_reset:
       u_cdc.u_req_sync (q) -> u_regs (request_addr, request_valid, request_wdata, request_write)

It also lists held_rdata into u_ahb.read_data (X3). The reset timing report
(``make reset-timing RESET_TIMING_BUILD=build/eco2``) fails M3 on 1.4, where
hresetn reaches the hist half only through host_reset_q, and the depth check,
since hist_reset_seen there reaches none of the IRQ_STATUS registers.

The timed simulation (``make sdf-crossing-eco2``, SDF of the sign-off SPEF at
the slow corner with the clear arcs enabled, on a cut of 942 cells) showed the
runt of review finding D1. With a swap in flight, hist_rst_n cut
sweep_done_hclk at phases that moved its end, in pulses of 0.239 ns up to a
cycle, and 99 phases left the three status bits partly set or unknown. With an
idle synchronizer pair at 1, the two flops cleared 21 ps apart, which the
xor2 filtered, so no bit was set there.

3. Runs That Failed
-------------------

Six runs of the stages or of sign-off failed before the layout that is kept.

- A route stopped with DRT-0073: the output of spare_g079_inv_1 had no access
  point under the held wires. The spare is listed in
  ``eco/eco3/spare_exclude.txt``, and the edit takes the next inverter.
- The first route rerouted every changed net whole, and the mask report
  against ECO 2 listed all eight masks from Via1 to Metal5, because four nets
  of ECO 2 that gain or lose a load run on Metal4 and Metal5. The routing
  stage now keeps their wires, cuts back the stubs of removed pins and routes
  only the new branches on Metal1 to Metal3 (review finding A4), and the
  masks against ECO 2 fell to four.
- Adding the constraints of ECO 3 under ``constraints/`` changed the stamps
  of every layout of 1.0 to 1.4, whose flow reads that folder by wildcard. The
  run of the base was stopped, the files moved to ``eco/eco3``, and ``make
  spare`` rebuilt the stopped stages byte for byte (final DEF and database
  equal to the copies taken before).
- The first sign-off run failed crossings and constrained: the entry for
  hresetn as a reset made every load of the port a crossing, and the path
  into the hist_clk sampler had no bound. The second failed the SDC limits
  with a bound of 17.7 ns, which counts the 9.0 ns bus input delay (limit
  8.70 ns). A third constraint, a hist_clk input delay on hresetn with the
  bound from hist_clk, left the hclk path unbounded and broke hold at the bus
  unit (-0.617 ns). The kept constraint is a false path with its reason, and
  the item stands in ``signoff/pending`` (section 7).
- An earlier sign-off run was stopped when the layout was rebuilt under it.

4. Spares, Nets and Masks
-------------------------

The edit (``build/eco3/reports/eco3.rpt``) took the spares and tree nets of
the following table.

=============================  ======================  =========  ==========
Function                       Spare or net            Kind       Distance
=============================  ======================  =========  ==========
held_rdata_one_0               spare_g079_inv_0        inv        10.3 um
held_rdata_one_1               spare_g153_inv_0        inv        51.6 um
held_rdata_one_2               spare_g153_inv_1        inv        31.0 um
held_rdata_one_3               spare_g149_inv_0        inv        134.6 um
sweep_set_n                    spare_g069_nand2_1      nand2      25.2 um
sweep_set                      spare_g069_inv_0        inv        14.2 um
u_host_side_reset, D           _06826_                 tree net   52.9 um
u_hist_side_reset, D           net4950 (hresetn)       tree net   77.5 um
u_hist_side_reset, RESET_B     _06431_                 tree net   13.4 um
=============================  ======================  =========  ==========

No spare flop was taken, so the hist_clk spare and the six hclk spares beside
the crossing stay free. The four sampler flops are those of the 1.4
synchronizers and keep their clocks and scan pins, so the chains keep
7 x 1,172 and 1 x 1,173 flops. The spare check of the layout counts 3,416
spares in the places of the base, 27 of them claimed by ECO 2 and ECO 3.

The edit changed the pins of 25 nets. Four of them kept their wires: _06431_
and _06826_ gained pins (branches of 24.8 and 64.1 um), _26518_, the
sweep-done pulse, lost three loads and gained one (14 of its 22 pieces cut,
branch of 117.9 um), and net6371 lost a load (5 pieces cut). A Metal4 piece
of 34.9 um on _26518_ now leads to no load; it stays on the driver's net,
since its removal would change Metal4 and Via3. The route held every other
net, had no violation of the router and no antenna, and kept every change on
Metal1 to Metal3. The mask reports list the following layers as different,
and every other layer of the 34 in the GDS files as the same.

=====================  ==========================================
Against                Masks that differ
=====================  ==========================================
ECO 2 (release 1.4)    Via1, Metal2, Via2, Metal3
The spare-cell base    Via1, Metal2, Via2, Metal3, Via3, Metal4,
                       Via4, Metal5 (those of ECO 2)
=====================  ==========================================

The frozen check of sign-off gave cells_added, cells_removed, cells_moved
and cells_resized 0 and nets_rerouted 25 against the goal of 50, and held the
base layers, ports, pins, pin order, outline and the layers from Via3 to
TopMetal2 to ECO 2.

5. Timing
---------

The sign-off slacks of ECO 2 (run record ECO 2) and of ECO 3 are given in the
following table, in ns. The worst paths of every mode and corner lie outside
the change.

=====  =======  ===============  ===============  ===============  ===============
Mode   Corner   Setup, ECO 2     Setup, ECO 3     Hold, ECO 2      Hold, ECO 3
=====  =======  ===============  ===============  ===============  ===============
func   slow     +1.026           +1.026           +0.206           +0.206
func   typ      +2.889           +2.889           +0.130           +0.130
func   fast     +3.450           +3.450           +0.042           +0.042
shift  slow     +3.665           +3.622           +0.206           +0.206
shift  typ      +4.279           +4.252           +0.130           +0.130
shift  fast     +4.600           +4.585           +0.042           +0.042
=====  =======  ===============  ===============  ===============  ===============

The worst setup path is the read of counter macro 2, and the worst hold
+0.042 ns from scan_in[5] into the first flop of chain 5, as in the base
(run record ECO 2). Shift setup is 43 ps lower at the slow corner than in ECO 2: its worst
path is now the recovery check from hresetn through the scan bypass of the
hist half's reset to u_cdc.u_req_sync.stage, whose reset nets the change
rewired. The paths of the change (``make eco3-paths``, hand-off
parasitics) into the three IRQ_STATUS registers through sweep_set have
+7.666 ns of setup at the slow corner and +0.188 ns of hold at the fast
corner.

The reset timing report (``make reset-timing``, hand-off SPEF of each corner)
timed every path from the three samplers through the clear arcs of the
halves, with the figures of the following table.

=========================================  ==================  ==================
Figure                                     Slow, setup         Fast, hold
=========================================  ==================  ==================
Paths from the samplers                    313                 270
Worst slack                                +3.646 ns           +0.286 ns
M2, sweep done and acknowledge             +1.501, +1.544 ns   +0.579, +0.586 ns
M2c, sweep done and acknowledge            +1.773, +1.594 ns   +0.690, +0.630 ns
M3                                         +0.814 ns           +0.371 ns
=========================================  ==================  ==================

The worst setup path through a clear arc runs from u_hist_side_reset through
the clear of u_req_sync.q to the enable of held_rdata[9], and the worst hold
is the removal of the host half's reset at held_addr[4]. M3 is the smallest
margin: a request that hresetn cuts reaches the host half's capture flops
0.367 ns after hresetn at the fast corner, and the hist_clk sampler sees the
port 0.360 ns after it, so the order rests on the 0.729 ns from req_toggle to
the first flop of u_req_sync. M2c is bound by the clear of u_regs.rdata into
held_rdata and of u_result_buf.sweep_saturated into held_saturated, behind
2.4 ns of the hist_rst_sync_n tree. The depth check passed: hist_reset_seen
reaches irq_status, saturated_status, dropped_status and the transfer state
through logic alone.

6. Reports and Timed Simulation
-------------------------------

The reset-domain report on the final netlist (``make rdc``) ended ``RESULT
rdc: passed, 153503 crossings in 22 rows, 0 unlisted``, and on the
synthesized netlist of the patched RTL it passes as well, with 21 rows. The
timed simulation (``make sdf-crossing-eco3``, on a cut of 943 cells) found
no pulse whose end the reset phase moves and no partial status set: every
pulse of sweep_done_hclk ended 1.137 to 2.125 ns after an hclk edge, launched
by the clock, and no status bit was set without a whole swap.

The project's reports on the layout (``make eco3-reports``, the clock trees
on the sign-off SPEF) all passed: trunks (409 trunk nets of 1,655 clock nets,
145.7 um of pin access), padding (32,178 cells of 41 masters), reserved
Metal5 tracks (85,828 shapes clear), keep-out (none of 1,634,971 shapes),
TopMetal2 (no shape), clock trees (hist_clk insertion 1.758 ns and skew
0.536 ns, hclk 0.488 ns and 0.070 ns at the slow corner), utilization
(final 54.08%), reset simulation, scan shift of the eight chains, hit latency
(6 cycles), the spare check (27 claimed), both mask reports, the reset
timing report and the reset-domain report. The first pass of these reports
failed the reset timing report, which found no arrival of hresetn at the
sampler under the false path of the ECO 3 constraints; commit 7b3118e lifts
that exception for the margins, as for the others.

7. Sign-Off
-----------

The recorded sign-off run ended ``SIGNOFF OPEN hse_eco3 (not signed off): 30
passed; open: constrained; not applicable: levels, faults, record``. The
figures that differ from ECO 2 are the change's own: the ECO synthesis has
36,015 cells, the bench covers 99.8% of lines and 99.5% of branches, and the
mutation check caught 93.3% and 90.0%. Power is 32.33 mW, and static IR drop
0.058%. DRC with the extra rules found no marker, and LVS, antenna,
equivalence with the ECO synthesis and with the patched RTL, crossings,
frozen, rebuilt and the gate-level simulations passed.

The item in ``signoff/pending`` is the crossing of hresetn into the first
flop of u_hist_side_reset. The check wants a bound of at most 8.70 ns, which
counts the 9.0 ns bus input delay of hresetn that the specification's port
budget sets, on a path of 1.4 ns. Sampling behind the hclk register
host_reset_q, as release 1.4 does, meets the bound, but hresetn reaches that
register 0.360 ns after the port at the fast corner, and a request that the
reset cuts reaches the host half 0.367 ns after it, 0.124 ns short of the
0.131 ns window, so the order of X7 would not hold on this layout.

8. Self-Tests and What Was Not Run
----------------------------------

The self-tests of the new reports failed their spoiled inputs as they must:
``make selftest-rdc`` (a host half reset moved back to the AND of the ports,
held_rdata's reset moved back, a truncated netlist), ``make
selftest-reset-timing`` (early derates that break hold, M2 and M2c, an
uncertainty near the period), ``make selftest-sdf-crossing`` (1.4 judged
clean), ``make selftest-release-digests`` (a changed and a missing digest)
and ``make eco3-mutants-selftest``.

The timed simulation ran at the slow corner only, on a cut with
held_saturated and held_dropped forced to 1 and the swap made by forcing
u_result_buf.sweep_done for one hist_clk cycle. Three mutants of the ECO 3
logic survive the bench, each with its reason in ``eco/eco3/mutants.txt``;
the gate of F5 among them can only be shown by a timing simulation, which
the timed run does not sweep for that mutant. The density rules of the kit
were not run.
