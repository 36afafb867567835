=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Release History
===============

1. Releases
-----------

Releases 1.0 to 1.5.1 of Lisieux-HSE are built from the RTL of release 1.0
in ``rtl/`` as it stands at commit cf32e49, with the patches of ``lowpower/``
and ``eco/`` applied to a copy where a release needs them, and make signoff of
that commit holds their layouts to their digests. ``rtl/`` has since been
mended in its frame enable and its register crossing (Interface Specification,
sections 4.3 and 9.1), and the patches no longer apply to it. Release 1.1 adds an interrupt bit that reports a
saturated counter, release 1.2 is the same
function at 125 MHz for the faster product of the line, release 1.3 is the
function of 1.1 at 115 MHz with its clocks gated, at about two thirds of the
power, release 1.4 is that block with spare cells in its base layers and a
metal-only change, ECO 2, that adds a flag for dropped result frames, and
release 1.5 adds a second metal-only change, ECO 3, that orders the resets of
the register crossing between the two clocks. Release 1.5.1 has the layouts
of release 1.5 and is signed off.

.. image:: images/hse_layout.png
   :width: 360

The picture shows the layout of release 1.1 (``make eco1`` on commit 97e7ef1,
picture by ``flow/picture.tcl``): the counter array in two columns on the east
side, the result pair above it, the keep-out at the south-east corner, and the
clock trunks on Metal4 (vertical) and Metal5 (horizontal). Fill cells are
hidden. The layout of release 1.0 differs from it only in the 51 cells of the
ECO and their wires. Releases 1.2 and 1.3 have their own placement and routing
on the same outline, each pictured beside its run record:
``runs/hse125_layout.png`` for 1.2, ``runs/hse_lp_layout.png`` for 1.3, and
``runs/spare_layout.png`` and ``runs/eco2_layout.png`` for the two layouts of
1.4, and ``runs/eco3_layout.png`` for ECO 3.

2. Release 1.5.1
----------------

Release 1.5.1 is release 1.5 with hse_eco3 signed off. The final DEF, GDS and
netlist of hse_spare and hse_eco3 are byte for byte those of release 1.5, the
GDS with its dates masked, also now that ECO 2 and ECO 3 are built from one
make template (``eco/eco.mk``). Its function, hand-off views and masks are
those of release 1.5. Release 1.5 left the path from hresetn into the hist_clk
sampler of the crossing false, because the specification's limit on the
longest crossing bound counted one hist_clk period from the launch edge and so
held the 9.0 ns bus input delay of the port. That limit misstated the
requirements for a crossing launched at a port, and it is now 17.70 ns. The
constraints of ECO 3 bound the path by the bus input delay and one hist_clk
period, 17.70 ns, with its hold cut (Specification, section 23.6), and
``signoff/pending`` is empty. Release 1.5.1 also closes the findings of the
review of release 1.5 (Design Review, section 11): two more mutants of the
ECO 3 logic are caught by the bench and the third by a timed simulation, the
timed simulation of the crossing runs at both corners and under bus reset,
the make rules and scripts of ECO 2 and ECO 3 are shared, and the
Specification (sections 23.7 and 23.8) names the cells and nets of each reset
order margin and gates later changes on the reset timing report.

The release runs from a clean clone of commit 2abe1aa, with the lock beside
it, ended as follows (run record Release 1.5.1). ``make signoff`` built every
layout, held those of 1.0 to 1.4 to their digests and those of hse_spare and
hse_eco3 to the release 1.5 run, signed off the two configurations of 1.5.1
side by side with the kit's extra DRC rules, ran the timed simulation of the
crossing beside them, and ran the project's reports on both layouts, in
59 minutes with exit status 0. The block is signed off in release
1.5.1.

=====================================  =============================================================
Run                                    Verdict
=====================================  =============================================================
``make signoff``, 1.0 to 1.5           RESULT release digests: passed, 16 files equal those of their
                                       releases
``make signoff``, hse_spare            SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``make signoff``, hse_eco3             SIGNOFF PASS, 32 checks, record 18 of 18, frozen 13 of 13,
                                       extra DRC rules
``signoff run ... --release``,         SIGNOFF PASS, 32 checks, record 18 of 18, frozen 13 of 13
hse_eco3
``make signoff``, timed simulation     every sweep passed at slow and fast, E19 killed in 4 of 4 runs
=====================================  =============================================================

``signoff/pending`` is empty.

The following table holds the targets of the release against the figures
measured on its two layouts. The targets are those of release 1.5 with the
corrected limit on the longest crossing bound (``signoff/hse_spare.toml`` and
``signoff/hse_eco3.toml``, which include the locked
``signoff/hse_spare.limits.toml`` and ``signoff/hse_eco3.limits.toml``).

=============================================  ======================  ===========================================  =====
Target                                         Specification           Measured on hse_spare and hse_eco3           Run
=============================================  ======================  ===========================================  =====
Power, trace workload, typical, 8.70 ns        <= 34.0 mW              32.33 mW, both                               S
hist_clk setup, slow, OCV                      8.70 ns, slack >= 0     +1.026 ns, both                              S
Hold, fast and slow                            slack >= 0              +0.042 ns (fast), +0.206 ns (slow), both     S
Crossings and hist_rst_n                       <= 8.70 ns              bounded, both                                S
hresetn into the hist_clk sampler              <= 17.70 ns             bounded at 17.70 ns, hold cut                S
Paths of ECO 3, setup slow, hold fast          slack >= 0              +7.666 ns, +0.188 ns                         P
Paths through the clear arcs of the crossing   slack >= 0              +3.646 ns (slow), +0.286 ns (fast)           T
Reset order margins M2, M2c, M3, fast          > 0                     +0.579, +0.630, +0.371 ns                    T
Reset-domain crossings                         every one listed        153,503 in 22 rows, 0 unlisted               D
Runt of finding D1, timed simulation           none on ECO 3           none at slow and fast; 30 to 100 partial     Y
                                                                       sets on 1.4
Write cut by hresetn, timed simulation         whole or none on ECO 3  whole or none at slow and fast; 93 to 215    Y
                                                                       torn on 1.4
