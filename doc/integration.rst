=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Integration Notes
=================

1. Block
--------

Lisieux-HSE is a hard block for the chip top, placed four times, once per
channel. Each copy is a rectangle routed on Metal1 to TopMetal1, with its
supply pins on TopMetal1 and nothing on TopMetal2. It abuts the rasterizer of
its channel on the west edge and reaches the AHB-Lite fabric on the north
edge. The ports and the register map are specified in the Lisieux-HSE
Interface Specification.

.. include:: generated/pins.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

The figures in this document that depend on the layout are generated from the
final DEF (``scripts/pin_table.py`` and ``scripts/tm2_sources.py``). The
others are copied from the reports of the final layout, which is the layout of
commit 453a44b, and name their report. The LEF view gives the same outline.

2. Ports and Edges
------------------

2.1 Budgets
^^^^^^^^^^^

The pin groups and their external timing budgets are given in the following
table. The budgets are the external delays against the clock at the block pin,
and the block meets its share inside the remaining period.

=========================================  =====  ========  ==================================================
Ports                                      Edge   Clock     External budget
=========================================  =====  ========  ==================================================
hist_clk, hist_rst_n                       West   hist_clk  hist_rst_n asynchronous, bounded to 8.70 ns
hit_valid, hit_col, hit_row,               West   hist_clk  Input delay at most 3.9 ns
hit_wave_end, hit_frame_end
hit_ready                                  West   hist_clk  Output delay at most 3.5 ns
hclk, hresetn                              North  hclk      hresetn timed as an AHB input
hsel, haddr, htrans, hwrite, hsize,        North  hclk      Input delay at most 9.0 ns
hready, hwdata
hrdata, hreadyout, hresp, irq              North  hclk      Output delay at most 8.0 ns
scan_en, scan_mode, scan_in, scan_out      South  hist_clk  Shift at 20 MHz, placed west of the keep-out
                                                  and hclk
=========================================  =====  ========  ==================================================

The hit pins are grouped by lane so that the rasterizer can route each lane
straight across the abutment. The minimum input and output delays are 0 ns, so
the rasterizer needs no extra hold delay at the abutment.

2.2 Pin Positions
^^^^^^^^^^^^^^^^^

Every signal pin is a rectangle of 0.20 by 0.80 um that reaches the edge of the
die, and the tables below give its layer and the centre of the rectangle.

.. include:: generated/pins.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

3. Clocks and Resets
--------------------

3.1 Clocks
^^^^^^^^^^

hist_clk runs at 115 MHz (8.70 ns) and hclk at 50 MHz (20.0 ns), asynchronous to
each other. Each clock has its own tree inside the block, with an insertion
delay of at most 3.0 ns and a skew of at most 0.6 ns. The chip's tree for
hist_clk must balance the rasterizer's launch registers against that latency,
because the lane budgets are taken at the block pin.

The latencies of the block's trees on the final layout are given in the
following table, as the earliest and the latest arrival at the clock pins of
the registers and macros in the functional mode, with the 5% derates of the
constraints.

==========  ======  ===========  ===========  ===========
Clock       Corner  Min (ns)     Max (ns)     Skew (ns)
==========  ======  ===========  ===========  ===========
hist_clk    slow    1.225        1.697        0.472
hist_clk    typ     0.778        1.111        0.333
hist_clk    fast    0.524        0.775        0.251
hclk        slow    0.435        0.502        0.068
hclk        typ     0.274        0.319        0.045
hclk        fast    0.185        0.218        0.033
==========  ======  ===========  ===========  ===========

The figures are read from the clock report of the project's layout reports
(``make reports``, file ``report_clocks_func.rpt``). It times the final DEF at
the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners, with the parasitics that the sign-off run left or else with its own
extraction. The columns min ns, max ns and skew ns of its rows for mode func
are copied. The figures above come from the release run on commit bdd7b7b,
whose layout equals that of commit 453a44b, and were timed with the
parasitics of its sign-off run. The shift mode report
(``report_clocks_shift.rpt``) gives the same trees with the clock gates held
open, and its figures on that layout equal those of func.

3.2 Resets
^^^^^^^^^^

hist_rst_n may be asserted and released at any time. hresetn must be released
synchronously to hclk, as AHB-Lite requires, because the block uses it directly.
Each reset must be held for at least 16 hclk cycles (320 ns) with both clocks
running. A hist reset alone leaves the AHB side and the interrupt enable as they
are, and an AHB reset alone leaves the histogram running.

