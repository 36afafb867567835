=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

ECO 2, Dropped-Swap Flag
========================

1. Change and Start
-------------------

ECO 2 adds bit 2 of IRQ_STATUS and IRQ_ENABLE, DROPPED (Specification,
section 22), as a metal-only change on the routed spare-cell base
(``build/spare/6_final.odb``, run record The Spare-Cell Base). ``make eco2``
applies ``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch`` to a copy of the 1.3
sources, synthesizes the patched RTL into ``build/eco2/synth``, and runs three
stages with 8 threads: the netlist edit on the spares (``eco/eco2/eco2.tcl``),
the route of the changed nets with every other net held
(``eco/metal_route.tcl``, ``eco/splice_def.py``, ``eco/metal_check.tcl`` and
``eco/metal_compare.py``), and the final session (``eco/eco2/eco2_final.tcl``).
The figures below come from the layout that these stages built from commit
4fa8f75 and from the sign-off run on it that recorded the figures of hse_eco2
(``signoff run signoff/hse_eco2.toml -j 8 --record``). Its picture is
``runs/eco2_layout.png``; at this scale it shows the base.

2. Runs That Failed
-------------------

Five runs of the stages or of sign-off failed before the layout that is kept.

- With the layers from Metal1 to Metal3, the edit stopped on its own check:
  four nets that the change reads had wires on Metal4 and Metal5 in the base
  (!write_valid on both, swap_now, swap_pending and the buffered hwdata[2] on
  Metal4). A new load reroutes such a net whole, so the plan allows the layers
  from Metal1 to Metal5 (Specification, section 22.4).
- Equivalence and the crossing check paired no spare flop with its register
  (four registers of each side without a partner, and an unlisted crossing
  between two spares). The flops now take their registers' instance names
  from the synthesis of the patched RTL, after the changed nets have been
  found, and the comparison with the base maps the names back.
- Equivalence then failed on u_result_buf.drop_seen and hrdata[2]. The edit
  had given the clear of drop_seen priority over its set, which differs from
  the RTL only where a drop and a swap meet and which no reachable state
  holds, and had read the local read select of bit 1 with the wrong polarity.
  The logic now follows the RTL gate by gate.
- The route stopped with DRT-0073: the output of spare_g137_inv_0 had no
  access point under the held wires. The spare is listed in
  ``eco/eco2/spare_exclude.txt`` with that message, and the edit takes the
  next inverter.
- The goals of sign-off allowed no cell added or removed, and the figures
  counted the five renamed flops as removed and added. The base-layer check
  passed, which holds every cell to the master and place of the base, and the
  goals now allow the five (Specification, section 22.4).

3. Spares Taken
---------------

The edit (``build/eco2/reports/eco2.rpt``) took the spares of the following
table, each the free one of its kind nearest the cells that drive its inputs.

=============================  ======================  =========  ==========
Function                       Spare                   Kind       Distance
=============================  ======================  =========  ==========
swap_pending_n                 spare_g137_inv_1        inv        76.4 um
swap_drop                      spare_g142_nor2_1       nor2       51.0 um
swap_now_n                     spare_g058_inv_1        inv        86.8 um
drop_seen_next                 spare_g137_a21o_0       a21o       29.8 um
u_result_buf.drop_seen         spare_g137_hist_flop_0  hist_flop  78.5 um
u_result_buf.sweep_dropped     spare_g139_hist_flop_0  hist_flop  149.1 um
held_dropped_reset (constant)  spare_g129_inv_0        inv        15.2 um
sweep_done_local               spare_g129_xor2_0       xor2       13.7 um
held_dropped_next              spare_g129_mux2_0       mux2       93.1 um
u_cdc.held_dropped             spare_g069_hist_flop_0  hist_flop  40.6 um
dropped_clear_n                spare_g129_nand2_0      nand2      64.7 um
dropped_status_n               spare_g129_a22oi_0      a22oi      14.5 um
dropped_status_next            spare_g129_inv_1        inv        11.2 um
u_ahb.dropped_status           spare_g129_hclk_flop_0  hclk_flop  43.3 um
dropped_enable_n               spare_g069_a22oi_0      a22oi      93.6 um
dropped_enable_next            spare_g069_inv_1        inv        16.5 um
u_ahb.dropped_enable           spare_g069_hclk_flop_0  hclk_flop  82.7 um
irq_next                       spare_g129_a21o_0       a21o       33.6 um
dropped_read_n                 spare_g131_a22oi_0      a22oi      154.9 um
dropped_read                   spare_g131_inv_1        inv        19.8 um
hrdata_2                       spare_g132_a21o_0       a21o       41.2 um
=============================  ======================  =========  ==========

The three hist_clk flops are on free leaves of the hist_clk tree. drop_seen
and sweep_dropped keep the hist reset, and the RESET_B pin of held_dropped
moved to the output of spare_g129_inv_0, whose input stays on its tie net.
The two hclk flops keep hresetn. All five shift in their chains as the base
stitched them, so the chains keep 7 x 1,172 and 1 x 1,173 flops. The spare
check of the ECO layout counts 3,416 spares, 21 of them claimed, all in the
places of the base.

