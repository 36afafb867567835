=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

The Spare-Cell Base
===================

1. Start
--------

The spare-cell base hse_spare is the low-power block of release 1.3 with
3,416 spare cells, the base layers of release 1.4 (Specification, section
21). ``make spare`` synthesizes the 1.3 sources into ``build/spare``, runs the
flow of 1.3 with the settings of ``spare/hse_spare_config.mk``, and inserts
the spares after the first global placement (``flow/spares.tcl``, stage
3_1_spares), before the scan chains are stitched. The layout of this record is
the one that ``make spare`` built at 8 threads from the sources of commit
d22ec2f. Its picture is ``runs/spare_layout.png``, in which the groups show
as small marks on the rows outside the logic as well.

.. image:: spare_layout.png
   :width: 600

2. Runs
-------

The runs that decided something are given in the following table, in order.

=====  ==============================================  ===============================================
Run    Change                                          Result
=====  ==============================================  ===============================================
Plan   Pitch of 180 um, 20 um of legalization          On the global placement of 1.3, the detailed
       tolerance                                       placement moved one spare by 20.5 um
1      Pitch of 170 um (85 um beside the units),       154 groups; the one-row strip beside the
       30 um tolerance, coverage held to 200 um        keep-out failed the coverage limit, and the
                                                       square grid left gaps near macros
2      Coverage judged on the rows clear of macros     Final +1.06 ns, hold +0.07 ns (fast); spare
       and blockages, groups added where a point is    check passed, farthest spare 15.3 um from its
       farther than the pitch                          plan point
Sign   ``signoff run signoff/hse_spare.toml -j 8``     31 checks passed, the record failed for want of
                                                       a row; the recorded run of section 5 follows
=====  ==============================================  ===============================================

The database refuses a connection to a dont_touch cell or net, so the stage
sets dont_touch on the gates, ties and tie nets after connecting them, and a
metal change must clear it first (Specification, section 21.8).

3. Spares
---------

The spare check (``make spare-check`` on the final DEF) counts the spares of
the following table, all in place. Each of the 154 groups holds 17 gates and
five tie cells, and 28 scan flops stand in the groups beside the units.

==========  ======  ====================  ==========  ==========
Kind        Cells   Master                Area, um2   Per group
==========  ======  ====================  ==========  ==========
inv         308     sg13g2_inv_1          1,677       2
nand2       308     sg13g2_nand2_1        2,235       2
nor2        308     sg13g2_nor2_1         2,235       2
nand3       154     sg13g2_nand3_1        1,397       1
nor3        154     sg13g2_nor3_1         1,397       1
a21oi       154     sg13g2_a21oi_1        1,397       1
a21o        154     sg13g2_a21o_1         1,956       1
o21ai       154     sg13g2_o21ai_1        1,397       1
a22oi       154     sg13g2_a22oi_1        1,677       1
xor2        154     sg13g2_xor2_1         2,235       1
mux2        154     sg13g2_mux2_1         2,794       1
buf         154     sg13g2_buf_1          1,118       1
delay       154     sg13g2_dlygate4sd3_1  2,515       1
diode       154     sg13g2_antennanp      838         1
tie         770     sg13g2_tielo          5,588       5
hist_flop   20      sg13g2_sdfrbpq_1      1,270       -
hclk_flop   8       sg13g2_sdfrbpq_1      508         -
Total       3,416                         32,235
==========  ======  ====================  ==========  ==========

The areas are the LEF sizes times the counts. The spares take 3.4% of the
cell area of the base, and the final utilization rose by 0.80 points.

No point of the rows clear of the macros and blockages lies farther than
169.2 um from a group (limit 200 um). The one-row strip between the keep-out
and counter macro 1 lies up to 316.4 um from a group, which the stage reports
only. The farthest spare is 15.3 um from its plan point (tolerance 30 um).
The hist_clk spares take the hist reset of u_result_buf.sweep_done and the
hclk spares hresetn, and every spare flop is on a free leaf of its tree. The
chains hold 7 x 1,172 and 1 x 1,173 flops, 9,377 in all, with one lockup
latch, and the hclk flops, spares included, lie after the latch in chain 5.
The self-test of the check (``make selftest-spare-check``) sees a dropped
spare, one moved by 150 um, one with another master and one moved by one site
against the base fail, and a copy with one spare claimed pass.

4. Against Release 1.3
----------------------

The figures of the recorded sign-off run (section 5), of ``make
spare-reports`` and of the flow's reports compare with release 1.3 as in the
following table.

===================================  =============  =============
Figure                               1.3            hse_spare
===================================  =============  =============
Setup, slow, func                    +0.880 ns      +1.026 ns
Hold, fast                           +0.026 ns      +0.042 ns
Hold, slow                           +0.180 ns      +0.206 ns
Power, trace workload, typical       32.21 mW       32.33 mW
Clock tree power                     6.78 mW        6.70 mW
Placed cells                         46,505         50,202
Final utilization                    53.28%         54.08%
hist_clk skew, slow (report)         0.555 ns       0.528 ns
hist_clk insertion, slow (report)    1.999 ns       1.702 ns
Static IR drop                       0.067%         0.058%
===================================  =============  =============

The 28 spare flops draw 116.5 uW of clock and register power in the workload
run, about 4 uW each, under the 7 uW that the plan took, and the spare gates
0.3 uW of leakage. The rest of the difference is the new placement and trees.
The worst setup path is the read of counter macro 2. The worst hold at the
fast corner is +0.042 ns from scan_in[5] into u_slot_buffer.stage_count[2147],
the first flop of chain 5, in both modes. The port's budget is taken from the
arrival at u_slot_buffer.stage_count[1962], 0.140 ns ahead of the capturing
flop on another leaf behind the slot buffer's delay-line gate, so the input
buffer's 0.11 ns is most of the margin that the flow's hold repair kept. The
worst hold between registers and macros is +0.057 ns, into the address of
counter macro 4 and into a data input of result macro 0, the kind of path
that had +0.026 ns in release 1.3. Each passes with the 50 ps uncertainty in
its slack.

5. Sign-Off
-----------

``signoff run signoff/hse_spare.toml -j 8 --record`` on this layout wrote the
rows of hse_spare into ``runs/signoff.csv`` and ended ``SIGNOFF PASS
hse_spare: 31 passed; not applicable: levels, faults, record``. DRC with the
extra rules found no marker, and LVS, antenna, equivalence with the 1.3
synthesis and with the 1.3 RTL, the frozen abstract of 1.1 and rebuilt
passed. ``make spare-equiv`` proved the final netlist equivalent to the 1.3
RTL. The project's reports (``make spare-reports``) all passed: trunks (409
trunk nets, 145.7 um of pin access), padding (32,178 cells of 41 masters),
reserved tracks, keep-out, TopMetal2, clock trees at each corner (hist_clk
insertion 1.702 ns and skew 0.528 ns, hclk 0.478 ns and 0.069 ns at the slow
corner), utilization (51.03% stated, 54.08% final), reset simulation, scan
shift over the eight chains, hit latency (6 cycles) and the spare check.

6. Self-Tests and What Was Not Run
----------------------------------

``make spare-selftest-reports`` ran the self-test of every project report on
this layout, the spare check's included, and each report failed its spoiled
input as it must. The density rules of the kit were not run, as for every
release.