4. Rasterizer Rules
-------------------

Each lane must deliver one frame-end beat per frame, also when it carried no
hits. After hist_rst_n the rasterizer must restart all four lanes at a frame
start. A hist reset discards the markers already passed, so a lane that
continued in mid-frame would leave the lanes one frame apart for good. The
rasterizer must also expect hit_ready to stay 0 for about 520 hist_clk cycles
after the reset while the counters are cleared.

5. AHB Bus Rules
----------------

The block accepts word transfers only. Any other size, an unaligned or unmapped
address and a write to the result words receive a two-cycle ERROR response. A
hist register access takes 5 to 7 wait states at the nominal clocks, while the
hclk registers (IRQ_STATUS, IRQ_ENABLE, LINK_STATUS) answer with none. While
LINK_STATUS.HIST_RESET reads 1, a hist access receives an immediate ERROR rather
than stalling the bus, so software must poll LINK_STATUS and STATUS.INIT_BUSY
after a hist reset before it configures the block. irq is an active-high level
from a register in the hclk domain.

6. Physical Rules
-----------------

6.1 Placement
^^^^^^^^^^^^^

A copy is placed unrotated (R0) or mirrored about its vertical axis (MY), so that
Metal5 stays horizontal and TopMetal1 vertical. A mirrored copy has its hit pins
on the east edge and its keep-out at the south-west corner. The die origin of
each copy must lie on the chip's Metal5 track grid, so that the reserved tracks
of section 6.3 are tracks of the chip.

6.2 Keep-Out
^^^^^^^^^^^^

The south-east corner of the block holds a keep-out of 180 by 180 um for the
chip's process monitor, at the position that the outline table of section 1
gives. The block places no cell there and has no shape on Metal1 to Metal3
inside it, rails included. Its Metal4, Metal5 and TopMetal1 wiring, supply
straps included, may pass over the keep-out. The LEF leaves Metal1 to Metal3
free there, and the monitor is reached on those layers across the south or east
edge of the block.

6.3 Metal5 Reserved Tracks
^^^^^^^^^^^^^^^^^^^^^^^^^^

One Metal5 track in four is left empty for the chip's routes. These are the
tracks k = 0 mod 4 of the block's Metal5 track grid, counted from the first
track of the DEF, and each carries an obstruction as wide as a minimum Metal5
wire. The first reserved track, the period and the count are given in the
outline table of section 1. The chip may route minimum-width Metal5 wires on
them across the block, and every Metal5 shape of the block keeps the kit's
spacing to such a wire. The three tracks between two reserved tracks belong to
the block.

6.4 Supply Pins and TopMetal2 Grid
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The supply pins VDD and VSS are vertical TopMetal1 straps, which also carry the
macros' supplies (VDD!, VDDARRAY! and VSS!). They are given in the following
table.

.. include:: generated/pins.rst
   :start-after: .. supply-start
   :end-before: .. supply-end

The block has no shape on TopMetal2, which belongs to the chip. The chip's
TopMetal2 grid reaches the straps through TopVia2, and the static IR drop of
the block is measured with the supply entering only at those crossings. The
grid assumed for that figure is as follows.

- TopMetal2 straps run horizontally, across the TopMetal1 straps, in pairs of a
  VDD strap and a VSS strap above it.
- Each strap is 2.20 um wide and the two straps of a pair are 4.00 um apart,
  the width and spacing that the PDK's LibreLane configuration sets for its
  TopMetal2 straps.
  At 2.20 um a strap stays below the 5.0 um beyond which the kit's rule TM2.bR
  asks for 5.0 um of spacing over a parallel run of more than 50 um, and far
  below the 30 um beyond which TopMetal2 needs slits.
- The pairs are 302.4 um apart, four times the 75.6 um pitch of that
  configuration, so a chip grid of at least this density feeds the block at
  least as well.
- The pairs are centred on the die, and their number is the fewest that a copy
  can meet at this pitch wherever it is placed (the die height divided by the
  pitch, rounded down).
- A crossing counts only where the TopMetal1 strap of the same net lies under
  the full width of the TopMetal2 strap. Such a crossing has room for one
  TopVia2 cut of 0.90 um, with 0.50 um of enclosure on both metals.

The straps of the assumed grid and the TopMetal1 straps that each meets are
given in the following table.

