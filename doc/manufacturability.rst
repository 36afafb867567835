=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Manufacturability Report
========================

1. Results
----------

The final layout of Lisieux-HSE holds the three manufacturability rules of the
product line, and it leaves the keep-out and TopMetal2 to the chip. The rules
are applied as section 15 of the Lisieux-HSE Specification describes. Each is
checked on the final DEF by one of the project's own reports (``make reports``),
which passes, fails, or ends with CANNOT RUN when its input is incomplete.

Every figure in this document comes from ``make reports`` on the layout that
``make final`` built in build/hse from commit 453a44b (run final of the closure
record), except where the text names a stage of that build. The results are
given in the following table.

===============================  ===============================================  ===========================================
Rule                             Requirement                                      Result
===============================  ===============================================  ===========================================
Clock trunks on Metal4 and       All trunk wiring on Metal4 or Metal5, pin        318 trunk nets, no wire outside the two
Metal5                           access aside                                     layers, 143.8 um of pin access
Padding                          One free site left and right of every flagged    33,258 flagged cells, no miss
                                 cell
Reserved Metal5 tracks           No shape of the block within spacing of a        83,504 Metal5 shapes, no miss
                                 minimum-width wire on tracks k = 0 mod 4
Keep-out                         No cell placed, and no shape on Metal1 to        No cell of 219,642, no shape of 1,719,100
                                 Metal3, in the 180 x 180 um corner
TopMetal2                        No shape of the block on TopMetal2 or TopVia2,   No shape, no TopMetal2 line
                                 TM2.bR on every TopMetal2 line
===============================  ===============================================  ===========================================

Release 1.1, the layout of ECO 1 in build/eco1 (runs/eco1.rst), holds the same
rules. The same reports, run on its final DEF by ``make eco1-reports``, gave the
results in the following table.

===============================  ===========================================
Rule                             Result on the layout of release 1.1
===============================  ===========================================
Clock trunks on Metal4 and       318 trunk nets, no wire outside the two
Metal5                           layers, 144.7 um of pin access
Padding                          33,292 flagged cells, no miss
Reserved Metal5 tracks           83,546 Metal5 shapes, no miss
Keep-out                         No cell, no shape of 1,720,676
TopMetal2                        No shape, no TopMetal2 line
===============================  ===========================================

The padding flags 34 cells more than in 1.0, all of them cells that the ECO
added, and each of them keeps its free sites. The ECO script also runs the
flow's own checks of the reserved tracks and the trunks before it writes the
layout (Lisieux-HSE Specification, section 18.3).

Release 1.2, the 125 MHz grade in build/hse_125 (runs/hse125.rst), has its own
placement, clock trees and routing on the 1.1 outline and holds the same rules.
The same reports, run on its final DEF by ``make hse125-reports`` on the layout
that ``make hse125`` built from commit beaf2af, gave the results in the
following table.

===============================  ===========================================
Rule                             Result on the layout of release 1.2
===============================  ===========================================
Clock trunks on Metal4 and       246 trunk nets of 1,441 clock nets, no wire
Metal5                           outside the two layers, 136.7 um of pin
                                 access
Padding                          33,474 flagged cells of 42 masters, no miss
Reserved Metal5 tracks           92,378 Metal5 shapes, no miss
Keep-out                         No cell, no shape of 1,736,808
TopMetal2                        No shape, no TopMetal2 line
===============================  ===========================================

The grade's clock tree was built anew on its own placement, so its count of
trunk nets differs from that of 1.0.

Release 1.3, the low-power block in build/hse_lp (runs/hse_lp.rst), has its own
synthesis, placement, clock trees and routing on the 1.1 outline and holds the
same rules. Its 68 clock gates (sg13g2_slgcp_1, six pins with the supplies)
are flagged and padded like the slot buffer's gate of 1.0, and the net into
each gate's clock input is a trunk net. The same
reports, run on its final DEF by ``make hselp-reports`` on the layout that
``make hselp`` built from commit 45b633f, gave the results in the following
table.

===============================  ===========================================
Rule                             Result on the layout of release 1.3
===============================  ===========================================
Clock trunks on Metal4 and       387 trunk nets of 1,651 clock nets, no wire
Metal5                           outside the two layers, 156.2 um of pin
                                 access; each of the 68 gates fed by a trunk
                                 net
Padding                          30,302 flagged cells of 40 masters, no miss
Reserved Metal5 tracks           95,535 Metal5 shapes, no miss
Keep-out                         No cell, no shape of 1,597,818
TopMetal2                        No shape, no TopMetal2 line
===============================  ===========================================

The gated netlist has fewer cells than that of 1.1, since the gates replace the
hold multiplexers, so fewer cells are flagged for padding.