Mutants of the ECO 3 logic                     killed or listed        22 of 23 by the bench, E19 by the timed      U, Y
                                                                       simulation in 4 of 4 runs
Scan shift mode                                20 MHz                  setup +3.664 ns; +3.622 ns, hold +0.042 ns   S
hist_clk insertion, skew                       <= 3.0 ns, <= 0.6 ns    1.758 ns, 0.536 ns, both                     R
hclk insertion, skew                           <= 3.0 ns, <= 0.6 ns    0.488 ns, 0.070 ns, both                     R
Trace workload throughput                      >= 3,000 hits/kcycle    3,136                                        S
Peak throughput                                >= 4,000 hits/kcycle    4,000                                        S
Sweep time                                     <= 1,024 cycles         1,024                                        S
Cells, synthesis                               about 32,000            35,877; 36,015 (ECO 3 synthesis)             S
Spare cells                                    as planned              3,416 of 3,416; 27 claimed by ECO 2 and 3    R
Layers of ECO 2 kept by ECO 3                  base, Via3 and up       0 cells added, removed, moved, resized       S
Masks that change against 1.4                  plan: Via1 to Metal3    Via1, Metal2, Via2, Metal3, 4 of 34 layers   M
Nets rerouted by ECO 3                         <= 50                   25                                           S
Layouts of release 1.5                         byte for byte           16 of 16 files of 1.0 to 1.5 equal           G
Die area                                       <= 4,418,000 um2        4,417,602 um2, the 1.1 outline               S
Static IR drop, TopMetal2 crossings            <= 3% per rail          0.058%, both                                 S
DRC with the extra rules, LVS, antenna         clean                   clean, both                                  S
Padding, reserved tracks, keep-out, TopMetal2  held                    held, both                                   R
Scan chains                                    8, balanced within one  7 of 1,172 and 1 of 1,173 flops, all shift   R
Mutants caught                                 >= 85%, >= 70%          28 of 30, 18 of 20, both                     S
Coverage, lines and branches                   >= 90%                  99.8%, 99.5%, both                           S
=============================================  ======================  ===========================================  =====

Where a cell holds two figures, the first is that of hse_spare and the second
that of hse_eco3. Here S is the sign-off run of each configuration within the
make signoff of the release, whose record checks held its figures to
``runs/signoff.csv``, R the project's reports on each layout within that run,
G its digest check, P ``make eco3-paths`` in the release clone and T
``make reset-timing`` on the hand-off parasitics, D ``make rdc`` on the final
netlist, Y ``make sdf-crossing`` and ``make sdf-mutant-e19`` within that run
on the SDF of the hand-off parasitics at the slow and fast corners, M ``make
mask-report`` on the GDS of ECO 2 and ECO 3, and U ``make eco3-mutants`` on
commit 5091184 (22 of 23 killed, the same logic and bench as the release),
which CI runs too. Where one figure stands, it holds for both layouts. Every
figure comes from the release runs of commit 2abe1aa or the runs named, on
the layouts of release 1.5.

Known weaknesses of release 1.5.1, none of which is a failed check, are those
of the earlier releases below and the following.

- The order of the hist half's reset against a request that hresetn cuts,
  and of HIST_RESET against a flip that hist_rst_n causes, rests on timing
  margins of the layout (M3 +0.37 ns and M2 +0.58 ns at the fast corner),
  which the reset timing report measures and make signoff runs, not on a
  whole clock cycle. Section 23.8 of the Specification gates later changes
  on it.
- Mutant E02 is caught only by the bench's check of the release order on two
  nets inside the design, which the project's RTL runs build and sign-off's
  runs leave out, and E18 only by the crossing's own assertions. E19 sets
  all bits of a swap in flight, which the ports allow, and is caught only by
  the timed check that no bit sets while HIST_RESET is 1.
- The first write after both resets may take four extra wait states when
  hresetn is released last, where hresetn alone allows three, and the bench
  accepts four in both cases.
- The timed simulation runs at the slow and fast corners with all-late or
  all-early delays, at 8 of the 87 phases of the two clocks in the write
  sweep, and not for both resets together, hist_rst_n against a write or
  scan mode. Metastability of more than one cycle is not modelled. Within
  make signoff it reads the hand-off parasitics, and the figures of its run
  record come from the sign-off parasitics of release 1.5.
- With the gate of F5 removed, no status bit is set without a swap only
  because the host half is cleared before a cleared done_toggle reaches its
  synchronizer, by about 0.42 ns at slow and 0.14 ns at fast, an order that
  no report measures. The design with the gate does not depend on it.
- A 35 um Metal4 piece of the sweep-done pulse net leads to no load, since
  its removal would change Metal4 and Via3.
- One more spare inverter shut in by held wires is excluded by hand in
  ``eco/eco3/spare_exclude.txt``.
- ``make -n`` of a sign-off rule (``signoff-eco3`` and the like) runs the
  sign-off, since the rule's line calls make for the reports.
- The spare base reruns its ECO stage at each make, since the stage copies a
  database that keeps an older date when nothing is repaired. The outputs are
  unchanged.
- The duplicates listing of the change holds two pairs: the option parsing
  of the two timed benches (``sim/sdf``), and the start of the ECO edits
  against the script of ECO 1, which stays as released.

3. Release 1.5
--------------

Release 1.5 is the spare-cell base hse_spare with the metal layers of ECO 3,
hse_eco3, a metal-only change on the routed ECO 2 layout (``make eco3`` into
``build/eco3``). Its function is that of release 1.4 with the resets of the
register crossing ordered so that no reset changes a register of the other
domain without a clock: each half of the crossing is cleared just after an
edge of its own clock, the hist half first, HIST_RESET is sampled, the read
data of the crossing keeps its value over a reset, and a sweep-done pulse
sets IRQ_STATUS only while HIST_RESET is 0 (Specification, section 23). The
reset-domain analysis, its report and the plan are in section 23, the review
of the plan in section 9 of the Design Review, and the effects at the ports in
sections 9.1 and 9.2 of the Interface Specification. The change rewires the
four flops of three synchronizers and takes six spare gates, adds, removes,
moves or resizes no cell, and changes 25 nets, four of which keep their wires
and gain only a branch. The masks that change against release 1.4 are Via1,
Metal2, Via2 and Metal3. The hand-off views are those of ECO 3. The figures
come from the layout that ``make eco3`` built from commit 9f017bb and from its
recorded sign-off run (run record ECO 3).