.. include:: generated/tm2_grid.rst

The supply points of the sign-off configuration are these crossings, written
by ``scripts/tm2_sources.py --toml`` from the final DEF. The same script with
``--check`` compares the configuration with the layout and fails where they
differ. A chip grid that lands elsewhere on a copy can be judged by running
the script with its own pitch and first strap (``--pitch``, ``--first-y``) and
the sign-off IR check with the points it writes.

6.5 Static IR Drop
^^^^^^^^^^^^^^^^^^

The block's static IR drop is at most 3% per rail, counted from the TopVia2
crossings of section 6.4 with the power of the workload run at the typical
corner. It is the block's share only. The drop of the chip's grid, its TopVia2
cuts (2.2 ohm each) and its bumps or pads add to it, so the chip must hold
those parts within the rest of its total budget. The figures of the final
layout are given in the following table.

=====  ===========  ===========  =======
Rail   Drop (mV)    Drop (%)     Limit
=====  ===========  ===========  =======
VDD    0.565        0.047        3%
VSS    0.569        0.047        3%
=====  ===========  ===========  =======

The figures come from the sign-off run recorded on the layout of commit
453a44b, with the supply points written from that layout. The power of one
copy in that run is 47.36 mW at 1.20 V.

The run record IR Drop against the Chip Grid gives the figures of an earlier
layout as well, where the drop was below 0.06% on both rails. Nearly all of it lies
below TopMetal1, and moving the grid by 29 um changed it by at most 0.05 mV, so
the position of the grid on a copy matters little.

Where two TopMetal2 lines wider than 5 um run side by side for over 50 um, the
chip keeps 5 um between them (TM2.bR), in its power straps and rings too. The
TopMetal2 density rules (TM2.c and TM2.d) apply to the chip's GDS, since the
block contributes no TopMetal2.

7. Scan and Test
----------------

The block has eight scan chains from scan_in[j] to scan_out[j]. Every flop is
a scan flop (sg13g2_sdfrbpq_1), and the chains are stitched by location in the
layout and balanced to within one flop. The protocol is as follows.

- In functional use scan_en and scan_mode must be tied or driven to 0.
- For shift, scan_mode and scan_en are 1. Both clocks run at 20 MHz from
  their pins, in phase, and the flops sample scan_in and launch scan_out on
  the rising edge.
- scan_mode bypasses the reset synchronizers, so both resets then act directly
  on the flops. They must be held inactive (1) while shifting.
- scan_en opens every clock gate, since it drives their test enable.

A chain changes clock at most once, from hist_clk to hclk, through a lockup
latch (sg13g2_dllrq_1), and no chain ends on the first stage of a
synchronizer. The chains of the final layout are given in the following table.

=====  ===========  ==============  ===========
Chain  Flops        Clocks          Lockups
=====  ===========  ==============  ===========
0      1,168        hist_clk        0
1      1,168        hist_clk        0
2      1,168        hist_clk        0
3      1,168        hist_clk        0
4      1,168        hist_clk        0
5      1,168        hist_clk, hclk  1
6      1,168        hist_clk        0
7      1,168        hist_clk        0
=====  ===========  ==============  ===========

The table is copied from the chain table at the top of the scan stitch report
of the layout (``reports/3_1_scan_chains.rpt`` in the build folder), which also
lists the cells of each chain in shift order. ``scripts/scan_chains.py
lengths`` reads the same report for the shift simulation. The order of the
flops changes with each layout, so the chip's test patterns must be generated
from the final netlist and that report.

The constraints time the functional mode and the shift mode only. A capture
cycle (scan_en at 0 with scan_mode at 1) is not a mode of the block's
constraints, and the chip's test flow must time it where it is used.

8. Four Copies per Chip
-----------------------

The four copies are identical and independent, and each serves one channel.
What each copy needs from the chip is given in the following table.

===================  ==========================================================
Item                 Each copy
===================  ==========================================================
Hit lanes            Its own rasterizer, abutted on the west edge
hist_clk             One branch of the chip's 115 MHz tree, balanced as in
                     section 3.1
hclk, hresetn        The fabric clock and reset, which the copies may share
hist_rst_n           Its own or a shared reset, held for the minimum length
AHB-Lite             Its own hsel and a 4 KB address window, since the block
                     decodes haddr[11:0], and its own hreadyout and hresp into
                     the chip's multiplexer
