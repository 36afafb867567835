=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Revision 2.0
============

1. Layout
---------

Revision 2.0 is built from synthesis of ``rev2/rtl`` by ``make rev2`` with the
settings of the spare-cell base (``rev2/hse_rev2_config.mk``): the 1.5.1
outline, the macros placed as in section 12 of the Specification, the spare
cells of section 21 inserted after global placement by the plan, and the eight
scan chains stitched with the spare flops in them. The constraints are
``rev2/hse_rev2_func.sdc`` and ``rev2/hse_rev2_shift.sdc``, which source the
common ones. The flow is deterministic at eight threads: two builds of the
same netlist, in two folders, gave the same final DEF, netlist and GDS.

The stages took the following times at eight threads on the working folder,
with other runs beside it.

===============  ==============  ============================================
Stage            Time            Result
===============  ==============  ============================================
Synthesis        8 s             36,349 cells, 9,364 registers
Floorplan        3 s             the pins of 1.5.1 in place and order
Power grid       44 s
Placement        2 s + 6 s       starting utilization 51.14%, stated
Spares, stitch   1 s             3,328 spares in 150 groups, 8 chains
Clock trees      35 s
Global route     12 s            no overflow
Detailed route   10 s            no violation
ECO stage        4 s             nothing to repair
Final, GDS       11 s            50,368 cells without fill, 54.21%
Hand-off views   3 min 56 s      abstract of 197 pins, 2,412 slacks agree
===============  ==============  ============================================

The final DEF carries the PINS section and the die area of the final DEF of
ECO 3 word for word, and its LEF abstract differs from that of 1.5.1 only in
the antenna areas of the pins and their order.

2. Faults on the Way
--------------------

Each of the following stopped a run once and was mended before the runs of
section 3.

* Synthesis could not read ``constraints/hse_func.sdc`` from the constraints
  of 2.0, which lie in ``rev2``, since it reads constraint files only in the
  folders that it is given. The synthesis script now names the folder of the
  common constraints as well.
* The floorplan stage stopped on two endpoints that the timer calls
  unconstrained, the D pins of the first flops of u_hist_running and
  u_hist_run_sample, which sample hist_rst_n. Both are bounded by the
  maximum delay of hist_rst_n. The endpoint check of the floorplan and
  placement stages now counts an endpoint bounded by set_max_delay alone as
  timed, and still fails on one that nothing bounds.
* The path from hresetn into the clear of u_hist_link_reset missed the
  crossing bound by 3.76 ns. It is an asynchronous release that the link
  reset's own two flops synchronize, so it takes the bound of the bus reset's
  sampler, the bus input delay and one hist_clk period, with its hold cut, as
  its reason in the constraints gives. It has +5.707 ns on the layout.
* The first crossing table of ``signoff/hse_rev2.toml`` named the scan chain
  that changes clock by a flop of u_cdc. The stitch of 2.0 ends it on a flop
  of u_ahb, and the row now names that unit.
* The first full sign-off run failed the design check on six system tasks in
  ``rev2/rtl``: a simulation model of a late first synchronizer flop that the
  2.0 reset cases had put into the RTL behind a macro. The model now stands in
  ``tests/rev2_reset/hse_sync_late.sv`` and is bound into the RTL by the
  cases, so the RTL holds only the synthesized logic (run record Revision 2.0,
  Resets of the Register Crossing). The same run failed the record check,
  since ``runs/signoff.csv`` held no row of hse_rev2, and a run with
  ``--record`` on the working folder added them.
* Two weaknesses of the make files went: ``make -n`` of a sign-off rule ran
  sign-off, because the rule called make for its reports on the same recipe
  line, and the spare base reran its ECO stage at every make, because the
  stage copied its database with a command that kept the old date. The
  sign-off rules now call make for their reports through a variable of their
  own, and the ECO stage copies with a new date. A second ``make spare`` and a
  second ``make rev2`` do nothing.

3. Sign-off
-----------

The sign-off run of ``signoff/hse_rev2.toml`` on the working folder passed
every check but design and record, as section 2 gives, in 38 minutes at seven
threads (drc 2,297 s). Its figures are those of the following table, which the
release run of the run record Release 2.0 repeats.

==========================  ===========================================
Figure                      Value
==========================  ===========================================
Setup, func, slow/typ/fast  +0.660, +2.614, +3.266 ns
Hold, func, slow/typ/fast   +0.152, +0.087, +0.020 ns (scan_in[7])
Setup, shift, slow          +3.413 ns
Hold, shift, fast           +0.020 ns
Clock trees                 hist_clk 1.971 ns, skew 0.557 ns; hclk 0.472
                            ns, 0.068 ns (``make rev2-reports``)
Power, trace workload       32.98 mW
Static IR drop              0.054%
DRC with the extra rules    clean, LVS clean, antenna clean
Mutants, coverage           96.7% (control 95.0%), lines 99.8%, branches
                            99.5%
==========================  ===========================================

The project's reports on the layout passed: clock trunks, padding, reserved
tracks, keep-out, TopMetal2, clock trees in both modes, utilization, the reset
simulation, the scan shift of all eight chains, the hit latency of the locked
bench on the 2.0 RTL (6 cycles), the spares, the reset-domain report (154,545
crossings in 25 rows, none unlisted) and the reset timing report (181 paths
from the samplers and link resets, worst setup +3.526 ns, worst hold +0.191
ns, orders R1 to R5 with +12.644 ns at least).

4. Not Run
----------

The hold of the fast corner on the scan input leaves 20 ps, and the skew of
hist_clk 0.557 ns of the 0.6 ns limit. No run tried to widen either.