The release runs from a clean clone of commit 1247286, with the lock beside
it, ended as follows (run record Release 1.5). ``make signoff`` built every
layout, held those of 1.0 to 1.4 to their digests, and signed off the two
configurations of 1.5 side by side with the kit's extra DRC rules, in 57
minutes, and ran the project's reports on both layouts, which all passed. The
layouts of hse_spare, ECO 2 and ECO 3 were byte for byte those of the working
folder. hse_spare is signed off; hse_eco3 is not, with one item open.

=====================================  =============================================================
Run                                    Verdict
=====================================  =============================================================
``make signoff``, 1.0 to 1.4           RESULT release digests: passed, 10 files equal those of their
                                       releases
``make signoff``, hse_spare            SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``make signoff``, hse_eco3             SIGNOFF OPEN, 31 passed, open: constrained, record 18 of 18,
                                       frozen 13 of 13, extra DRC rules
``signoff run ... --release``,         SIGNOFF FAIL, 31 passed, failed: constrained (open items fail
hse_eco3                               a release)
=====================================  =============================================================

In release 1.5, ``signoff/pending`` held the one row of hse_eco3 (below).
Release 1.5.1 closes it.

The following table holds the targets of the release against the figures
measured on its two layouts. The targets are those of 1.4
(``signoff/hse_spare.toml`` and ``signoff/hse_eco3.toml``, which include the
locked ``signoff/hse_spare.limits.toml`` and ``signoff/hse_eco3.limits.toml``).

=============================================  ======================  ===========================================  =====
Target                                         Specification           Measured on hse_spare and hse_eco3           Run
=============================================  ======================  ===========================================  =====
Power, trace workload, typical, 8.70 ns        <= 34.0 mW              32.33 mW, both                               S
hist_clk setup, slow, OCV                      8.70 ns, slack >= 0     +1.026 ns, both                              S
Hold, fast and slow                            slack >= 0              +0.042 ns (fast), +0.206 ns (slow), both     S
Paths of ECO 3, setup slow, hold fast          slack >= 0              +7.666 ns, +0.188 ns                         P
Paths through the clear arcs of the crossing   slack >= 0              +3.646 ns (slow), +0.286 ns (fast)           T
Reset order margins M2, M2c, M3, fast          > 0                     +0.579, +0.630, +0.371 ns                    T
Reset-domain crossings                         every one listed        153,503 in 22 rows, 0 unlisted               D
Runt of finding D1, timed simulation           none on ECO 3           none; 99 partial sets on 1.4                 Y
Scan shift mode                                20 MHz                  setup +3.665 ns; +3.622 ns, hold +0.042 ns   S
Crossings and hist_rst_n                       <= 8.70 ns              bounded, except hresetn into the hist_clk    S
                                                                       sampler (pending)
hist_clk insertion, skew                       <= 3.0 ns, <= 0.6 ns    1.758 ns, 0.536 ns, both                     R
hclk insertion, skew                           <= 3.0 ns, <= 0.6 ns    0.488 ns, 0.070 ns, both                     R
Trace workload throughput                      >= 3,000 hits/kcycle    3,136                                        S
Peak throughput                                >= 4,000 hits/kcycle    4,000                                        S
Sweep time                                     <= 1,024 cycles         1,024                                        S
Cells, synthesis                               about 32,000            35,877; 36,015 (ECO 3 synthesis)             S
Spare cells                                    as planned              3,416 of 3,416; 27 claimed by ECO 2 and 3    R
Layers of ECO 2 kept by ECO 3                  base, Via3 and up       0 cells added, removed, moved, resized       S
Masks that change against 1.4                  plan: Via1 to Metal3    Via1, Metal2, Via2, Metal3, 4 of 34 layers   M
Nets rerouted by ECO 3                         <= 50                   25                                           S
Die area                                       <= 4,418,000 um2        4,417,602 um2, the 1.1 outline               S
Static IR drop, TopMetal2 crossings            <= 3% per rail          0.058%, both                                 S
DRC with the extra rules, LVS, antenna         clean                   clean, both                                  S
Padding, reserved tracks, keep-out, TopMetal2  held                    held, both                                   R
Scan chains                                    8, balanced within one  7 of 1,172 and 1 of 1,173 flops, all shift   R
Mutants caught                                 >= 85%, >= 70%          28 of 30, 18 of 20, both                     S
Coverage, lines and branches                   >= 90%                  99.8%, 99.5%, both                           S
=============================================  ======================  ===========================================  =====

Where a cell holds two figures, the first is that of hse_spare and the second
that of hse_eco3. Here S is the recorded sign-off run of each configuration
(figures in ``runs/signoff.csv``), R the project's reports on each layout
(``make spare-reports`` and ``make eco3-reports``, the clock trees on the
sign-off SPEF of each), P ``make eco3-paths`` and T ``make reset-timing`` on
the hand-off parasitics, D ``make rdc`` on the final netlist, Y ``make
sdf-crossing`` on the SDF of the sign-off parasitics at the slow corner, and M
``make mask-report`` on the GDS of ECO 2 and ECO 3. Where one figure stands,
it holds for both layouts. The run record ECO 3 gives the runs that failed and
the timing of every mode and corner before and after.

In release 1.5 hse_eco3 is not signed off: its sign-off ends SIGNOFF OPEN,
with one row in ``signoff/pending``. The crossing check wants a bound of at most 8.70 ns on
the path from hresetn into the hist_clk sampler of the crossing, and that
bound counts the specification's 9.0 ns bus input delay of the port, so no
constraint within the limits can meet it. Three were run (run record ECO 3).
The port is sampled itself because sampling behind an hclk register, as
release 1.4 does, misses the order that keeps a request cut by hresetn from
the register block by 0.12 ns at the fast corner.