irq                  Its own interrupt line
Scan                 Eight chains of its own, 32 in the chip, while scan_en and
                     scan_mode may be shared
Keep-out             Room for one process monitor at its corner
Supply               The TopMetal2 grid of section 6.4 over the whole copy
===================  ==========================================================

The IR figure of section 6.5 holds for each copy alone, since the copies share
no supply metal inside the block. The chip's grid carries the current of all
four copies, about four times the power given there.

9. Hand-Off Views
-----------------

``make handoff`` builds every view from the database of the ECO stage into
``build/hse/handoff``, and ``make handoff-views`` copies the abstract and the
timing models into the ``views`` folder of the repository, where the sign-off
run holds them equal to the built ones. GDS, netlists and SPEF are built only.
The views are given in the following table.

===================================  ===============================================  ==================================================
View                                 Contains                                         Leaves out
===================================  ===============================================  ==================================================
hse.gds                              Final layout merged with the standard cells      Nothing of the block. The chip adds fill and its
                                     and the SRAM macros                              TopMetal2 grid
hse.v                                Final netlist for simulation, scan chains        Fill cells and antenna diodes, which have no
                                     stitched                                         function
hse_lvs.v                            Final netlist with every physical cell and the   Nothing
                                     supply connections, for LVS at the chip
hse_slow_1p08V_125C.spef,            Parasitics of the final layout, scaled by        Coupling to the chip's wires over the block
hse_typ_1p20V_25C.spef,              1.12, 1.00 and 0.88 from the nominal extraction
hse_fast_1p32V_m40C.spef             (max, nominal and min RC)
hse_func.sdc, hse_shift.sdc          One file per mode that reads alone, with the     Nothing of the block's own constraints
                                     clocks, uncertainties, derates, port budgets,
                                     case analysis and every exception with its
                                     reason
hse.lef                              Outline, every signal pin on its layer, VDD      Obstructions over the reserved Metal5 tracks, the
                                     and VSS TopMetal1 straps as supply pins,         keep-out on Metal1 to Metal3, and TopMetal2,
                                     obstructions over the block's metal on Metal1    which stay open for the chip
                                     to TopMetal1, antenna figures of the pins
hse_func_slow_1p08V_125C.lib,        Timing model of the routed block in func at      Scan shift mode, the bounds between hist_clk and
hse_func_typ_1p20V_25C.lib,          each corner, with the insertion delay of each    hclk, which hold only inside the block, and the
hse_func_fast_1p32V_m40C.lib         tree in its arcs, the port capacitances and the  drivers of the inputs
                                     outline as area
===================================  ===============================================  ==================================================

The abstract leaves every reserved Metal5 track open in a channel as wide as
the kit's minimum Metal5 wire plus twice its spacing, so the chip may route a
minimum-width wire along each of them across the block. It leaves Metal1 to
Metal3 open over the keep-out, where the chip reaches its process monitor,
while Metal4 to TopMetal1 stay obstructed there because the block's wiring
passes over it. TopMetal2 carries no obstruction, since the block has nothing
on it. The abstract check of ``make handoff`` (``reports/handoff_abstract.rpt``)
compares the LEF with the final DEF and passed on the layout of commit 453a44b
with 197 signal pins, the supplies, 1,022 reserved tracks and the keep-out open.

Each timing model was written in a session with only its own corner loaded,
because with several corners loaded the fast model takes the slow corner's
clock-to-output and would hide hold misses at the chip. The models were
written from constraints without the input drivers, so that the input slews
come from the model's own tables. The hand-off constraints were timed at each
corner in both modes with the block's netlist and parasitics alone, and
their slacks agreed with those of the project's constraints on all 2,412
endpoints compared in six scenes (``reports/handoff_sdc.rpt``, same layout).

The Liberty views rest partly on the kit's SRAM views, so the macro timing in
them is an estimate, as the Lisieux-HSE Specification (section 16.7) explains.

10. Release 1.1
---------------

Release 1.1 is release 1.0 with ECO 1, which adds the SATURATED interrupt. For
the chip it changes the following, and nothing else.

- Registers. IRQ_STATUS and IRQ_ENABLE gain bit 1, SATURATED, which is set
  with SWEEP_DONE when a swap publishes a buffer with a saturated slot
  (Interface Specification, section 8.2). In release 1.0 the bit read 0.
