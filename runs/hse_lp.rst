=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

The Low-Power Block
===================

1. Start
--------

The low-power block runs the function of release 1.1 at 115 MHz with 68 clock
gates (Specification, section 20). ``make hselp`` copies the 1.1 sources into
``build/hse_lp/src``, applies ``lowpower/hse_lp_rtl.patch`` after the patch of
ECO 1, and runs the whole flow from synthesis into ``build/hse_lp`` with 8
threads and the settings of ``lowpower/hse_lp_config.mk``. The outline, the
pin plan and the macro places come from the same frozen settings as in 1.0.
The layout of this record is the one that ``make hselp`` built from commit
45b633f. Its picture is ``runs/hse_lp_layout.png``.

.. image:: hse_lp_layout.png
   :width: 600

2. Runs
-------

The runs that decided something are given in the following table, in order.
Runs 1 to 3 are described in section 3.

=====  ==============================================  ===============================================
Run    Change                                          Result
=====  ==============================================  ===============================================
Plan   Gate activity of the patched RTL on the         68 gates, 6,976 registers behind them, clocked
       workload run (``make gate-activity``)           in 10.05% of their cycles; expected power about
                                                       32.8 mW (Specification, section 20.8)
1      The patch on the 1.1 RTL and the flow of 1.0    Synthesis 36,368 cells; placement -0.78 ns on
                                                       hist_rst_n to hrdata[0]; the clock tree stage
                                                       stopped on a result macro clocked after its
                                                       writers
2      Reset bypass as a kit multiplexer, one leaf     Synthesis 35,887 cells; final +0.89 ns; sign-off
       driver for the result pair                      passed 31 checks at 32.51 mW, all but the
                                                       record, which had no row yet; the project's
                                                       clock report read 0.625 ns of skew
3      Tree built to 0.35 ns of skew                   Clock report 0.570 ns; one tree buffer left
                                                       without a load, which the trunk report could
                                                       not read
4      Every buffer that drives nothing removed up     Final +0.94 ns, clock report 0.548 ns; the
       the chain                                       recorded sign-off run of section 6
=====  ==============================================  ===============================================

Synthesis of the patched RTL gave 35,887 cells of 2,024,299 um2, against
41,858 cells of 2,074,450 um2 for the 1.1 sources. The gates take the place of
the hold multiplexers of about 2,600 registers. The starting utilization on
the 1.1 outline is 51.03%, which the utilization report states as measured,
since the outline was derived from the 1.0 netlist.

The stage figures of run 4 from the flow's own reports are given in the
following table, in ns.

====================  =============  =============  ===========  ===================
Stage                 Setup, slow    Hold, slow     Hold, fast   Other
====================  =============  =============  ===========  ===================
Detailed placement    +0.74          not timed      not timed    ideal clocks
Clock tree            +0.81          +0.14          +0.10        skew 0.312 ns (tree)
Global route          +0.85          +0.20          +0.10        overflow 0
Final                 +0.94          +0.15          +0.06        router 0, antenna 0
====================  =============  =============  ===========  ===================

3. Runs That Failed
-------------------

- Run 1 placed with -0.78 ns on a path from hist_rst_n to hrdata[0], which
  the crossing bound of 8.70 ns and the bus output delay of 8.0 ns leave
  0.7 ns. Synthesis had merged the scan bypass of the hclk reset synchronizer
  with the reset of its flops into hist_rst_n AND (released OR scan_mode),
  which is right in every state that the asynchronous reset allows but is a
  path in func, where the multiplexer it replaced had none. The bypass is now
  a kit multiplexer in the low-power patch, which the case analysis of
  scan_mode cuts in func.
- The clock tree stage of run 1 stopped on the flow's own check: result macro
  1 hung a level below result macro 0 and was clocked 0.036 ns (slow) and
  0.075 ns (fast) after pct_head, which drives it. Both clock pins now share
  one leaf driver (``flow/result_leaf.tcl``, under RESULT_SHARED_LEAF).