Release 1.4 is the spare-cell base in build/spare (runs/spare.rst) and ECO 2
in build/eco2 (runs/eco2.rst), which changes only the metal and via layers of
the base. The spare flops and the spare gates with five or more pins in the
kit's LEF are flagged and padded like every other cell, and the spares lie
outside the keep-out and have no shape on the reserved Metal5 tracks. The same
reports, run by ``make spare-reports`` on the layout that ``make spare`` built
from the sources of commit d22ec2f and by ``make eco2-reports`` on the layout
of commit 4fa8f75, gave the results in the following table.

===============================  ==========================  ==========================
Rule                             hse_spare                   hse_eco2
===============================  ==========================  ==========================
Clock trunks on Metal4 and       409 trunk nets of 1,655     As the base
Metal5                           clock nets, no wire
                                 outside the two layers,
                                 145.7 um of pin access
Padding                          32,178 flagged cells of 41  As the base
                                 masters, no miss
Reserved Metal5 tracks           85,828 Metal5 shapes, no    85,828 Metal5 shapes, no
                                 miss                        miss
Keep-out                         No cell, no shape of        No cell, no shape of
                                 1,634,616                   1,634,864
TopMetal2                        No shape                    No shape
===============================  ==========================  ==========================

ECO 2 routes 53 nets again on Metal2 to Metal5 with every other wire held,
and its route stage checks the reserved tracks and the keep-out as
obstructions of the DEF, so its counts differ from the base only by the new
wires.

Release 1.5 is the same base with the metal layers of ECO 3 in build/eco3
(runs/eco3.rst), which keeps every cell of ECO 2 and changes only wires on
Metal1 to Metal3. The same reports, run by ``make eco3-reports`` on the layout
of commit 9f017bb, gave the results in the following table.

===============================  ==========================  ==========================
Rule                             hse_spare                   hse_eco3
===============================  ==========================  ==========================
Clock trunks on Metal4 and       409 trunk nets of 1,655     As the base
Metal5                           clock nets, no wire
                                 outside the two layers,
                                 145.7 um of pin access
Padding                          32,178 flagged cells of 41  As the base
                                 masters, no miss
Reserved Metal5 tracks           85,828 Metal5 shapes, no    85,828 Metal5 shapes, no
                                 miss                        miss
Keep-out                         No cell, no shape of        No cell, no shape of
                                 1,634,616                   1,634,971
TopMetal2                        No shape                    No shape
===============================  ==========================  ==========================

ECO 3 routes 21 nets again and the branches of four more on Metal1 to Metal3,
with every other wire held, so the three rules that metal can break, the
reserved tracks, the keep-out and TopMetal2, count only the new wires beside
those of ECO 2.

Release 1.5.1 has the layouts of release 1.5, and the reports of its release
run (run record Release 1.5.1) gave the same counts as the table above.

Each report reads the final DEF (build/hse/final.def) with the technology, cell
and macro LEFs that the layout was made with. None of them reads the GDS. The
kit's cells and macros are therefore seen only as their LEF abstracts, and the
merged GDS is left to the DRC of the sign-off run. What each report reads and
leaves unchecked is given in section 6.

2. Clock Trunks
---------------

2.1 Trunk Nets
^^^^^^^^^^^^^^

The report traces the clock trees from the ports hist_clk and hclk through
buffers, inverters and clock gates, where only the clock input (CLK) of a gate
carries the clock on to its output. A net is a trunk when none of its loads is a
sink, so that every load passes the clock on. Antenna diodes are not counted as
loads. The net into the clock input of every clock gate must be a trunk, and
the report fails where one reaches a register or a macro. The trunk nets of the final layout are given in the following table.

==========  ===========  ==========================================
Clock       Trunk nets   Note
==========  ===========  ==========================================
hist_clk    313          Includes the branch behind the clock gate
hclk        5
Total       318          Of 1,513 nets in the two trees
==========  ===========  ==========================================

The final stage of the same build found 318 trunk nets as well when it applied
the layer ranges of section 15.4 of the Lisieux-HSE Specification.

2.2 Wire by Layer
^^^^^^^^^^^^^^^^^

The report sums the signal wiring of every trunk net by layer. A segment counts
with its length along the wire, and vias count as no length. The totals are
given in the following table.

==========  ===========  ===========================================
Layer       Wire (um)    Note
==========  ===========  ===========================================
Metal1      0.0
Metal2      118.3        Pin access
Metal3      25.5         Pin access
Metal4      30,689.2     Vertical trunks
Metal5      39,415.9     Horizontal trunks
TopMetal1   0.0
TopMetal2   0.0
==========  ===========  ===========================================

The wire below Metal4 is 143.8 um, or 0.2% of the 70,249 um of trunk wiring, and
all of it is pin access. The lines of the report for the clock ports and for the
net with the most pin access are quoted below, with the total and the verdict.

