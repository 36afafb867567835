=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Equivalence of the 2.0 RTL with Release 1.5.1
=============================================

1. Run
------

This record holds the run on the first 2.0 RTL. On the RTL with the write
data register and the frame-enable mend, against the RTL of release 1.5.1
built at commit cf32e49 (make release151-src), 31,139 of 31,347 points are
proven and 208 differ, every one listed in ``rev2/equiv_expected.txt``.

The 2.0 RTL (``rev2/rtl``) was compared with the source of release 1.5.1,
which is the RTL of ECO 3 in ``build/eco3/src``, register by register. Both
resets were held inactive (``hresetn`` and ``hist_rst_n`` at 1) and scan was
off (``scan_mode`` and ``scan_en`` at 0). The reference is the 1.5.1 source
as read by synthesis, in word-level cells, and the 2.0 RTL was synthesized
with the project's script. A register that has no namesake in the other
design is cut into a free input of both before the check, because a paired
check treats every register output as a free value anyway. ``tools/README.rst``
gives the details. The run was first made on the content of commit 1b153ed with six threads, and
make signoff repeats it with the same counts (run record Release 2.0):

.. code-block:: sh

   make THREADS=6 rev2-equiv-release
   make THREADS=6 rev2-equiv-release-selftest

The first command took 24 s from an empty ``build/rev2``, of which 10 s went
to each synthesis and 7.7 s to the equivalence check (19 CPU seconds). The
report is ``build/rev2/eqcheck_release/points.rpt``.

2. Results
----------

The check swept every compare point of the two designs and decided each of
them. Its counts are given in the following table.

.. list-table::
   :header-rows: 1

   * - Compare points
     - Proven
     - Differing
     - Not decided
     - Registers cut
   * - 31,347
     - 31,189
     - 158
     - 0
     - 22 (16 of 2.0, 6 of 1.5.1)

The compare points are 47 outputs, 28,248 data and clear pins of registers
and clock gates, and 3,052 pins of the ten SRAM macros. Every one of the 158
differing points is in ``rev2/equiv_expected.txt``, and every entry of that
list differs, so the target passed::

   Compare points   31347
   Proven           31189
   Differing        158
   Not decided      0
   RESULT PASS

The registers that were cut are those that 2.0 adds to the crossing
(done_pending, outstanding, req_sent, req_taken and the two flops of each of
u_host_bus_sample, u_hist_bus_sample, u_hist_run_sample, u_hist_half_sync,
u_host_link_reset and u_hist_link_reset) and those that it removes (busy,
host_reset_q and the flops of u_host_side_reset and u_hist_side_reset).
Note that outstanding is also a register of the 1.5.1 RTL, where nothing reads
it, so synthesis removed it there.

3. Differing Points
-------------------

The differing points and their causes are listed in the following table.
All of them lie in the register crossing, apart from the clears of
u_regs.rdata, whose reset 2.0 removes, and the two request points of
u_regs, which read the crossing's reg_req.

.. list-table::
   :header-rows: 1

   * - Points
     - Count
     - Cause
   * - ``u_regs.rdata[0:31]:clear``
     - 32
     - Reset of the read data register removed
   * - ``u_cdc.held_write``, ``held_addr[2:11]``, ``held_wdata[0:25,31]``,
       clear pins
     - 38
     - Reset of the held request fields removed
   * - The same registers, data pins
     - 38
     - Fields loaded at every edge while the crossing is idle, in place of
       with host_req
   * - ``u_cdc.held_rdata[0:31]:data``
     - 32
     - Loaded in every busy cycle, with busy derived from req_taken and
       ack_toggle
   * - Clear pins of req_toggle, ack_seen, done_seen, link_ready and the
       flops of u_ack_sync and u_done_sync
     - 8
     - Host half cleared by u_host_link_reset in place of u_host_side_reset
   * - Clear pins of req_seen, ack_toggle, done_toggle and the flops of
       u_req_sync
     - 5
     - Hist half cleared by u_hist_link_reset in place of u_hist_side_reset
   * - ``u_cdc.link_ready:data``
     - 1
     - Follows the bus reset sampler and the hist half's run state
   * - ``u_cdc.ack_toggle:data``
     - 1
     - Acknowledge taken from the two toggles and held in a sampled hist
       reset
   * - ``u_regs.request_valid:data``, ``u_regs.u_request_gate.u_cell:input``
     - 2
     - reg_req gated by the sampled hist reset (u_hist_run_sample)
   * - ``u_cdc.done_toggle:data``
     - 1
     - Flips a cycle after sweep_done, from done_pending, while
       u_hist_bus_sample sees hresetn high

No point outside the crossing's reset logic, its handshake, the done path
and the read data register differs. The removed reset of u_ahb.data_addr and
u_ahb.data_write is proven equal, since its clear is ``hresetn``, which is
held at 1.

4. Self-Test
------------

``make rev2-equiv-release-selftest`` ran three bad inputs and the intact
list. The check failed, as it must, on a list with its first entry removed
(``u_regs.rdata[0]:clear`` reported as not expected), on a list with an
added entry that the run proves (``u_xbar.req_valid[0]:data``), and on a 2.0
RTL whose crossbar sets ``req_valid`` from ``&want`` in place of ``|want``
(166 differing points, the eight ``u_xbar.req_valid`` data pins not
expected). It passed on the intact list.

5. Not Checked
--------------

The check compares the next-state and output functions of paired registers.
It says nothing about the sequences of the crossing, which differ by design
(the done toggle flips a cycle later, and requests end by handshake), nor
about either reset asserted, nor about scan mode, where the samplers'
bypasses act. The cut registers are compared only through the points that
read them. Those sequences and the orders of the resets are left to the
testbench and the crossing checks of sign-off.