- Run 2 passed every check of sign-off but the record, which had no row yet,
  but the project's clock report on the extracted layout, with the 5% derate,
  read 0.625 ns of hist_clk skew, from the clock pin of counter macro 6
  (1.205 ns) to the slot buffer's gated delay line (1.830 ns). The tree had
  been built to -max_skew 0.40 ns, and the tree builder reported 0.555 ns by
  the timer with derates. Clock tree stages on the placed layout of run 2 gave
  the following (the rows of 0.40 and 0.35 ns at 4 threads), and 0.35 ns was
  taken. Its whole flow at 8 threads then read 0.561 ns in the report.

  ========  =================  ====================  ===================
  Limit     Skew by the timer  Macro lead, fast      Result
  ========  =================  ====================  ===================
  0.40 ns   0.555 ns           +0.059 ns             0.625 ns in report
  0.35 ns   0.498 ns           +0.051 ns             taken
  0.30 ns   0.406 ns           -0.016 ns             lead check fails
  ========  =================  ====================  ===================

  At 0.30 ns the sweep address registers of sweep control arrive ahead of a
  counter macro at the fast corner.
- Run 3 removed the leaf buffer of the moved result macro, but not the buffer
  above it, which then drove nothing. Sign-off passed that layout, but the
  trunk report stopped on a trunk net without wiring. The step now removes
  every buffer up the chain that drives nothing and fails on any clock net
  with a driver and no load.
- A report target named the final netlist as a prerequisite and was run with
  BUILD=build/hse_lp from the top make, which rebuilt the 1.0 RTL into
  ``build/hse_lp``. ``make hselp`` rebuilt the low-power layout, whose final
  DEF came out byte for byte as before. The power reports now read a layout as
  it stands and run through the hselp targets.
- The first idle power run of the low-power netlist stopped in the power
  tool on a real variable of the SRAM models with a fraction in its value. The
  dump now leaves real variables out, and the 1.1 figure did not change.

4. Power
--------

The sign-off power check of the recorded run (trace workload, func, typical
corner, hist_clk 8.70 ns) gives 32.21 mW against 47.40 mW for 1.1, 32% less,
and 5.79 mW below the goal of 38.0 mW. By kind it compares with 1.1 as in the
following table, in mW.

=================  ========  ========  ========
Kind               1.1       1.3       Change
=================  ========  ========  ========
Sequential         27.09     15.74     -11.35
Clock tree         10.61     6.78      -3.83
Macros             7.30      7.30      0.00
Combinational      2.41      2.39      -0.02
Leakage            0.01      0.01      0.00
Total              47.40     32.21     -15.19
=================  ========  ========  ========

The registers of each unit draw the power of the next table
(``scripts/power_units.py`` on the two sign-off runs), in mW. The gated units
lost 87% to 95% of their register power, and the ungated ones are unchanged.
The 68 gates draw 0.12 mW together.

==================  =========  ========  ========
Unit                Registers  1.1       1.3
==================  =========  ========  ========
Bank pipes          1,464      7.54      7.58
Register block      1,027      4.95      0.26
Slot buffer         4,427      3.40      3.41
Sweep pass 2        562        2.64      0.36
Post-processing     511        2.34      0.19
Sweep pass 1        370        1.73      0.23
Lanes               356        1.71      1.71
Crossbar            180        1.00      0.97
Sweep control       120        0.57      0.22
Result buffer       117        0.50      0.11
Slot mappers        69         0.32      0.31
Crossing            92         0.28      0.28
AHB                 52         0.10      0.10
==================  =========  ========  ========

The hist_clk tree, above and below the gates, is given in the following table
(``make hselp-clock-tree-power`` and the same on the 1.1 layout). The tree above
the gates lost half of its cells and 9 of its 10 mW went with them, while the
branches below the gates, which are closed in nine cycles of ten, grew to
1,225 cells and draw 1.40 mW.

==========  =================  ======  =====  =========  ========
Release     Part               Sinks   Cells  Wire, mm   mW
==========  =================  ======  =====  =========  ========
1.1         Above the gates    4,870   830    108.3      9.61
1.1         Below the gate     4,395   666    67.6       0.86
1.3         Above the gates    2,288   405    67.8       5.27
1.3         Below the gates    6,977   1,225  145.7      1.40
==========  =================  ======  =====  =========  ========

The plan expected about 32.8 mW (Specification, section 20.8): 11.6 mW from
the registers and about 3 mW from the tree. The registers gave 11.35 mW and the
tree 3.83 mW.

