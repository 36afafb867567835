=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

ECO 1, Saturation Interrupt
===========================

1. Change and Start
-------------------

ECO 1 adds IRQ_STATUS and IRQ_ENABLE bit 1, SATURATED (Specification, section
18). It starts from ``build/hse/6_final.odb``, the routed 1.0 database that
``make final`` builds, and ``make eco1`` runs ``eco/eco1/eco1.tcl`` on it with 8
threads. The figures below come from the run on commit 97e7ef1, whose layout
the later commits keep, and from the full sign-off run on that layout
(``signoff run signoff/hse_eco1.toml -j 8``).

2. Runs That Failed
-------------------

Five runs of the script or of sign-off failed before the layout that is kept.

- The chain trace stopped after 474 flops of chain 0. The scan path of
  ``g_lane[0].u_lane_in.column_select`` runs through a pair of inverters that
  the 1.0 repair added, and the trace followed buffers only. It now follows
  buffers and inverter pairs.
- With the flow's hold margin of 0.10 ns, the repair treated 28 endpoints at
  the count RAM data pins (0.061 ns) as violations. It resized four cells there,
  and 24 start cells moved. The repair now aims at the start database's own
  worst hold slack less 5 ps (0.055 ns), so only paths that the change made
  worse are repaired, and no start cell moved since.
- Five new flops took scan enable from nets up to 451 um away, the nearest in
  their trees with fewer than 8 loads, and one clock tap was 268 um long. Taps
  are now limited to 50 um, and a new buffer beside the flop serves beyond
  that (seven such buffers in the kept layout).
- Sign-off could not read the netlist: a gate and its output net had the same
  name (``eco1_address_high``), which Verilog forbids. Output nets now end in
  ``_net``.
- The [frozen] table excepted the fill cells, and the check failed because
  the exception matched no change. Sign-off leaves fill out of the placement
  that it compares, so the exception was removed.

3. Changes to the Layout
------------------------

The script's report (``build/eco1/reports/eco1.rpt``) and the frozen check of
sign-off gave the figures in the following table.

======================================  =========================================
Figure                                  Value
======================================  =========================================
Cells of the change                     42: 35 of logic and 7 tree buffers
cells_added (sign-off)                  51: with 2 fanout and 7 hold buffers
cells_resized (sign-off)                11, by the hold repair
cells_removed, cells_moved (sign-off)   0, 0
nets_rerouted (sign-off)                159
Nets whose pins changed (script)        111
Fill removed and placed again           811 and 806
Scan chains                             1,168 each before, 1,168 to 1,169 after
======================================  =========================================

The hclk flops joined chain 5 in its hclk part, held_saturated and both result
buffer flags joined chain 6, and three hist_clk flops moved to restore the
balance. Two moved 4.7 um and 7.6 um, between neighbouring chain strips. The
third, ``u_slot_buffer.stage_count[938]``, moved from chain 6 to chain 3 with a
scan wire of 301 um, because chains 4 to 7 were already at 1,169.

4. Timing
---------

The script timed every mode and corner on its own extraction before and after
the change. The figures are given in the following table, in ns.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, before   Setup, after    Hold, before    Hold, after
=====  ======  ==============  ==============  ==============  ==============
func   slow    +0.890          +0.890          +0.100          +0.100
func   fast    +3.230          +3.230          +0.060          +0.060
shift  slow    +2.180          +2.070          +0.100          +0.100
shift  fast    +3.960          +3.920          +0.060          +0.060
=====  ======  ==============  ==============  ==============  ==============

Sign-off on the same layout gave setup +0.817 ns and hold +0.039 ns, against
+0.817 ns and +0.041 ns for 1.0. The worst hold path is the one of 1.0, from
scan_in[4] to ``u_slot_buffer.stage_count[1912]`` in func at the fast corner.
The shift setup of +1.848 ns is the path from hist_rst_n to hrdata[0], which
had +1.945 ns in 1.0.

5. Sign-off and Reports
-----------------------

The full sign-off run on that layout passed every check but two. The frozen
check failed on its exception, as section 2 describes, and the record check
had no rows for hse_eco1 yet. After the exception was removed, the run that
recorded the figures (``signoff run signoff/hse_eco1.toml -j 8 --record``, on
commit 695dca1 with the same layout) passed every check. Its result lines
included the following.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  crossings    9 of 9 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  slack        42 of 42 items passed, 191 s
   PASS  frozen       5 of 5 items passed, 214 s
   PASS  lvs          11 of 11 items passed, 613 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hse_eco1: 31 passed; not applicable: levels, faults, record

The project's reports on the ECO layout (``make eco1-reports``) all passed.

.. code-block:: text

   RESULT clock trunks: passed, 318 trunk nets of 1516 clock nets on Metal4 to Metal5 apart from 144.7 um of pin access
   RESULT padding: passed, 33292 padded cells of 41 masters
   RESULT reserved tracks: passed, 83546 Metal5 shapes clear of 1022 reserved tracks
   RESULT keep-out: passed, no cell and none of 1720676 shapes on Metal1 Metal2 Metal3 inside
   RESULT TopMetal2: passed, no shape of the block on TopMetal2 TopVia2
   RESULT clock trees func: passed at slow, typ, fast, hist_clk insertion 1.632 skew 0.458, hclk insertion 0.496 skew 0.076 ns (limits 3.0 and 0.6 ns)
   RESULT utilization: passed, starting 52.22% (target 52%), final 54.14%
   RESULT reset sim: passed, 1590 samples, 14 reads, hit_ready 1111
   RESULT scan shift: passed, 8 chains, 2346 edges
   RESULT hit latency: passed, worst 6 cycles (limit 7)

The clock figures of these reports rest on the reports' own extraction,
because no sign-off parasitics of hse_eco1 were at hand.

6. Not Checked
--------------

The kit's extra DRC rules were not run in this record, as for 1.0. They ran
later on both layouts without a marker (run record Extra DRC Rules). The rtl
check of this run rests on random cycles for 194 of 31,138 compare points. The starting utilization of
the report (52.22%) counts the cells of the patched synthesis, while the
outline is that of 1.0.
