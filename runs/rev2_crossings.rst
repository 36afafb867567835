=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Revision 2.0, Crossing Row of the Bus Reset
===========================================

1. Change
---------

The last crossing row of hresetn in ``signoff/hse_rev2.toml`` has scheme
other, which the crossings check takes on its reason alone and prints as not
verified. It named no destination. Because the first matching row takes a
crossing, every crossing of hresetn that the synchronizer and reset rows above
it leave fell to this row, wherever it ended. Its reason covers the AHB unit
and the spare hclk flops only. The row now names exactly those destinations
(``u_ahb.*`` and ``spare_g*_hclk_flop_*``), so that a new load of hresetn
anywhere else has no row and fails the check.

2. Run
------

The 2.0 layout was built with ``make THREADS=6 rev2`` on the content of
commit de297ac (3 min 9 s from the floorplan). The crossings check was run on
it before and after the change, and the early sign-off after it:

.. code-block:: sh

   signoff run signoff/hse_rev2.toml -j 6 --only crossings --out build/check_crossings
   signoff run signoff/hse_rev2.toml -j 6 --early build/rev2/3_2_dpl.def --out build/check_early

3. Results
----------

The counts of ``report.json`` and ``crossings/crossings.tsv`` are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Crossings in func
     - 142
     - 142
   * - Taken by the other row of hresetn
     - 51
     - 51
   * - Taken by the reset row of hresetn
     - 4
     - 4
   * - Taken by the synchronizer row of hresetn
     - 2
     - 2
   * - With no row
     - 0
     - 0
   * - Verdict of the check
     - PASS, 14 of 14 items
     - PASS, 14 of 14 items

The crossing lists of both runs are identical. The 51 crossings of the row
end at 43 flops of u_ahb (state, read_data, irq, the enable and status flags
of the interrupt, the dropped and saturated flags, and launch_pending) and at
the eight spare hclk flops. No destination in u_cdc falls to it, since the
rows above take the bus reset samplers and the link reset synchronizers. The early sign-off read
the changed configuration and passed sdc, constrained and exceptions.

4. Not Checked
--------------

The row keeps scheme other, so the check still prints it as not verified. The
release of hresetn at those flops rests on its timing as an hclk input.