Known weaknesses of release 1.5, none of which is a failed check apart from
the pending row, are those of the earlier releases below and the following.

- The order of the hist half's reset against a request that hresetn cuts,
  and of HIST_RESET against a flip that hist_rst_n causes, rests on timing
  margins of the layout (M3 +0.37 ns and M2 +0.58 ns at the fast corner),
  which the reset timing report measures and make signoff runs, not on a
  whole clock cycle.
- Three of 23 mutants of the ECO 3 logic pass the testbench, each with its
  reason in ``eco/eco3/mutants.txt``; the gate of the IRQ_STATUS set among
  them shows only in a timing simulation.
- A 35 um Metal4 piece of the sweep-done pulse net leads to no load, since
  its removal would change Metal4 and Via3.
- The timed simulation of the crossing runs at the slow corner only, on a cut
  of the netlist with the swap forced.
- One more spare inverter shut in by held wires is excluded by hand in
  ``eco/eco3/spare_exclude.txt``.

4. Release 1.4
--------------

Release 1.4 is the pair of the spare-cell base hse_spare and ECO 2, hse_eco2.
The base is the low-power block of release 1.3 with 3,416 spare cells and 28
spare scan flops, inserted after global placement (``make spare`` into
``build/spare``, plan in section 21 of the Specification). The chip takes its
base layers into the tape-out. ECO 2 adds bit 2 of IRQ_STATUS and IRQ_ENABLE,
DROPPED, which marks a swap taken after one or more deferred swaps were
dropped (Interface Specification, section 8.2). It is a metal-only change on
the routed base (``make eco2`` into ``build/eco2``, plan in section 22): the
patched RTL is built from 21 spares and the pins of existing cells, no cell
is added, moved or resized, and 53 nets are routed again with every other net
held. The masks that change are Via1 to Metal5 (``make mask-report``). The
hand-off views of release 1.4 are those of ECO 2, and the review of the change
is section 8 of the Design Review. The figures come from the layouts that
``make spare`` built from the sources of commit d22ec2f and ``make eco2`` from
commit 4fa8f75, which later commits keep, and from their recorded sign-off
runs (run records The Spare-Cell Base and ECO 2).

The release runs from a clean clone of commit 38c4540, with the lock beside
it, ended as follows (run record Release 1.4). ``make signoff`` built the six
layouts and signed off the six configurations in three lanes side by side,
the four of 1.2 to 1.4 with the kit's extra DRC rules, in 105 minutes, and ran
the project's reports on the six layouts, which all passed. The six layouts
were byte for byte those of the working folder, and those of 1.0 to 1.3
those of the release build of 1.3. The block is signed off in the five
releases.

=====================================  =============================================================
Run                                    Verdict
=====================================  =============================================================
``make signoff``, hse                  SIGNOFF PASS, 31 checks, record 18 of 18
``make signoff``, hse_eco1             SIGNOFF PASS, 32 checks, record 18 of 18, frozen 5 of 5
``make signoff``, hse_125              SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``make signoff``, hse_lp               SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``make signoff``, hse_spare            SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``make signoff``, hse_eco2             SIGNOFF PASS, 32 checks, record 18 of 18, frozen 9 of 9, extra DRC rules
``signoff run ... --release``,         SIGNOFF PASS, 32 checks, record 18 of 18, frozen 9 of 9
hse_eco2
=====================================  =============================================================

``signoff/pending`` is empty.

The following table holds the targets of the release against the figures
measured on its two layouts. The targets are those of 1.3, with the goal of
at most 34.0 mW on the power of the trace workload (``signoff/hse_spare.toml``
and ``signoff/hse_eco2.toml``, which include the locked
``signoff/hse_spare.limits.toml`` and ``signoff/hse_eco2.limits.toml``).

=============================================  ======================  ===========================================  =====
Target                                         Specification           Measured on hse_spare and hse_eco2           Run
=============================================  ======================  ===========================================  =====
Power, trace workload, typical, 8.70 ns        <= 34.0 mW              32.33 mW, both (1.3: 32.21 mW)               S
hist_clk setup, slow, OCV                      8.70 ns, slack >= 0     +1.026 ns, both                              S
Hold, fast and slow                            slack >= 0              +0.042 ns (fast), +0.206 ns (slow), both     S
Paths of ECO 2, setup slow, hold fast          slack >= 0              +3.542 ns, +0.150 ns                         P
Clock gate enables, setup slow, hold fast      slack >= 0              +2.959 ns, +0.326 ns, both                   G
Scan shift mode                                20 MHz                  setup +3.665 ns, hold +0.042 ns, both        S
Crossings and hist_rst_n                       <= 8.70 ns              bounded, every path between clocks timed     S
hist_clk insertion, skew                       <= 3.0 ns, <= 0.6 ns    1.758 ns, 0.536 ns, both                     R
hclk insertion, skew                           <= 3.0 ns, <= 0.6 ns    0.488 ns, 0.070 ns, both                     R
Trace workload throughput                      >= 3,000 hits/kcycle    3,136                                        S
Peak throughput                                >= 4,000 hits/kcycle    4,000                                        S
Sweep time                                     <= 1,024 cycles         1,024                                        S
Hit latency                                    <= 7 cycles             6 cycles                                     R
Cells, synthesis                               about 32,000            35,877; 35,790 (ECO 2 synthesis)             S
Spare cells                                    as planned              3,416 of 3,416; 21 claimed by ECO 2          R
Base layers of hse_spare in ECO 2              kept                    0 cells moved or resized, fill kept          S
Masks that change                              plan: Via1 to Metal5    Via1 to Metal5, 8 of 34 GDS layers           M
Nets rerouted by ECO 2                         <= 100                  53                                           S
Die area                                       <= 4,418,000 um2        4,417,602 um2, the 1.1 outline               S
Outline, ports, pins, pin order of 1.1         kept                    0 changes                                    S
Macro area                                     >= 1,306,000 um2        1,306,179 um2                                S
Static IR drop, TopMetal2 crossings            <= 3% per rail          0.058%, both                                 S
DRC with the extra rules, LVS, antenna         clean                   clean, both                                  S
Padding, reserved tracks, keep-out, TopMetal2  held                    held, both                                   R
Scan chains                                    8, balanced within one  7 of 1,172 and 1 of 1,173 flops, all shift   R
Mutants caught                                 >= 85%, >= 70%          28 of 30, 18 of 20; 28 of 30, 19 of 20       S
Coverage, lines and branches                   >= 90%                  99.8%, 99.5%, both                           S
=============================================  ======================  ===========================================  =====