- irq. The line is the OR of both enabled status bits, still from a register
  in the hclk domain. It rises 3 to 4 hclk cycles after a swap, as in 1.0, and
  software that never sets IRQ_ENABLE[1] sees the irq of release 1.0.
- Views. The views of 1.1 are built from the ECO database into
  ``build/eco1/handoff`` by ``make eco1-handoff``, and the abstract and timing
  models are kept in ``views/eco1``, beside those of 1.0 in ``views``. The LEF
  abstract of 1.1 is the same file as that of 1.0, because ports, pins and
  outline are frozen. The abstract and constraint checks passed on the ECO
  layout with the same figures as on 1.0 (197 signal pins, 2,412 slacks of 6
  scenes).
- Timing. Hold at the fast corner is +0.039 ns against +0.041 ns in 1.0, on the
  same scan input path. The port budgets of section 2.1 are unchanged. The
  hclk tree gained two sinks and one leaf buffer, and its insertion delay at
  the slow corner is 0.509 ns with 0.078 ns of skew, against 0.502 ns and
  0.068 ns. The hist_clk tree keeps 1.697 ns and 0.472 ns.

Power on the workload is 47.40 mW against 47.36 mW, so the IR figures of
section 6.5 stand. The figures of this section come from the full sign-off run
of ``signoff/hse_eco1.toml`` on the layout of commit 97e7ef1, the hand-off
reports of ``make eco1-handoff`` and the clock report of the release run of
release 1.1.

11. Release 1.2, the 125 MHz Grade
----------------------------------

Release 1.2 is the function of release 1.1 with hist_clk at 125 MHz (8.00 ns),
for the faster product of the line. Its abstract is that of 1.1, so the chip
swaps the views without a floorplan change. For the chip it changes the
following, and nothing else.

- Abstract. Outline, ports, pin positions, pin order, obstructions and the
  reserved tracks are those of the 1.1 abstract, and sign-off held outline,
  ports, pins and pin order to the 1.1 final layout. The LEF in
  ``views/hse_125`` differs from that of 1.1 only in the antenna figures of the
  pins, because the wiring inside the block is new. The chip's antenna check
  must read the new figures.
- Constraints. hist_clk has a period of 8.00 ns, and hist_rst_n and the
  crossings are bounded to 8.00 ns. The lane budgets of section 2.1 stay 3.9 ns
  and 3.5 ns, so the rasterizer keeps its own. In func the scan ports keep a
  fifth of the period, 1.60 ns. The hand-off constraints of the grade are
  ``hse_func.sdc`` and ``hse_shift.sdc`` in ``build/hse_125/handoff``, built by
  ``make hse125-handoff`` from ``constraints/hse_125_func.sdc`` and
  ``constraints/hse_125_shift.sdc``.
- Timing models. The Liberty models in ``views/hse_125`` are those of the
  grade's own layout and replace those of 1.1. The abstract and constraint
  checks passed on the grade's layout with the same counts as on 1.0 and 1.1
  (197 signal pins, 2,412 slacks of 6 scenes).
- Clock trees. The grade's trees were built anew. At the slow corner hist_clk
  arrives at the registers and macros between 1.132 and 1.641 ns (skew
  0.509 ns) and hclk between 0.426 and 0.493 ns (skew 0.067 ns), against a
  latest arrival of 1.697 ns and 0.509 ns in 1.1. The chip's hist_clk tree must
  balance the rasterizer against the grade's latency, as section 3.1 describes.
- Timing. Setup of hist_clk at the slow corner is +0.554 ns at 8.00 ns, and
  hold at the fast corner is +0.037 ns, on the scan input path of 1.0 and 1.1.
- Power. The workload takes 51.1 mW at the typical corner with hist_clk at
  8.00 ns, against 47.40 mW in 1.1. The static IR drop from the chip's
  TopMetal2 crossings is 0.058% on VDD and 0.057% on VSS, so section 6.5
  holds for the grade.

The figures of this section come from the sign-off run of
``signoff/hse_125.toml`` that recorded the grade's figures, the clock report of
``make hse125-reports`` and the hand-off reports of ``make hse125-handoff``,
all on the layout that ``make hse125`` built from commit 28de198 (run record
The 125 MHz Grade).


12. Release 1.3, the Low-Power Block
------------------------------------

Release 1.3 is the function of release 1.1 at 115 MHz with its register clocks
gated, at about two thirds of the power. Its abstract is that of 1.1, so the
chip swaps the views without a floorplan change. For the chip it changes the
following, and nothing else.