4. Nets and Masks
-----------------

The edit changed the pins of 53 nets: the 16 outputs of the spare gates, the
Q nets of the five flops, 16 nets of the base and 16 tie nets. The route held
48,073 nets with 830,691 shapes, routed the 53 on Metal2 to Metal5 with Via1
access to the pins, with no violation of the router and no antenna, and took
14 s. The compare with the base found 37 nets changed, 16 added and no other
difference. The mask report (``make mask-report``) lists the layers of the
following table as different, and every other layer of the 34 in the two GDS
files as the same, Metal1 and all layers below it included.

=========  ==============  ===========
Layer      Unmatched       XOR, um2
=========  ==============  ===========
Via1       101             2.0
Metal2     619             113.1
Via2       221             6.8
Metal3     571             590.4
Via3       48              1.7
Metal4     129             166.5
Via4       34              1.2
Metal5     59              276.7
=========  ==============  ===========

The frozen check of sign-off gave cells_moved 0, cells_resized 0, cells_added
5 and cells_removed 5 (the renamed flops), nets_rerouted 53 against the goal of
100, and held the base layers, ports, pins, pin order, outline and the layers
TopVia1 to TopMetal2 to the base.

5. Timing
---------

The sign-off slacks of the base (run record The Spare-Cell Base) and of ECO 2
are given in the following table, in ns. Every figure is the same, because
the worst paths of every mode and corner lie outside the change.

=====  =======  ===============  ===============  ===============  ===============
Mode   Corner   Setup, base      Setup, ECO 2     Hold, base       Hold, ECO 2
=====  =======  ===============  ===============  ===============  ===============
func   slow     +1.026           +1.026           +0.206           +0.206
func   typ      +2.889           +2.889           +0.130           +0.130
func   fast     +3.450           +3.450           +0.042           +0.042
shift  slow     +3.665           +3.665           +0.206           +0.206
shift  typ      +4.279           +4.279           +0.130           +0.130
shift  fast     +4.600           +4.600           +0.042           +0.042
=====  =======  ===============  ===============  ===============  ===============

The paths of the change itself (``make eco2-paths``, on the hand-off
parasitics) have at least +3.542 ns of setup at the slow corner, from
u_sweep_pass1.slot_valid through the write decode to drop_seen, and +0.150 ns
of hold at the fast corner, from drop_seen to sweep_dropped, two spare flops
150 um apart on different leaves. The clock gate enables have +2.959 ns of
setup and +0.326 ns of hold (``make gate-timing``), as in the base.

The worst setup path is the read of counter macro 2 in the base. The worst
hold at the fast corner is +0.042 ns from scan_in[5] into the first flop of
chain 5, u_slot_buffer.stage_count[2147], in both modes. The port's budget is
taken from the arrival at u_slot_buffer.stage_count[1962], 0.140 ns ahead of
the capturing flop on another leaf behind the slot buffer's delay-line gate,
so the input buffer's 0.11 ns is most of the margin. The flow's hold repair
kept 0.10 ns there, and extraction took part of it. The worst hold between
registers and macros is +0.057 ns, into the address of counter macro 4 and
into a data input of result macro 0, and release 1.3 had +0.026 ns on the
second kind. Each passes with the 50 ps uncertainty in its slack.

6. Sign-Off
-----------

The recorded sign-off run ended ``SIGNOFF PASS hse_eco2: 31 passed; not
applicable: levels, faults, record``. The figures that differ from the base
are the change's own: the ECO synthesis has 35,790 cells, the bench covers
99.8% of lines and 99.5% of branches, and the mutation check caught 93.3% and
95.0%. Power is 32.33 mW, as for the base, since DROPPED does not switch in
the workload run, and static IR drop is 0.058%. DRC with the extra rules found
no marker, and LVS, antenna, equivalence with the ECO synthesis and with the
patched RTL, crossings, frozen and rebuilt passed. The project's reports
(``make eco2-reports``) all passed: trunks, padding, reserved tracks,
keep-out, TopMetal2, clock trees at each corner (hist_clk insertion 1.758 ns
and skew 0.536 ns at the slow corner), utilization, reset simulation, scan
shift, hit latency, the spare check and the mask report.

7. Self-Tests and What Was Not Run
----------------------------------

``make eco2-selftest-reports`` ran the self-test of every project report on
the ECO 2 layout. Each report failed its spoiled input as it must, the mask
report included, but the self-test of the spare check failed: its claim cases
expected exactly one claimed spare and read the renamed flops without the
base. Commit 709f702 gives it the base layout and expects one claim more than
the layout holds, and ``make selftest-spare-check`` with the ECO 2 layout and
its base then passed all six cases, as it does on the placed and final base.

The glitch test of review finding D9 and the runt test of finding D1 need a
timing simulation with SDF, which is not run (Design Review, section 8). The
eco2-paths report was seen to fail only as a report that could not run, on
the base netlist, which lacks the registers.