Where a cell holds two figures, the first is that of hse_spare and the second
that of hse_eco2. Here S is the recorded sign-off run of each configuration (figures in
``runs/signoff.csv``), R the project's reports on each layout (``make
spare-reports`` and ``make eco2-reports``, the clock trees on each layout's
sign-off SPEF in the make signoff of release 1.4; the figures 1.702 ns and
0.528 ns that this table gave for hse_spare came from the report's own
extraction), G the gate timing report
(``make gate-timing`` on each layout), P ``make eco2-paths`` and M ``make
mask-report`` on the two GDS files. Where one figure stands, it holds for
both layouts. The run records The Spare-Cell Base and ECO 2 give the runs that
failed and the timing of every mode and corner before and after.

Known weaknesses of release 1.4, none of which is a failed check, are those of
the earlier releases below and the following.

- The change reads four nets of the base that run on Metal4 and Metal5, so it
  changes eight masks where a change on local nets would change five. The
  router routes a changed net whole, and no partial reroute was tried.
- The five spare flops that ECO 2 takes are renamed after their registers,
  because equivalence and the crossing check pair registers by name, so the
  figures count them as five cells removed and five added.
- One spare inverter, whose output the router found shut in by held wires,
  is excluded by hand in ``eco/eco2/spare_exclude.txt``.
- Review findings D1 (a runt pulse when hist_rst_n clears the done
  synchronizer, since release 1.0) and D9 need a timing simulation with SDF,
  which is not run.
- Three of 26 mutants of the ECO 2 logic pass the testbench, each with the
  reason in ``eco/eco2/mutants.txt``, and the sign-off mutation check leaves
  two mutants of older logic alive.
- The worst fast hold is +42 ps on a scan input port, and +57 ps between
  registers and macros.

5. Release 1.3
--------------

Release 1.3 is the low-power block hse_lp: the function of release 1.1 at
115 MHz with 68 clock gates, with the abstract of 1.1, so that the chip swaps
its views without a floorplan change. Its RTL is the 1.1 RTL with a patch of
its own (``lowpower/hse_lp_rtl.patch``), applied after that of ECO 1, and the
whole flow runs again from synthesis (``make hselp`` into ``build/hse_lp``)
with the 1.0 constraints and the settings of ``lowpower/hse_lp_config.mk``. The
plan is section 20 of the Specification, the review of the patch is section 6
of the Design Review, and the run record The Low-Power Block gives the runs.
The figures come from the layout that ``make hselp`` builds from commit
45b633f, which later commits keep.

The release runs from a clean clone, brought to commit 3f0c6d5 before its
sign-off runs, with the lock beside it, ended as follows (run record Release
1.3). ``make signoff`` built the four
layouts, signed off the four configurations, the grade and the low-power block
with the kit's extra DRC rules, and ran the project's reports on the four
layouts, which all passed. The four layouts were byte for byte those of the
working folder, and those of 1.0 to 1.2 those of the release build of 1.2. The
block is signed off in the four releases.

=====================================  =============================================================
Run                                    Verdict
=====================================  =============================================================
``make signoff``, hse                  SIGNOFF PASS, 31 checks, record 18 of 18
``make signoff``, hse_eco1             SIGNOFF PASS, 32 checks, record 18 of 18, frozen 5 of 5
``make signoff``, hse_125              SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``make signoff``, hse_lp               SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``signoff run ... --release``,         SIGNOFF PASS, 32 checks, record 18 of 18, frozen 4 of 4
hse_lp
=====================================  =============================================================

``signoff/pending`` is empty.

The following table holds the targets of the block against the figures
measured on its layout. The targets are those of 1.0, with the goal of at most
38.0 mW on the power of the trace workload (``signoff/hse_lp.toml``, which
includes the locked ``signoff/hse_lp.limits.toml``).

=============================================  ======================  ==========================================  =====
Target                                         Specification           Measured on release 1.3                     Run
=============================================  ======================  ==========================================  =====
Power, trace workload, typical, 8.70 ns        <= 38.0 mW              32.21 mW (1.1: 47.40 mW)                    S
Idle power, enabled without traffic            stated as measured      16.93 mW (1.1: 33.90 mW)                    I
hist_clk setup, slow, OCV                      8.70 ns, slack >= 0     +0.880 ns                                   S
Hold, fast and slow                            slack >= 0              +0.026 ns (fast), +0.180 ns (slow)          S
Clock gate enables, setup slow, hold fast      slack >= 0              +3.189 ns, +0.329 ns                        G
Scan shift mode                                20 MHz                  setup +3.701 ns, hold +0.026 ns             S
Crossings and hist_rst_n                       <= 8.70 ns              bounded, every path between clocks timed    S
hist_clk insertion, skew, gated and ungated    <= 3.0 ns, <= 0.6 ns    1.999 ns, 0.555 ns (slow)                   R
hclk insertion, skew                           <= 3.0 ns, <= 0.6 ns    0.471 ns, 0.071 ns (slow)                   R
Trace workload throughput                      >= 3,000 hits/kcycle    3,136                                       S
Peak throughput                                >= 4,000 hits/kcycle    4,000                                       S
Sweep time                                     <= 1,024 cycles         1,024                                       S
Hit latency                                    <= 7 cycles             6 cycles                                    R
Cells, synthesis                               about 32,000            35,877                                      S
Starting utilization on the 1.1 outline        stated as measured      51.03%                                      R
Die area                                       <= 4,418,000 um2        4,417,602 um2, the 1.1 outline              S
Outline, ports, pins, pin order of 1.1         kept                    0 changes                                   S
Macro area                                     >= 1,306,000 um2        1,306,179 um2                               S
Static IR drop, TopMetal2 crossings            <= 3% per rail          0.067% VDD, 0.067% VSS                      S
DRC with the extra rules, LVS, antenna         clean                   clean, 862 rules                            S
Clock trunks on Metal4 and Metal5              all but pin access      387 nets, none off, 156.2 um of pin access  R
Net into each clock gate a trunk               all 68 gates            68 of 68                                    R
Padding, reserved tracks, keep-out, TopMetal2  held                    held                                        R
Scan chains                                    8, balanced within one  8 of 1,168 or 1,169 flops, all shift        R
Mutants caught                                 >= 85%, >= 70%          28 of 30, 18 of 20                          S
Coverage, lines and branches                   >= 90%                  99.8%, 99.5%                                S
Abstract and stand-alone SDC                   match the layout        197 pins, 2,412 slacks agree                H
=============================================  ======================  ==========================================  =====