The idle power, with the block enabled, both clocks running and no hits or
sweeps, is given in the following table (``make idle-power`` on each final
netlist with its typical sign-off SPEF: a 2,000-cycle window of the bench
``tests/idle_power/hse_idle_tb.sv`` at hist_clk 8.70 ns and hclk 20 ns,
typical corner, activity file ``idle.vcd`` of the run, every pin annotated).

=================  ========  ========
Group, mW          1.1       1.3
=================  ========  ========
Clock network      9.75      5.50
Sequential         24.15     11.42
Combinational      0.005     0.004
Macros             0.003     0.003
Total              33.90     16.93
=================  ========  ========

Idle, no gated group loads, so the block draws half of what 1.1 draws. The
free registers and the tree above the gates draw the rest.

The static IR drop with the supplies at the 254 VDD and 255 VSS points where
the chip's TopMetal2 straps cross the block's TopMetal1 pins is 0.067% on both
rails (limit 3%), against 0.047% in 1.0. The points are those of 1.1.

5. Timing
---------

The recorded sign-off run timed every mode and corner. Its worst slacks are
given in the following table, in ns.

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   slow    +0.880  +0.180
func   typ     +2.757  +0.099
func   fast    +3.380  +0.026
shift  slow    +3.701  +0.180
shift  typ     +4.298  +0.099
shift  fast    +4.617  +0.026
=====  ======  ======  ======

The worst setup path is the percentile limit of sweep pass 2, from limit_step
to limit[23], with +0.880 ns. The five worst register groups, timed on the hand-off
parasitics at the slow corner with the block's own near-path script
(``scripts/near_paths.tcl``, which reads them 0.10 ns worse than sign-off), are
given in the following table. Each is the logic of one cycle, and none changed
from 1.1 but for the gates in front of their registers.

=============================  ======  ==================================================
Group                          Slack   Path
=============================  ======  ==================================================
u_sweep_pass2.limit            +0.778  limit_step through the limit multiply
u_post.mean_remainder          +0.801  product_s0 through the divide step
u_sweep_pass1.s1               +0.815  moment1 through the S1 subtraction
g_lane[*].u_slot_map.out_bank  +0.897  column_select through the window compare
u_post.root_remainder          +0.924  root_radicand through the trial subtractions
=============================  ======  ==================================================

The worst enable path into a gate is that of the sweep setup gate, from
u_xbar.req_valid[1] through the sweep start decision (AND of the four frame
ends and NOR of about 28 busy flags), with +3.189 ns of setup at the slow
corner; the gate's clock leads its 64 registers by 0.585 ns
(``make hselp-gate-timing``). The worst enable hold is +0.329 ns at the fast
corner, on the divide step gate of post-processing.

The worst hold path is new: u_post.out_sigma[13] into A_DIN[61] of result
macro 1 at the fast corner, with +0.026 ns after the 0.05 ns hold uncertainty
of hist_clk. out_sigma sits behind the divide step gate. In the final stage
the result macros' clock leads its earliest writer by 0.067 ns at the fast
corner, and the macro's hold time takes most of that. In 1.1 the worst hold was
the scan input path with +0.039 ns.

The clock report (``make hselp-reports``, on the sign-off parasitics, with the
5% derate) gives the trees in the following table, in ns.

========  ======  ======  ======  =====
Clock     Corner  Min     Max     Skew
========  ======  ======  ======  =====
hist_clk  slow    1.444   1.999   0.555
hist_clk  fast    0.624   0.876   0.253
hclk      slow    0.400   0.471   0.071
hclk      fast    0.158   0.195   0.038
========  ======  ======  ======  =====

The latest sinks are those of the slot buffer's gated delay line and the
earliest are the counter macros' clock pins. The final stage's clock report
puts the macros 0.147 ns ahead of the registers that drive them at the slow
corner and 0.040 ns at the fast corner.

6. Sign-off and Reports
-----------------------