::

   net                                  clock        Metal1    Metal2    Metal3    Metal4    Metal5 TopMetal1 TopMetal2   access  outside
   clknet_leaf_0_hist_clk               hist_clk        0.0       0.0       1.9     879.5     834.7       0.0       0.0      1.9      0.0
   hclk                                 hclk            0.0       0.4       0.0      73.1     254.9       0.0       0.0      0.4      0.0
   hist_clk                             hist_clk        0.0       0.0       0.5       1.3      20.2       0.0       0.0      0.5      0.0
   total                                                0.0     118.3      25.5   30689.2   39415.9       0.0       0.0    143.8
   RESULT clock trunks: passed, 318 trunk nets of 1513 clock nets on Metal4 to Metal5 apart from 143.8 um of pin access; worst offender none, most pin access 1.9 um on clknet_leaf_0_hist_clk

2.3 Pin Access
^^^^^^^^^^^^^^

Shapes below Metal4 are joined into connected groups wherever two of them touch
on one layer, and a via joins the layers that it spans. A group counts as pin
access only when all of the following hold:

- It touches a pin of the net.
- It holds at most 6.0 um of wire.
- It lies within 3.0 um of the box around the pins that it touches.

Every other shape below Metal4, and every wire or via above Metal5, counts as
outside the trunk layers and fails its net. On the final layout the largest
allowance on one net is 1.9 um.

The detailed routing stage of the flow bounds pin access in its own way, by
failing on any single trunk segment off Metal4 and Metal5 longer than 2.0 um.
Its trunk table takes each wire shape at its longer side, which adds the wire
width to every segment and counts the small patches at the pins in full. Its
lengths are therefore larger than those of section 2.2, most of all below Metal4,
and they are not used here.

3. Padding
----------

3.1 Flagged Cells
^^^^^^^^^^^^^^^^^

The report flags, from the cell LEF that the layout was made with, every core
master with five or more pins as the LEF lists them (supply pins included), and
every scan flop (a sequential master with SCD and SCE pins). The list must equal
the one that the rules stage wrote from the kit's own cell LEF, and the report
fails when the two differ. They are equal on the final layout, with 61 flagged
masters, of which 41 are used. The figures are given in the following table.

=================================  ==========
Item                               Value
=================================  ==========
Flagged masters                    61
Flagged masters in the layout      41
Flagged instances checked          33,258
Closest neighbour                  0.48 um
Misses                             0
=================================  ==========

The masters with the most instances, the site and the verdict are quoted below.

::

   Flagged masters (61), with the instances of each
     sg13g2_sdfrbpq_1         8 pins    9119
     sg13g2_a22oi_1           7 pins    5214
     sg13g2_nand2_1           5 pins    2951
     sg13g2_o21ai_1           6 pins    2779
   site 0.48 um, 1 free on each side, closest neighbour 0.48 um
   RESULT padding: passed, 33258 padded cells of 41 masters

At 3.63 um2 for each padded cell, the 33,258 flagged instances keep about
0.121 mm2 of sites free, against the 0.07 mm2 that section 15.2 of the
Lisieux-HSE Specification budgets for about 19,000 padded cells. The placement
checks of the flow pass with this padding, so the excess costs density only.

3.2 Check
^^^^^^^^^

For each placed instance of a flagged master, the report finds the nearest other
cell in the same row on the left and on the right, and requires at least one site
(0.48 um) between them. Fill cells (sg13g2_fill_1 to sg13g2_fill_8) are not
counted as neighbours, since they only occupy free sites. Every other cell,
antenna diodes included, is counted. A flagged cell within one site of a macro
fails as well, and so does a flagged instance that is not placed.

4. Reserved Tracks and Keep-Out
-------------------------------

4.1 Reserved Metal5 Tracks
^^^^^^^^^^^^^^^^^^^^^^^^^^

The reserved tracks are taken from the Metal5 track grid of the DEF, one in four
from the first. Every Metal5 shape of the block must keep the spacing of the
technology's table from a minimum-width wire (0.20 um) on each reserved track,
for the shape's own width and its run length along the track. The shapes are
the segments and via enclosures of the signal wiring, the straps and via landings
of the supply grid, the block's pins, and the pins and obstructions of the cells
and macros as their LEF gives them. The DEF has 4,085 Metal5 tracks, the first
at y = 0.420 um, so 1,022 tracks are reserved at a pitch of 1.680 um. The
results are given in the following table.

=================================  ==========  ========
Shapes                             Checked     Misses
=================================  ==========  ========
Supply grid                        56,201      0
Signal wiring                      27,303      0
Total                              83,504      0
=================================  ==========  ========