Here S is the sign-off run of ``signoff/hse_lp.toml`` that recorded its figures
in ``runs/signoff.csv`` (on commit 45b633f), R the project's reports on the
block's layout (``make hselp-reports``), H the hand-off reports
(``make hselp-handoff``), G the gate timing report (``make hselp-gate-timing``)
and I the idle power runs (``make idle-power``) on the final netlists of 1.1
and 1.3, at the typical corner with hist_clk at 8.70 ns, from a 2,000-cycle
window of ``tests/idle_power/hse_idle_tb.sv``. The run record The Low-Power
Block gives the power by kind and by unit before and after.

Known weaknesses of release 1.3, none of which is a failed check, are those of
releases 1.0 and 1.1 below and the following.

- Fast hold has 26 ps of margin, on the path from u_post.out_sigma, behind
  the divide step gate, into result macro 1.
- The hist_clk skew of 0.555 ns leaves 0.045 ns below the limit of 0.6 ns. The
  gated delay line of the slot buffer ends latest and the counter macros
  start earliest.
- Nine of 36 enable mutants pass the gate activity checks of the workload run.
  Four are killed by other runs of the testbench, and five cannot be seen
  (three drop the reset term that only a two-state start needs, one is
  equivalent and one needs 65,536 waveform ends in a frame); the list in
  ``tests/gate_activity/enable_mutants.txt`` gives each reason.
- The sign-off mutation check leaves u_cdc.u_ack_sync.q without its reset
  alive besides the two mutants of 1.0 and 1.1. It keeps its start value only
  until the first hclk edge after a reset. root_next[33] stuck at 0, which the
  testbench also passes, is caught by the unit test of post-processing.
- No run of the locked testbench writes FRACTION in mid-sweep. Only the hold
  check of the sweep setup gate covers that case.
- Sizing recovery was not applied (Specification, section 20.7).

6. Release 1.2
--------------

Release 1.2 is the 125 MHz grade: the function of release 1.1 with hist_clk at
8.00 ns, with the abstract of 1.1, so that the chip swaps its views without a
floorplan change. The whole flow runs again from synthesis at the grade's
period (``make hse125`` into ``build/hse_125``), with the grade's constraints
(``constraints/hse_125_*.sdc``, whose period is set once in
``hse_125_grade.sdc``) and settings (``grade/hse_125_config.mk``). The plan is
section 19 of the Specification, and the run record The 125 MHz Grade gives the
runs. No change to the RTL was needed. The only change of the flow that the
grade uses is the placement of the read capture registers beside the counter
macro pins. The figures come from the layout that ``make hse125`` builds from
commit 28de198, which later commits keep.

The release runs from a clean clone of commit 357d2fa, with the lock beside
it, ended as follows (run record Release 1.2). ``make signoff`` built the three
layouts, signed off the three configurations, the grade with the kit's extra
DRC rules, and ran the project's reports on the three layouts, which all
passed. The three layouts were byte for byte those of the working folder. The
block is signed off in the three releases.

=====================================  =============================================================
Run                                    Verdict
=====================================  =============================================================
``make signoff``, hse                  SIGNOFF PASS, 31 checks, record 18 of 18
``make signoff``, hse_eco1             SIGNOFF PASS, 32 checks, record 18 of 18
``make signoff``, hse_125              SIGNOFF PASS, 32 checks, record 18 of 18, extra DRC rules
``signoff run ... --release``,         SIGNOFF PASS, 32 checks, record 18 of 18, frozen 4 of 4
hse_125
=====================================  =============================================================

``signoff/pending`` is empty.

The following table holds the targets of the grade against the figures
measured on its layout. The targets are those of 1.0 but for the period of
hist_clk and the bound on crossings, both 8.00 ns (``signoff/hse_125.toml``,
which includes the locked ``signoff/hse_125.limits.toml``).