- Abstract. Outline, ports, pin positions, pin order, obstructions and the
  reserved tracks are those of the 1.1 abstract, and sign-off held outline,
  ports, pins and pin order to the 1.1 final layout. The LEF in
  ``views/hse_lp`` differs from that of 1.1 only in the antenna figures of the
  pins, because the wiring inside the block is new. The chip's antenna check
  must read the new figures.
- Constraints. The constraints are those of 1.0 and 1.1
  (``constraints/hse_func.sdc`` and ``constraints/hse_shift.sdc``), and the
  hand-off constraints are built from them by ``make hselp-handoff`` into
  ``build/hse_lp/handoff``. The block adds no port and no mode. scan_en holds
  every clock gate open, so the shift mode of section 7 shifts every register.
- Timing models. The Liberty models in ``views/hse_lp`` are those of the
  block's own layout and replace those of 1.1. The abstract and constraint
  checks passed with the same counts as on 1.0 to 1.2 (197 signal pins, 2,412
  slacks of 6 scenes).
- Clock trees. The trees were built anew, with the 68 gates inside the block.
  At the slow corner hist_clk arrives at the registers and macros between
  1.444 and 1.999 ns (skew 0.555 ns) and hclk between 0.400 and 0.471 ns
  (skew 0.071 ns), against a latest arrival of 1.697 ns and 0.509 ns in 1.1.
  The chip's hist_clk tree must balance the rasterizer against this latency,
  as section 3.1 describes.
- Timing. Setup of hist_clk at the slow corner is +0.880 ns, and hold at the
  fast corner is +0.026 ns, on a path from a gated register of
  post-processing into a result macro. The gate enables have +3.189 ns of
  setup and +0.329 ns of hold.
- Power. The workload takes 32.21 mW at the typical corner with hist_clk at
  8.70 ns, against 47.40 mW in 1.1, so the four blocks of the chip draw about
  129 mW where they drew about 190 mW. Enabled without traffic, the block
  takes 16.93 mW against 33.90 mW. The static IR drop from the chip's
  TopMetal2 crossings is 0.067% on each rail, so section 6.5 holds.

The figures of this section come from the sign-off run of
``signoff/hse_lp.toml`` that recorded the block's figures, the clock report of
``make hselp-reports``, the idle power runs of ``make idle-power`` and the
hand-off reports of ``make hselp-handoff``, all on the layout that
``make hselp`` built from commit 45b633f (run record The Low-Power Block).

13. Release 1.4, Spare Cells and ECO 2
--------------------------------------

Release 1.4 is the low-power block of release 1.3 with spare cells in its base
layers, hse_spare, and the metal layers of ECO 2, hse_eco2, which adds the
DROPPED bit. The chip takes the base layers of hse_spare into its tape-out and
the metal masks of ECO 2 after the wafers held before Metal1, so that the
change costs metal masks only. For the chip it changes the following, and
nothing else.

- Base layers. hse_spare holds 3,416 spare cells in 154 groups and 28 spare
  scan flops (Specification, section 21), placed with the rest of the block.
  Every layer below Metal1 of the chip's tape-out comes from hse_spare, and
  ECO 2 keeps them, its fill included, as sign-off's frozen check holds.
- Masks of ECO 2. The layers that differ between the two layouts are Via1,
  Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 (``make mask-report``),
  so the chip orders these eight masks again. Metal1, TopVia1, TopMetal1,
  TopVia2 and TopMetal2 are those of hse_spare, and the chip's own TopMetal2
  grid of section 6.4 is unchanged.
- Register map. IRQ_STATUS and IRQ_ENABLE gain bit 2, DROPPED (Interface
  Specification, sections 7.1 and 8.2). irq becomes the OR of the three
  enabled bits. Firmware of release 1.3 that writes all ones to IRQ_ENABLE
  enables DROPPED too, and must then clear bit 2 as it clears the others.
- Abstract. Outline, ports, pin positions, pin order, obstructions and the
  reserved tracks are those of the 1.1 abstract, and sign-off held them to the
  1.1 final layout for hse_spare and to hse_spare for ECO 2. The LEF in
  ``views/eco2`` is that of hse_spare with the supply pins in another order.
  The block adds no port and no mode.