No pin, cell or macro of the block has a shape on Metal5. The least margin is
zero, a gap of 0.240 um against 0.240 um needed, which is the clearance that
section 14 of the Lisieux-HSE Specification derives for the 1.0 um Metal5
straps. The report lines are quoted below.

::

   reserved tracks: 1022 of 4085 Metal5 tracks, k = 0 mod 4, first at 0.420 um, pitch 1.680 um
   wire on each: 0.200 um wide, spacing from the technology's table
   shapes on Metal5           checked  misses
     special wire               56201       0
     wire                       27303       0
   least margin: 0.000 um (gap 0.240 um against 0.240 um)
   RESULT reserved tracks: passed, 83504 Metal5 shapes clear of 1022 reserved tracks

4.2 Keep-Out
^^^^^^^^^^^^

The keep-out is the 180 um square at the south-east corner of the die, from
(2,394.18, 0.00) to (2,574.18, 180.00) um. No instance outline may overlap it,
whether cell, fill or macro. No shape on Metal1 to Metal3, or on the cuts Via1
and Via2 between them, may overlap it either. A Via3 is caught through its
Metal3 enclosure. A shape that only touches the edge does not count. The
results are given in the following table.

=================================  ==========  ========
Objects                            Checked     Inside
=================================  ==========  ========
Instances                          219,642     0
Pin shapes                         197         0
Supply grid shapes                 228,184     0
Signal wiring shapes               1,490,719   0
=================================  ==========  ========

The report lines are quoted below.

::

   keep-out: (2394.18 0.00) to (2574.18 180.00) um, 180 um square at the south-east corner of the die
   layers: Metal1 Metal2 Metal3 and the cuts between them (Via1 Via2)
   shapes                     checked  inside
     pin                          197       0
     special wire              228184       0
     wire                     1490719       0
   cells overlapping: 0 of 219642
   RESULT keep-out: passed, no cell and none of 1719100 shapes on Metal1 Metal2 Metal3 inside

5. TopMetal2
------------

TopMetal2 belongs to the chip. The report searches the signal wiring, the supply
grid, the pins and the cell and macro shapes of the block on TopMetal2 and on
TopVia2, the cut below it, and counts the obstructions of the block on them,
which it reports without failing. It then applies the rule TM2.bR of the kit to
the TopMetal2 lines of the block. Where one
of two lines is wider than 5 um and they run side by side for more than 50 um,
they must stay 5 um apart.

The block has no shape and no obstruction on either layer, so it has no TopMetal2
line, and TM2.bR holds with no pair to measure. The report lines are quoted below.

::

   TM2.bR: 0 lines on TopMetal2, 0 wider than 5 um, 0 pairs nearer than 5 um over more than 50 um
   layers searched: TopMetal2 TopVia2, in 52325 nets, 199 pins and 219642 cells
   obstructions of the block on them: 0
   RESULT TopMetal2: passed, no shape of the block on TopMetal2 TopVia2

The chip's TopMetal2 grid is not part of the block's DEF, so the report does not
measure TM2.bR on it. The grid assumed for the IR drop uses straps of 2.20 um
(section 6.4 of the Lisieux-HSE Integration Notes), which is below the 5 um at
which TM2.bR applies. The self-test of the report, which adds two 6 um lines 3 um
apart over 300 um and must see them fail, was not run for this document.

6. Inputs and Limits of the Reports
-----------------------------------

The reports judge the wiring and placement as the final DEF holds them. They do
not read the GDS, the database of an earlier stage or the settings that the
layout was built with. The input of each report and what it leaves unchecked
are given in the following table.

=================  ==========================================  ===========================================================
Report             Reads                                       Does not check
=================  ==========================================  ===========================================================
Clock trunks       DEF components, nets and pins, LEF pin      Leaf nets, which the rule leaves free. Clock trees other
                   shapes                                      than those below hist_clk and hclk. Via length. Antenna
                                                               ratios and spacing of the trunk wiring, which sign-off
                                                               checks
Padding            DEF components and rows, the rules          A cell at the end of a row or beside the keep-out, since
                   stage's list of flagged masters             nothing beyond it counts as free. Fill standing in the
                                                               padding sites, which it allows. Neighbours in the rows
                                                               above and below
Reserved tracks    DEF components, nets, special nets and      The obstructions on the reserved tracks, which the flow
                   tracks                                      counts (1,022 of 1,022 in the final stage of the same
                                                               build). A chip wire wider than the minimum. Whether the
                                                               tracks fall on the chip's own reserved pattern
Keep-out           DEF components, nets, special nets and      Metal4 and above, which may pass over the keep-out. The
                   pins                                        placement blockage and the obstructions themselves, which
                                                               the floorplan check holds on the placement
TopMetal2          DEF components, nets, special nets and      TM2.bR and density on the chip's TopMetal2, which is not
                   pins                                        in the DEF
=================  ==========================================  ===========================================================