=============================================  ======================  ==========================================  =====
Target                                         Specification           Measured on release 1.2                     Run
=============================================  ======================  ==========================================  =====
hist_clk setup, slow, OCV                      8.00 ns, slack >= 0     +0.554 ns                                   S
Hold, fast and slow                            slack >= 0              +0.037 ns (fast), +0.108 ns (slow)          S
hclk setup, slow                               20.0 ns, slack >= 0     +8.250 ns                                   S (a)
hclk hold, fast                                slack >= 0              +0.126 ns                                   S (a)
Scan shift mode                                20 MHz                  setup +2.996 ns, hold +0.037 ns             S
Crossings and hist_rst_n                       <= 8.00 ns              bounded, every path between clocks timed    S
hist_clk insertion, skew                       <= 3.0 ns, <= 0.6 ns    1.641 ns, 0.509 ns (slow)                   R
hclk insertion, skew                           <= 3.0 ns, <= 0.6 ns    0.493 ns, 0.067 ns (slow)                   R
Trace workload throughput                      >= 3,000 hits/kcycle    3,138                                       S
Peak throughput                                >= 4,000 hits/kcycle    4,000                                       S
Sweep time                                     <= 1,024 cycles         1,024                                       S
Hit latency                                    <= 7 cycles             6 cycles                                    R
Cells, synthesis                               about 32,000            41,214                                      S
Starting utilization on the 1.1 outline        stated as measured      52.09%                                      R
Die area                                       <= 4,418,000 um2        4,417,602 um2, the 1.1 outline              S
Outline, ports, pins, pin order of 1.1         kept                    0 changes                                   S
Macro area                                     >= 1,306,000 um2        1,306,179 um2                               S
Power, workload, typical                       not limited             51.1 mW                                     S
Static IR drop, TopMetal2 crossings            <= 3% per rail          0.058% VDD, 0.057% VSS                      S
DRC with the extra rules, LVS, antenna         clean                   clean, 862 rules                            S
Clock trunks on Metal4 and Metal5              all but pin access      246 nets, none off, 136.7 um of pin access  R
Padding, reserved tracks, keep-out, TopMetal2  held                    held                                        R
Scan chains                                    8, balanced within one  8 of 1,168 or 1,169 flops, all shift        R
Mutants caught                                 >= 85%, >= 70%          29 of 30, 19 of 20                          S
Coverage, lines and branches                   >= 90%                  99.8%, 99.5%                                S
Abstract and stand-alone SDC                   match the layout        197 pins, 2,412 slacks agree                H
=============================================  ======================  ==========================================  =====

Here S is the sign-off run of ``signoff/hse_125.toml`` that recorded its
figures in ``runs/signoff.csv`` (on commit 339dd7b), R the project's reports on
the grade's layout (``make hse125-reports``) and H the hand-off reports
(``make hse125-handoff``). (a) ``scripts/clock_slacks.tcl`` on the database of
that sign-off run. The worst setup path is the read of a counter macro into its
capture register, which needs 7.45 ns and sets the grade's ceiling near
134 MHz (Specification, section 19.6).

Known weaknesses of release 1.2, none of which is a failed check, are those of
releases 1.0 and 1.1 below and the following.

- Fast hold has 37 ps of margin, on the same scan input path as in 1.0 and 1.1.
- The hist_clk skew of 0.509 ns leaves 0.091 ns below the limit of 0.6 ns.
- The logic paths of sweep pass 1, sweep pass 2 and post-processing come within
  0.06 ns of the macro read path, so a faster grade needs work in both.

7. Release 1.1
--------------

Release 1.1 is release 1.0 with ECO 1, which adds bit 1, SATURATED, to
IRQ_STATUS and IRQ_ENABLE (Interface Specification, section 8.2). The ECO is a
script on the routed 1.0 database (``eco/eco1/eco1.tcl``), and its RTL and
testbench changes are patches in ``eco/eco1`` that make applies to a copy, so
the 1.0 RTL and scripts still build the 1.0 database. Its figures come from the
layout that ``make eco1`` builds from commit 97e7ef1. Later commits change
documents, the testbench patch and one query of the ECO procedures, after which
``make eco1`` gives the same final DEF and netlist. The run record ECO 1 in
``runs/`` gives the changes and the timing before and after.

The release runs from a clean clone of commit f1dab5d, with the lock beside
it, ended as follows (run record Release 1.1). ``make signoff`` built and
signed off both configurations and ran the project's reports on both layouts,
which all passed. The block is signed off in both releases.

=====================================  =============================================================
Run                                    Verdict
=====================================  =============================================================
``make signoff``, hse                  SIGNOFF PASS, 31 checks
``make signoff``, hse_eco1             SIGNOFF PASS, 32 checks
``signoff run ... --release``, hse     SIGNOFF PASS, 31 checks, record 18 of 18
``signoff run ... --release``,         SIGNOFF PASS, 32 checks, record 18 of 18, frozen 5 of 5
hse_eco1
=====================================  =============================================================

``signoff/pending`` is empty.

The following table holds the figures of release 1.1 that differ from those of
release 1.0, and the targets of the ECO (``signoff/hse_eco1.toml``, derived in
section 18.4 of the Specification). Every other figure of the table of release
1.0 is the same on the 1.1 layout to the digits given there.

=============================================  ======================  ==========================================  =====
Target                                         Specification           Measured on release 1.1                     Run
=============================================  ======================  ==========================================  =====
Hold, fast and slow                            slack >= 0              +0.039 ns (fast), +0.115 ns (slow)          S
Scan shift mode                                20 MHz                  setup +1.848 ns, hold +0.039 ns             S
Cells, synthesis of the patched RTL            about 32,000            41,848                                      S
Starting utilization                           52% +- 0.5              52.22%                                      R
Power, workload, typical                       not limited             47.40 mW                                    S
hclk insertion, skew                           <= 3.0 ns, <= 0.6 ns    0.509 ns, 0.078 ns (slow)                   R
Scan chains                                    8, balanced within one  8 of 1,168 or 1,169 flops, all shift        R
Clock trunks on Metal4 and Metal5              all but pin access      318 nets, none off, 144.7 um of pin access  R
Start cells moved                              0                       0                                           S
Cells added                                    <= 90                   51                                          S
Nets rerouted                                  <= 200                  159                                         S
Mutants caught, patched RTL                    >= 85%, >= 70%          29 of 30, 19 of 20                          S
Coverage, lines and branches, patched RTL      >= 90%                  99.8%, 99.5%                                S
=============================================  ======================  ==========================================  =====

Here S is the sign-off run of ``signoff/hse_eco1.toml`` that recorded its
figures in ``runs/signoff.csv`` and R the project's reports on the ECO layout
in the release run (``make eco1-reports`` within ``make signoff``). The worst setup slack of shift mode lies on the path
from hist_rst_n to hrdata[0] in both releases.

Known weaknesses of release 1.1, none of which is a failed check, are those of
release 1.0 below and the following.

- Fast hold has 39 ps of margin, on the same scan input path as in 1.0.
- One hist_clk flop that balances the scan chains has a scan wire of 301 um to
  its new chain, because the chains next to the new flops were already one
  flop longer.