The full sign-off run that recorded the block's figures
(``signoff run signoff/hse_lp.toml -j 8 --record``, on commit 45b633f with the
layout of run 4) passed every check in 35.7 minutes. The drc check ran the
kit's main and extra rules, 862 in all, on 8 cores and found no marker. Its
result lines included the following.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  crossings    9 of 9 items passed, 158 s
   PASS  frozen       4 of 4 items passed, 166 s
   PASS  power        4 of 4 items passed, 518 s
   PASS  lvs          11 of 11 items passed, 541 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 725 s
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hse_lp: 31 passed; not applicable: levels, faults, record

The goals check holds power_mw (32.21 mW) under 38.0 mW. The mutation check
caught 28 of 30 mutants and 18 of 20 control mutants (section 7). The project's
reports on the block's layout (``make hselp-reports``) all passed.

.. code-block:: text

   RESULT clock trunks: passed, 387 trunk nets of 1651 clock nets on Metal4 to Metal5 apart from 156.2 um of pin access
   RESULT padding: passed, 30302 padded cells of 40 masters
   RESULT reserved tracks: passed, 95535 Metal5 shapes clear of 1022 reserved tracks
   RESULT keep-out: passed, no cell and none of 1597818 shapes on Metal1 Metal2 Metal3 inside
   RESULT TopMetal2: passed, no shape of the block on TopMetal2 TopVia2
   RESULT clock trees func: passed at slow, typ, fast, hist_clk insertion 1.999 skew 0.555, hclk insertion 0.471 skew 0.071 ns (limits 3.0 and 0.6 ns)
   RESULT utilization: passed, starting 51.03% (stated), final 53.28%
   RESULT reset sim: passed, 1590 samples, 14 reads, hit_ready 1111
   RESULT scan shift: passed, 8 chains, 2346 edges
   RESULT hit latency: passed, worst 6 cycles (limit 7)

The trunk report also found every one of the 68 gates fed by a trunk net.
Besides the sign-off's equiv and rtl checks, the equivalence checker proved
the final netlist equal to the patched RTL with scan_en at 0
(``make hselp-equiv EQ_NETLIST=build/hse_lp/final.v``: EQUIVALENT, exit 0, in
69 s), as it did for the placed netlist. The hand-off checks of ``make hselp-handoff`` passed with 197 signal pins in the
abstract and 2,412 slacks of 6 scenes in agreement.

7. Verification of the Gates
----------------------------

The testbench of 1.1 (12 runs) and the hit-latency testbench pass on the
patched RTL unchanged. Because the testbench reads most gated groups only in
the cycle after their load, a gate held open is invisible to it, so the block
has checks of its own, on the workload run with a monitor bound into every
gate (``make gate-activity``).

- Each gate's enable share must stay below a bound from its function
  (``lowpower/gate_bounds.txt``). Its self-test holds the gates of the
  counters' high halves open, which the testbench passes and the bounds catch.
- Each gated group must hold while its load, as the 1.1 RTL states it, is off
  (``tests/gate_activity/hse_gate_hold.sv``). Its self-test holds the first
  gate of sweep pass 1 open, which the hold check catches.
- ``make gate-mutants`` runs 36 single changes of the enables through both.
  27 are killed. Of the other nine, four are killed by runs of the testbench
  other than the workload one (the review ran all twelve), three drop the
  reset term that only a two-state start needs, one is equivalent (the result
  queue never holds two entries) and one needs 65,536 waveform ends in a
  frame. The list gives the reason of each.

The sign-off mutation check left four mutants alive: u_post.root_next[33]
stuck at 0, u_cdc.busy held at 1, the deferred-swap flag without its reset and
u_cdc.u_ack_sync.q without its reset. The first gets a unit testbench of
post-processing (``make post-unit``, 438 vectors from the model), which catches
it on the 1.0 and the low-power sources. The second and third survive 1.0 and
1.1 too (Specification, section 17). The fourth is the output flop of the
acknowledge synchronizer, which then keeps its start value through the reset
and takes the cleared input flop at the first hclk edge after it. No request
can be outstanding before that edge, so no port can show it. It is a sample of
the check that differs from that of 1.1, not a change of the crossing, and it
is listed as a weakness.

8. Not Checked
--------------

The rtl check rests on 20,000 random cycles for 196 of 31,138 compare points of
u_post.product_high, as for 1.0 to 1.2. The density rules of the kit were not
run. No run of the locked testbench writes FRACTION in mid-sweep, which only
the hold check of the sweep setup gate covers.