- Hand-off views. The views of release 1.4 are those of ECO 2 (``make
  eco2-handoff`` into ``build/eco2/handoff``: GDS, netlists, SPEF by corner,
  SDC by mode, LEF and Liberty), and ``views/eco2`` keeps the LEF and the
  Liberty models, which replace those of 1.3.
- Constraints. The constraints are those of 1.0 to 1.3, and the hand-off
  constraints of ECO 2 are built from them by ``make eco2-handoff``.
- Clock trees. The trees of hse_spare were built anew with the spare flops
  among the sinks, and ECO 2 keeps them. At the slow corner hist_clk arrives
  at the registers and macros of ECO 2 by 1.758 ns at the latest (skew
  0.536 ns) and hclk by 0.488 ns (skew 0.070 ns). The chip's hist_clk tree
  must balance the rasterizer against this latency, as section 3.1 describes.
- Timing. Setup of hist_clk at the slow corner is +1.026 ns and hold at the
  fast corner +0.042 ns, on a scan input port, in both layouts. The logic of
  ECO 2 has +3.542 ns of setup and +0.150 ns of hold.
- Power. The workload takes 32.33 mW at the typical corner with hist_clk at
  8.70 ns, against 32.21 mW in release 1.3, and the static IR drop from the
  chip's TopMetal2 crossings is at most 0.058%, so section 6.5 holds.

The figures of this section come from the sign-off runs of
``signoff/hse_spare.toml`` and ``signoff/hse_eco2.toml`` that recorded the
figures of the two layouts, from ``make eco2-reports``, ``make eco2-paths``
and ``make mask-report``, on the layouts of the run records The Spare-Cell
Base and ECO 2.

14. Release 1.5, ECO 3
----------------------

Release 1.5 is the spare-cell base hse_spare with the metal layers of ECO 3,
hse_eco3, which orders the resets of the register crossing (Specification,
section 23). ECO 3 is made on the ECO 2 layout, so its function is that of
release 1.4 with the fix. The chip keeps the base layers of hse_spare in its
tape-out and takes the metal masks of ECO 3 after the wafers held before
Metal1. For the chip it changes the following, and nothing else.

- Base layers. Every layer below Metal1 is that of hse_spare, fill included,
  as sign-off's frozen check holds against ECO 2. ECO 3 adds, removes, moves
  and resizes no cell, and takes six spare gates and no spare flop.
- Masks of ECO 3. Against release 1.4 the layers that differ are Via1,
  Metal2, Via2 and Metal3 (``make mask-report``), so a chip that holds wafers
  of release 1.4 orders these four masks again. Against the base they are the
  eight of ECO 2, Via1 to Metal5. Metal1 and the layers from Via3 up are
  those of release 1.4.
- Resets. The effects of the resets seen at the ports and registers change
  as the Interface Specification, sections 9.1 and 9.2, gives for release
  1.5: LINK_STATUS.HIST_RESET rises at the second or third hclk edge after
  hist_rst_n asserts, a hist access in those cycles waits and ends with the
  two-cycle ERROR, the bits of a swap in flight at a hist reset are set all or
  none, a hist write cut by hresetn takes effect whole or not at all, and the
  first hist access after either reset may take up to four more wait states.
  hit_ready, the reset values, the minimum length of 16 hclk cycles and every
  normal-operation latency are those of release 1.4.
- Reset inputs. hresetn now also reaches a hist_clk synchronizer of the
  crossing directly, through three buffers of its tree. The chip's reset
  controller needs nothing new: hresetn may still assert at any phase and
  must still release synchronously to hclk, from a register of the fabric's
  hclk reset synchronizer, within the bus input budget of 9.0 ns after the
  hclk edge at the block. The reset timing of the Specification, section 23,
  counts on that budget: the release is timed at the bus unit's flops and at
  the hist_clk sampler from an arrival within it. The order margins of
  section 23.4 measure both of their paths from the port itself, so the
  chip's route to the port does not change them. A hresetn that reaches the
  port later than the budget allows, such as one through a long unbuffered
  route or a gate of the chip's test logic, is not covered.
- Abstract and views. Outline, ports, pin positions, pin order, obstructions
  and reserved tracks are those of release 1.4, and ``views/eco3`` keeps the
  LEF and the Liberty models of ``make eco3-handoff``, which replace those of
  release 1.4.