- Three hand-made mutants of the new logic pass the testbench. The design
  review (section 5) argues that no port can show them.
- The starting utilization of the report on the ECO layout (52.22%) counts the
  cells of the patched synthesis on the outline of 1.0.

8. Release 1.0
--------------

This is release 1.0 of the block. Its figures come from the layout that
``make final`` builds from commit 453a44b. Later commits change documents,
records and the committed views of that layout, and move one repeated step of
the routing scripts into a shared procedure, after which ``make final`` at 8
threads gives the same final DEF, netlist and database byte for byte, and the
same GDS apart from the time stamps of its records. The full
sign-off run on that layout (``signoff run signoff/hse.toml -j 8 --record``)
ended in SIGNOFF PASS with 30 checks passed, and every report of the
project (``make reports``) and of the hand-off views (``make handoff``)
passed. ``signoff/pending`` is empty. The release run from a clean clone of
commit bdd7b7b (``make signoff``, then ``signoff run signoff/hse.toml
--release``) ended in SIGNOFF PASS with 30 checks passed, its figures equal
to the recorded ones, and is recorded in the run record Release 1.0. The block
is signed off.

8.1 Targets and Results
^^^^^^^^^^^^^^^^^^^^^^^

The following table holds the specification's targets against the figures
measured on that layout. Each figure comes from the recorded sign-off run
(S), the project's reports (R) or the hand-off reports (H). The sign-off run
was made on the layout of commit 453a44b, and the reports are those of the
release run, whose layout is the same, unless a note names another run.

=============================================  ======================  ==========================================  =====
Target                                         Specification           Measured                                    Run
=============================================  ======================  ==========================================  =====
hist_clk setup, slow, OCV                      8.70 ns, slack >= 0     +0.817 ns                                   S
Hold, fast and slow                            slack >= 0              +0.041 ns (fast), +0.115 ns (slow)          S
hclk setup, slow                               20.0 ns, slack >= 0     +8.078 ns                                   S (a)
hclk hold, fast                                slack >= 0              +0.130 ns                                   S (a)
Scan shift mode                                20 MHz                  setup +1.945 ns, hold +0.041 ns             S
hist_clk insertion, skew                       <= 3.0 ns, <= 0.6 ns    1.697 ns, 0.472 ns (slow)                   R
hclk insertion, skew                           <= 3.0 ns, <= 0.6 ns    0.502 ns, 0.068 ns (slow)                   R
Trace workload throughput                      >= 3,000 hits/kcycle    3,136                                       S
Peak throughput                                >= 4,000 hits/kcycle    4,000                                       S
Sweep time                                     <= 1,024 cycles         1,024                                       S
Hit latency                                    <= 7 cycles             6 cycles                                    R (b)
Cells, synthesis                               about 32,000            40,989                                      S (c)
Starting utilization                           52% +- 0.5              52.04%                                      R
Die area                                       <= 4,418,000 um2        4,417,602 um2 (2,574.18 x 1,716.12 um)      S
Macro area                                     >= 1,306,000 um2        1,306,179 um2                               S
Power, workload, typical                       not limited             47.36 mW                                    S
Static IR drop, TopMetal2 crossings            <= 3% per rail          0.047% VDD, 0.047% VSS                      S
DRC, LVS, antenna, router                      clean                   clean                                       S
Clock trunks on Metal4 and Metal5              all but pin access      318 nets, none off, 143.8 um of pin access  R
Padding, reserved tracks, keep-out, TopMetal2  held                    held                                        R
Scan chains                                    8, balanced within one  8 of 1,168 flops, all shift                 R
Mutants caught                                 >= 85%, >= 70%          29 of 30, 19 of 20                          S
Coverage, lines and branches                   >= 90%                  99.8%, 99.5%                                S
Abstract and stand-alone SDC                   match the layout        197 pins, 2,412 slacks agree                H
=============================================  ======================  ==========================================  =====

(a) ``scripts/clock_slacks.tcl`` on the database of that sign-off run. (b)
The hit-latency testbench (``make hit-latency``, Specification section 16.5) on
the RTL of commit 5d8d602 with the testbench of the following commit, worst of
1,212 conflict-free hits. (c) The Specification (section 16.3) gives the
measured count by unit as the planned size, and the run record Synthesis at
BINS = 8 explains the difference from the requirements' estimate.

Known weaknesses, none of which is a failed check, are as follows.

- Fast hold has 41 ps of margin, on a scan input path in func.
- Two mutants survive the testbench (the deferred-swap flag without its reset
  and the crossing's busy flag held at 1). The Specification (section 17)
  argues that no port can show them under resets of the specified length.
- The sign-off of 1.0 and 1.1 leaves the extra rules of the kit's DRC deck
  out, as a release of this size allows. They ran once on both layouts and
  found no marker (run record Extra DRC Rules).
- The rtl check of sign-off proves all but some compare points of
  u_post.product_high, which rest on 20,000 random cycles. Their number
  depends on the run and on the load of the machine, from 194 to 275: 194 of
  31,123 on hse and 194 of 31,138 on hse_eco1 in the make signoff of release
  1.2, 194 of 31,138 in the recorded run of hse_125 and 275 in the run of
  hse_125 within that make signoff, which ran beside the other two (run record
  Release 1.2). An earlier make signoff beside other jobs left 264 on hse and
  267 on hse_eco1.
- The trace workload exceeds its goal by 4.5%, and the margin rests on an
  update rate of about 3.7 hits a cycle.
- The padding flags 33,258 cells, about 0.121 mm2 against the 0.07 mm2 that
  the Specification (section 15) planned. The starting utilization of 52%
  includes it.

8.2 RTL Freeze
^^^^^^^^^^^^^^

The RTL is frozen at commit 9ed2e06 (BINS = 8). The outline was derived once
from 52% starting utilization and is fixed in the floorplan settings: die
2,574.18 x 1,716.12 um, core 2,533.44 x 1,670.76 um. The floorplan check holds
the starting utilization of each synthesized netlist to 52% within half a
point (52.04% at the freeze). After the freeze an RTL change needs a reason
from a report, a review or a failing test.