- Constraints. The hand-off constraints are those of release 1.4 with a
  bound on the path from hresetn into the hist_clk synchronizer: the bus
  input delay and one hist_clk period, 17.70 ns from the launch edge, with
  its hold cut (``eco/eco3/hse_eco3_func.sdc`` and its shift counterpart).
  The chip's constraints take this bound from the block's hand-off SDC and
  keep the bus budget of hresetn at the block's port. Release 1.5 left the
  path false, and release 1.5.1 adds the bound on the same layout, so the
  views, the GDS and the netlist are those of release 1.5.
- Timing and power. Setup of hist_clk at the slow corner is +1.026 ns, hold
  at the fast corner +0.042 ns, and the workload takes 32.33 mW at the typical
  corner, as in release 1.4. The paths through the clear arcs of the crossing
  have at least +3.646 ns of setup and +0.286 ns of hold, and the smallest
  order margin, M3, is +0.371 ns at the fast corner.

The figures of this section come from the sign-off run of
``signoff/hse_eco3.toml`` that recorded the figures of the layout, from
``make eco3-reports``, ``make reset-timing`` and ``make mask-report``, on the
layout of the run record ECO 3.

15. Revision 2.0
----------------

Revision 2.0, hse_rev2, is a full-layer revision with the function of release
1.5.1 (Specification, section 24), with the frame enable of Interface
Specification, section 4.3, and a hist write sent only once its data are held
in a register. For the chip it changes the following, and nothing else.

- Layers. Every layer is new, base layers included, so the chip orders a full
  mask set and takes the GDS of ``make rev2-handoff``. No spare cell of the
  release 1.4 base is claimed, and the base of 2.0 holds 3,350 spare cells in
  151 groups, placed by the plan of the Specification, section 21, from the
  2.0 netlist.
- Abstract. Outline, ports, pin positions, pin order, obstructions, reserved
  tracks and supply pins are those of release 1.5.1, which sign-off's frozen
  check holds against the final DEF of ECO 3. ``views/rev2/hse.lef`` differs
  from ``views/eco3/hse.lef`` only in the antenna areas of the pins and their
  order, so the chip top keeps its floorplan and its route to the block.
- Timing model. ``views/rev2`` holds the Liberty models of 2.0, which replace
  those of release 1.5.1. Every arc stays inside the port budgets of section 2.1.
  The setup of hresetn to hclk grows most, from at most 1.63 ns to 3.03 ns at
  the slow corner, because the bus reset now reaches the samplers and the link
  reset of the crossing, and the arcs of hrdata shorten by up to 0.91 ns.
- Constraints. The hand-off constraints bound the paths from hresetn into
  the hist_clk sampler u_hist_bus_sample and into the clear of the hist_clk
  link reset by the bus input delay and one hist_clk period, 17.70 ns from the
  launch edge, with their hold cut (``rev2/hse_rev2_func.sdc``). hresetn must
  still release synchronously to hclk within the bus input budget of 9.0 ns,
  as in release 1.5.1.
- Resets. The minimum length stays 16 hclk cycles for each reset, alone or
  together, with both clocks running, and every effect at the ports in the
  windows of release 1.5.1 is kept. The latencies that move are given in the
  Interface Specification, sections 8.2 and 9.2: the IRQ_STATUS set of a swap
  comes one hist_clk cycle later, and the first hist write after a reset
  takes 6 to 9 wait states after hresetn, 5 to 8 after HIST_RESET falls and 5
  to 10 after both, and the first read 7 to 10, 5 to 9 and 5 to 11. Other
  hist accesses keep 5 to 7. Each crossing order holds by whole cycles, so the
  block needs no timing from the chip's reset route beyond the budgets above.
- Start state. The toggles of the crossing are cleared only while both resets
  are asserted. From any other start state the crossing settles once each
  reset has been asserted after power-up, which each must be before the first
  hist access (Interface Specification, section 9.3).
- Timing and power. Setup of hist_clk at the slow corner is +0.805 ns and
  hold at the fast corner +0.039 ns, on a scan input. hist_clk has 1.983 ns of
  insertion and 0.586 ns of skew, hclk 0.450 ns and 0.088 ns. The trace
  workload takes 32.64 mW at the typical corner (release 1.5.1: 32.33 mW), and
  the static IR drop is 0.06% per rail.

The figures of this section come from the sign-off run of
``signoff/hse_rev2.toml`` and from ``make rev2-reports`` on the layout of the
run record Revision 2.0.
