=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Design Review
=============

1. Review
---------

The plan of Lisieux-HSE was checked before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across the
block boundary and the corners, the clock and power plans, and the hazards of the
design itself. Each finding below comes with a failing case, and the plan was
changed to fix it. No requirement was eased. Findings R1 to R12 came from the
first reading, and R13 to R15 from a second reading of the fixed plan. The unit
estimates of the first draft also added up to 30,950 cells, not the 30,750
stated, and the table was corrected.

2. Findings
-----------

The findings, their fixes and the test or run that covers each are given in the
following table. The bench runs are those of the self-checking testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The last hit of lane 3 is accepted one cycle before its frame-end beat.
       The sweep started on four accepted markers and empty bank pipes, while the
       hit was still in the slot map, so it met a sweep read or fell into the
       next frame.
     - Markers travel in order with the hits of their lane. The sweep starts
       when all four markers have left the crossbar and the pipes behind them
       are empty.
     - Bench run frame_edge
   * - R2
     - high
     - The request and acknowledge toggles were reset on one side only. After an
       odd number of transfers, hist_rst_n alone replayed the last register
       write, hresetn alone let the next write end OKAY without taking effect,
       and a transfer just before a hist reset ended with ERROR yet took effect.
     - Either reset resets both halves of each toggle crossing. A pending
       transfer ends with ERROR when the hist domain enters reset, and no
       transfer is accepted until its release has been seen.
     - Bench runs reset_both and reset_hist
   * - R3
     - high
     - hresetn passed through an internal synchronizer, so a write in the first
       cycle after hresetn rose ended OKAY against logic still in reset and was
       lost.
     - The hclk logic is reset by hresetn directly, which AHB-Lite releases
       synchronously, and hresetn is timed as an AHB input. Only its copy to the
       hist domain is synchronized.
     - Bench run reset_ahb
   * - R4
     - high
     - About 530 cycles per frame take no hits (drain, 512 sweep reads, restart),
       so 3 hits per cycle holds only above 6,000 to 10,000 hits per frame, and
       the plan gave no frame size.
     - The trace workload is defined at about 20,000 hits per frame. The
       sustained rate is derived at 3.37 hits per cycle, and BINS = 8 is checked
       at 3.10.
     - Bench run workload, FIGURE hits_per_kcycle against the goal of 3,000
   * - R5
     - medium
     - Post-processing at one bit per cycle needs about 55 cycles per slot
       against an interval of 16, so slots are lost. An integer square root gives
       a sigma of 0.664 for hits at rows 100, 101 and 102, where the true value
       is 0.816 (39 LSB low).
     - Widths of S0, S1, S2 and D given (24, 31, 39 and 63 bits), the radicand
       scaled by 2^16, and the stage rates set at 4 product bits, 3 root bits and
       2 quotient bits per cycle for the 16-cycle interval of BINS = 16. At
       BINS = 8 the interval is 32 cycles, and the rates are 2 product bits,
       2 root bits and 1 quotient bit per cycle (Specification, section 7).
     - Bench run stats, against the reference model
   * - R6
     - medium
     - HOLD cleared while the next sweep was writing the back buffer swapped in
       a mix of two frames. CLEAR set in mid-sweep zeroed only the later slots.
     - CLEAR and the fractions are sampled at the sweep start. The back buffer
       is complete after slot 31, and a deferred swap is taken only while it is
       complete.
     - Bench run clearhold
   * - R7
     - medium
     - Publishing S1 and S2 with the other results needs 183 bits per slot, and
       the result macro holds 128.
     - S1 and S2 stay internal, and the 120-bit packing of the Interface
       Specification (section 6.2) is published.
     - Bench run stats, which checks all fields
   * - R8
     - medium
     - The interrupt enable stood both in CTRL (hist_clk) and in the hclk
       domain, so a hist reset alone had two possible outcomes.
     - The interrupt status and enable live only in the hclk domain.
     - Bench run reset_hist, a hist reset with the interrupt enabled and then a
       sweep that raises irq
   * - R9
     - medium
     - Hold into the macro inputs had no budget. B_DIN needs about 1.0 ns at the
       slow corner and 0.4 ns at the fast one, against about 0.3 ns of
       clock-to-output, on about 580 pins, and a late macro clock adds to it.
     - Budget added. Each macro clock pin arrives no later than the registers
       that drive it, about 1,200 delay cells are counted, and hold is repaired
       with both corners loaded.
     - Sign-off hold slack at both corners
   * - R10
     - medium
     - The plan applied the padding rule to signal pins only, while the kit's LEF
       lists VDD and VSS on each cell. A two-input NAND gate has five pins and
       would go unpadded.
     - Pins are counted as the kit's LEF lists them, supply pins included, which
       only tightens the rule. About 0.07 mm2 of padding is budgeted.
     - Padding report
   * - R11
     - medium
     - The instance count left out buffers, ties and hold cells, so BINS could be
       chosen as 16 at synthesis and found too large after layout.
     - The count covers all cells of the first synthesized netlist, and BINS is set
       once on it. Layout additions are estimated separately.
     - The first synthesis run record
   * - R12
     - medium
     - Metal1 to Metal4 are blocked over the macros, Metal5 is horizontal and
       TopMetal1 carries no trunk, so an array without a column gap leaves no
       route for a vertical clock trunk east of its west edge.
     - The two bank columns stand 40 um apart with a Metal4 trunk in the gap,
       and the trunks are given segment by segment.
     - Clock-trunk layer report and insertion/skew script
   * - R13
     - high
     - Lanes 0 and 1 have delivered their frame-end beats when hist_rst_n is
       pulsed, and the reset discards their markers. Lanes 0 and 1 go on with the
       next frame while lanes 2 and 3 finish the old one, so all later frames
       mix two frames. A marker lost while counting is disabled, or an enable
       change in mid-frame, misaligns or splits frames in the same way.
     - The rasterizer restarts all lanes at a frame start after hist_rst_n.
       Markers are tracked while counting is disabled, and CTRL.ENABLE takes
       effect only at a frame boundary.
     - Bench runs reset_hist and enable, and ``make frame-enable`` (writes of
       CTRL.ENABLE around the release while hits wait behind the frame-end
       beats, on the 1.0 and the 2.0 RTL)
   * - R14
     - medium
     - A software clear had no order against hits and sweeps. A hit in a bank
       pipe could be written after the clear of its word and survive, or before
       it and be lost, and a sweep starting during the clear reported partly
       cleared slots.
     - A clear pass stops the lane FIFOs, drains the pipes, writes zero to all
       512 words of all banks and lets the FIFOs go again. A sweep that is
       running or due finishes first (Interface Specification, section 5.3).
     - Bench run clearhold
   * - R15
     - medium
     - An AHB access to a hist register during a long hist reset waited for an
       acknowledge that could only come after the release, so the bus stalled
       for the length of the reset.
     - Such an access receives an immediate two-cycle ERROR while the hclk side
       sees the hist domain in reset, and the hclk registers stay accessible.
     - Bench runs ahb and reset_hist

3. Review of the BINS change
----------------------------

The change from BINS = 16 to BINS = 8 makes each sweep cycle read one word in
four of the eight banks, so the sweep takes 1,024 cycles, the pass-2 delay line
holds 32 groups and post-processing runs at a slot interval of 32 cycles. It was
reviewed in the same way as the plan. Each case below was worked cycle by cycle
from the RTL against sections 4, 6, 7, 16.4 and 16.5 of the Specification and
sections 5 and 7 of the Interface Specification. All twelve bench runs were then
simulated with monitors on internal signals, which followed every sweep read and
clear write by bank and word, compared the output of the delay line with its
input and timed the pass-2 limits. Every sweep of the twelve runs read the
4,096 bank words exactly once in 1,024 cycles. Each case added to the bench
was seen to fail on a copy of the RTL with the fault that it targets, a copy on
which the twelve runs without that case all pass.

The findings and the cases found right are given in the following table.
Cycle numbers count from the first sweep read unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - low
     - HOLD defers the swap of frame A. Frame B ends, its sweep starts, and HOLD
       is cleared 13 cycles after the first read, before the first result word of
       B at cycle 37. The swap must then be taken (Interface Specification,
       section 5.2). A copy of the RTL that drops the swap at the sweep start
       passes all twelve runs, because no run clears HOLD in those 37 cycles.
     - The clearhold run clears HOLD 8 cycles after the last frame-end beat of B
       and expects the swap and interrupt of A, then those of B.
     - Bench run clearhold
   * - B2
     - low
     - The last hit of each lane goes to word 0, which the sweep reads in its
       first two cycles (banks 0 to 3, then 4 to 7). A copy of the RTL whose bank
       pipe reports idle while a hit is still in its capture stage starts the
       sweep one cycle early, so the first read and the write of that hit meet at
       one edge. It passes all twelve runs, because none of them ends a frame
       with its last hits in the words that the sweep reads first.
     - The frame_edge run adds a frame whose last hits go to word 0 of all eight
       banks, with hits of the next frame to the same word behind the markers.
     - Bench run frame_edge
   * - B3
     - low
     - In the back-to-back frames of the stats run a frame ends while the
       previous post-processing still runs, and its sweep waits up to 50 cycles
       in the due state. STATUS.SWEEP_BUSY reads 1 for that time, while the
       Interface Specification (section 7.3) defines it as sweep reads running.
       The longer post-processing lengthens the wait, but the behavior predates
       the change.
     - None in the RTL. The Interface Specification (section 7.3) now defines
       SWEEP_BUSY as a sweep being due or running, from the frame end to the
       last sweep read.
     - Bench run stats (reads STATUS in the due state)
   * - B4
     - low
     - Documents left at BINS = 16. The targets and results of release 1.0
       (now Lisieux-HSE Release History, section 8.1) give a 512-cycle sweep, a
       sweep target of 512 cycles and 3,399 hits per 1,000 cycles. Finding R5
       gives stage rates of 4, 3 and 2 bits, now 2, 2 and 1. The record of the first
       synthesis run keeps BINS = 16 because BINS = 8 missed the sweep goal of
       that time, while the Specification (section 3) gives the count of that
       run as the reason for BINS = 8.
     - The targets and results of release 1.0 (Lisieux-HSE Release History,
       section 8.1) and R5 follow the change. The first-synthesis record keeps
       the decision of its time and points to the BINS = 8 synthesis record.
     - Review of the documents
   * - B5
     - note
     - The late write of result word 2s, taken when slot_valid and post_valid
       meet, cannot occur. They come at cycles 5 and 28 of each 32-cycle slot
       interval, and the next sweep's first slot_valid comes at least 37 cycles
       after the last post_valid. Its assertion (even_late_inputs) is therefore
       vacuous. The same held at BINS = 16 (cycles 5 and 6 of 16).
     - None required. The path guards against a change of the post-processing
       latency.
     - Monitors, no late write in the twelve runs
   * - B6
     - no fault
     - Bank set and addresses. Slot 5 group 19 reads address 89 in banks 0 to 3,
       slot 4 group 0 address 64 in banks 4 to 7, and slot 3 group 31 and slot 4
       group 0 both read banks 4 to 7, in consecutive cycles. The bank half is
       q[0] XOR s[2], and the un-permute takes bank {q[0], 0, 0} XOR s[2:0] for
       bins 0 and 1. Port A of the other four banks is disabled, and clear writes
       go to the banks read, at the address read.
     - Right as designed
     - All runs, assertion sweep_half_banks
   * - B7
     - no fault
     - Drain and clear-on-sweep. The last hit of a frame reaches port B one edge
       before the first sweep read. The last read (slot 31, group 31, word 511 of
       banks 0 to 3) goes with the lane release, its clear write reaches port B
       one edge later, and the first hit of the next frame is read two edges
       after that, so it needs no forwarding.
     - Right as designed
     - Bench run frame_edge
   * - B8
     - no fault
     - Clear and init passes. CTRL.CLEAR_REQ during the reads lets the sweep
       finish. The lanes stay stopped across the hand-over, because frame_done
       clears at the edge where the drain stop is set, and the clear pass writes
       all eight banks in 512 cycles. A request in the cycle of the last read lets
       one beat per lane leave its FIFO, and that beat is cleared, as section 5.3
       of the Interface Specification allows. The init pass writes all eight
       banks in 512 cycles, as before.
     - Right as designed
     - Bench runs clearhold, reset_hist and reset_both
   * - B9
     - no fault
     - Pass-2 timing. Counted from group 0 of a slot in pass 1, group 31 enters at
       cycle 31, the total is registered at 32 and the limits at 34, and group 0
       reaches the search at 34 after 32 line stages and two prefix stages. The
       slack is zero for every slot, slots 0 and 31 and back-to-back sweeps
       included, and the limits are held until cycle 64. No stage is read without
       its valid bit, and the clock gate of the line is enabled while any of
       stages 0 to 31 or the gather is valid, which covers the 1,024 reads and the
       32-cycle tail.
     - Right as designed
     - Assertion limit_in_time (fails with 31 stages), monitors on the line
   * - B10
     - no fault
     - Post-processing at 32 cycles a slot. Both products and the mean quotient
       share a 16-cycle stage (S0 padded to 32 bits), the root takes 20 cycles on
       the 80-bit radicand, and the sigma quotient 16. The running difference
       needs 41 bits, the root remainder 39 and the partial root 38. Mean and
       sigma arrive 55 cycles after slot_valid and the percentiles 32 cycles
       after it, so the percentile queue holds at most one entry.
     - Right as designed
     - Bench run stats, assertions input_interval, root_free and divide_free
   * - B11
     - no fault
     - Results and swap. The last word of slot 31 is written at cycle 1,084, 61
       cycles after the last read, and SWEEP_DONE follows 1,092 cycles after the
       last frame-end beat. SWEEP_CYCLES reads 1,024. A frame that ends during
       post-processing starts its sweep in the cycle that raises the previous
       SWEEP_DONE, so back-to-back sweeps start 1,086 cycles apart. A deferred
       swap is dropped by the first result word at cycle 37.
     - Right as designed
     - Bench runs clearhold and stats, the SWEEP_CYCLES check after each swap
   * - B12
     - no fault
     - Throughput. Section 16.4 derives 20,000 / (20,000 / 3.7 + 1,040) = 3.10
       hits per cycle. The sweep starts 6 cycles after the last frame-end beat
       and releases the lanes 1,024 cycles later. The workload run accepts 63,264
       hits in three frames and measures 3,136 hits per 1,000 cycles, 4.5% above
       the goal. The peak run still measures 4,000.
     - Right as designed. The margin rests on an update rate of about 3.7.
     - Bench runs workload and peak
   * - B13
     - no fault
     - Widths, indices and text. The group field has 5 bits and both passes
       compare it with 31. Peak and percentile rows are {group, bin} of 5 and 3
       bits, the group sum needs 19 bits (8 x 65,535) and the group moments 22
       and 24 bits. The moments step by 8 T and by 16 Q1 + 64 T. The model's
       sweep schedule and un-permute match the RTL, and the sections reviewed
       give the RTL's figures.
     - Right as designed
     - Bench run stats, model self-test

4. Review of the First Full Pass
--------------------------------

The first full pass reached the sign-off verdict on the layout of commit
934feec. A review of what it left (constraints, floorplan scripts, run records,
layout picture and limits) found the items below. Each was fixed at its cause
on the BINS = 8 layout, and the closure record gives the runs with their
figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - The first synthesis counted 50,838 standard cells at BINS = 16 against
       the requirements' estimate of about 32,000 instances. BINS stayed 16
       only because a sweep goal of 512 cycles ruled 8 out, while the
       requirements accept 8 to 16 bins a sweep cycle with the sweep time
       following.
     - BINS = 8 in the RTL, the model, the testbench and the Specification
       (sweep of 1,024 cycles). Synthesis counts 40,989 standard cells, and
       the Specification (sections 3, 12 and 16.3) gives this count by unit
       as the planned size. The change was reviewed as in section 3 (B1 to
       B13). The workload run measures 3,136 hits per 1,000 cycles.
     - Record Synthesis at BINS = 8, bench runs workload and peak, section 3
   * - V2
     - medium
     - The floorplan script derived the die from each synthesized netlist, so
       any netlist change moved the outline that the chip floorplan holds. The
       Integration Notes gave a third outline.
     - The outline was derived once from 52% starting utilization and is
       fixed in the floorplan settings (die 2,574.18 by 1,716.12 um). The
       floorplan check of CI fails when the starting utilization of the
       netlist on that outline is off 52% by more than half a point, and its
       self-test spoils the figure to see it fail. Every document gives the
       same outline.
     - CI check-floorplan and its self-test, utilization report (52.04% on
       the final layout)
   * - V3
     - medium
     - clknet_leaf_0_hist_clk had 1,920.4 um below Metal4 on the 934feec
       layout. Rebuilt from that commit, the router log shows the cause. The
       net ran 446 um up Metal4 from its driver to a clock buffer of size 2
       (sg13g2_buf_2), whose gate is too small for that much Metal4 at the
       antenna ratio. The router's antenna cure placed a diode beside it,
       found the violation again, and routed the net again on other layers
       ("1 nets are routed again on other layers"), which left its layer
       range with a warning only. A diode on a trunk net also made the trunk
       test of later stages take the net for a leaf, since the diode is
       neither a buffer nor a clock gate.
     - The tree builder does without the 1x and 2x buffers and inverters.
       After the build, each trunk load gets at least the gate area that its
       vertical distance from the driver needs on Metal4, by a larger cell of
       its kind, or by a buffer ahead of a clock gate. The trunk test skips
       antenna diodes. Detailed routing fails when a trunk segment leaves
       Metal4 and Metal5, and replaces the decap cells of the antenna cure
       with fill.
     - Trunk report on the final layout (318 trunk nets, no miss), detailed
       routing stage check
   * - V4
     - medium
     - The requirements list ECO scripts among the deliverables, and the flow
       had none.
     - A scripted ECO stage (``make eco``) reads the routed database and the
       parasitics of its own extraction, repairs hold, slew, capacitance and
       setup with incremental placement and routing, and saves its own
       database and reports. It states when it has nothing to repair. The
       final views are written from its database.
     - ECO report of the final layout ("nothing to repair")
   * - V5
     - medium
     - The IR figure of 0.06% took every TopMetal1 pin shape as an ideal
       supply, which says little about the chip.
     - The Integration Notes (section 6.4) fix a conservative TopMetal2 grid,
       and the sign-off run takes its crossings with the TopMetal1 pins as the
       only supply points. ``scripts/tm2_sources.py --check`` holds the
       sign-off configuration to the layout.
     - Sign-off IR check on the final layout, record IR Drop against the Chip
       Grid
   * - V6
     - low
     - Two mutants survived the bench, the deferred-swap flag without its
       reset and the busy flag of the hist_clk half of the crossing held at 1.
     - The reset_both run starts from the simulator's initial state and
       resets each domain in every cycle of a register write, a register read
       and a RESULT read. Both mutants still survive. The Specification
       (section 17) gives the argument that no port can show them while every
       reset meets its minimum length, and lists them as known weaknesses.
     - Bench run reset_both, sign-off mutant check
   * - V7
     - low
     - Compiled Python files of the model were committed.
     - They were removed and are ignored.
     - The repository

5. Review of ECO 1
------------------

ECO 1, the SATURATED interrupt of release 1.1, changes the register map and
adds a crossing, so it was reviewed before its patch was written. The review
worked from the requirements, the Interface Specification of release 1.0 and
the plan of the change alone. It took the cases of a sweep end against a W1C
write, hresetn alone during a sweep end, a hist reset between the flag and
the toggle, HOLD with a deferred or dropped swap, a clear pass and an enable
written in the cycle of a set. The findings are given in the following table. h1 to h3 are the
hclk edges at which the synchronized toggle is taken, seen and sets IRQ_STATUS.
The bench runs are those of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The plan did not say when the toggle flips. Were it to flip at the
       completing write, at which sweep_saturated loads, held_saturated would
       take the previous sweep's flag, and a clean sweep after a saturated one
       would set SATURATED.
     - None needed in the RTL: sweep_done is registered one hist_clk cycle
       after the completing write. Section 18.1 of the Specification states it,
       and an assertion holds that no completing write comes in a sweep_done
       cycle.
     - Bench run merge: saturated and clean sweeps alternate with HOLD = 0 from
       the first sweep after reset, bit 1 cleared after each
   * - E2
     - medium
     - held_saturated reset by the hist reset could change while hclk samples
       it, when hist_rst_n asserts in the cycle before h3, and split the two
       bits of one sweep.
     - held_saturated has no reset, since every flip loads it first. The pulse
       itself can still be cut by the reset, as for bit 0 in release 1.0, so
       the Interface Specification (section 9.1) gives each bit as set or not
       for a reset in the setting cycle.
     - Bench run reset_hist: hist_rst_n in each interval from the completing
       write to after h3, with a read in the first cycle after the release
   * - E3
     - medium
     - The register rule set SATURATED at the end of a sweep, while the hist
       side set it at the swap, and a deferred or dropped swap gave two
       outcomes.
     - SATURATED is set with SWEEP_DONE at the swap, from the published buffer,
       and a dropped swap sets neither (Interface Specification, sections 5.2
       and 8.2).
     - Bench run clearhold: a held swap taken, a held swap dropped by a
       saturated next sweep, and HOLD cleared at the first result write
   * - E4
     - medium
     - The amended interface would still have called irq the sweep-done
       interrupt of bit 0 alone, and had no bit 1 in the map, the reset table or
       the concurrent requests.
     - Sections 1, 2, 7.1, 8.2, 9.1, 9.2 and 10 of the Interface Specification
       were amended.
     - Bench run ahb: the testbench model follows the amended text, with both
       bits polled around a set and irq with either enable alone
   * - E5
     - medium
     - The test plan had one reset point each and no access after a release.
     - Each reset at its minimum length in every interval of the crossing,
       both together, and W1C and reads in the first cycles after each release.
     - Bench runs reset_hist, reset_ahb and reset_both
   * - E6
     - low
     - The flag was to take the word-0 write of the completing cycle too, which
       cannot come then, so that term was dead logic.
     - sweep_saturated takes saturated_seen alone, and the result buffer
       asserts that no word-0 write comes in the completing cycle.
     - Bench run merge: slot 31 alone and slot 0 alone saturated
   * - E7
     - low
     - The plan gave the flag 1,024 cycles of stability, while a deferred swap
       taken just before the next sweep's first write leaves 63 cycles, and it
       named no delay bound for the new path.
     - Section 18.2 of the Specification gives 63 cycles against 60 ns, and the
       path falls under the existing set_max_delay of 8.70 ns from hist_clk to
       hclk. The flag is listed as a qualified crossing.
     - Sign-off checks crossings and constrained; bench run clearhold: HOLD
       cleared one cycle before the next sweep's first write
   * - E8
     - low
     - A swap just after the release of hresetn sets neither bit, which the
       interface did not say. Release 1.0 behaves so for bit 0 too.
     - Section 9.2 of the Interface Specification gives the window of one hclk
       cycle and three hist_clk cycles, in which a loss 28.5 ns after the
       release was seen at 8.70 ns and one 26.7 ns after it at 8.00 ns.
     - Bench run reset_ahb: the completing write placed in seven windows of
       one hist_clk cycle each, from 0.3 to 48.0 ns after the release at
       8.70 ns and from -1.3 to 50.7 ns at 8.00 ns

The twenty-two cases found right in the review were made cases of the
patched testbench too, in the runs merge, stats, ahb, clearhold, reset_hist,
reset_ahb and reset_both: W1C of each bit and of both in the setting cycle and
one edge either side, W1C of the wrong size there, the enable written in the
setting cycle, resets before, during and after the crossing, and a counter held
at 65,535 with CLEAR = 0.

Eighteen mutants of the new logic were also made by hand in a scratch copy of
the patched RTL, and the testbench caught fifteen. The other three change
nothing that the ports can show. Loading held_saturated in every cycle gives it
sweep_saturated, which changes only at a completing write at least 63 cycles
before the next flip. Setting saturated_seen on any result write instead of
word-0 writes adds only the SATURATED flags of slots of the same sweep, since a
sweep starts only after the previous one's last write. Removing the reset of
sweep_saturated leaves it unknown only until the first completing write, and no
swap can come before that write after a hist reset. These three are kept as
weaknesses of the verification. One hand-made mutant, saturated_status without
its reset, showed that a W1C in the first cycle after hresetn hid the reset
value, and the reset_ahb run now reads first.

6. Review of the Low-Power Block
--------------------------------

The low-power block of release 1.3 gates the clocks of rarely loaded register
groups (Specification, section 20). Its RTL patch was reviewed by one reviewer
who had no part in it, with the requirements, the Specification and the 1.1
RTL. The review compared every changed block with 1.1 line by line, ran the 1.1
RTL beside the patched one in the testbench with every changed register and
the ports compared in each hist_clk cycle (12 runs, about 1.10 million cycles,
no difference), and made 36 single changes of the gate enables. It found no
fault of the function. The findings concern the verification and are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - Medium
     - Sixteen enables held at 1 pass all 12 runs of the testbench, among
       them the three gates of sweep pass 1, the five of sweep pass 2 and the
       request capture. Each group is read only in the cycle after its load,
       so an extra load never reaches a port. With the first gate of pass 1
       held open, total is 0 from cycle 7,938 of the workload run where 1.1
       holds 0x545ff8.
     - A check for each gated group that it holds while its load, stated as
       in the 1.1 RTL, is off, and a bound on each gate's enable share on the
       workload run (``make gate-activity``)
     - gate-activity and its self-test; gate-mutants, 27 of 36 changes
       killed, the rest listed with their reason
   * - L2
     - Medium
     - With the sweep setup gate held at 1, a FRACTION write during a sweep
       would change the percentiles of the later slots of that sweep. No run
       writes FRACTION in mid-sweep.
     - The hold check of sweep_fraction (L1). A run of the testbench that
       writes FRACTION in mid-sweep was not added, since the testbench is
       locked.
     - gate-mutants, change M22
   * - L3
     - Medium
     - With the request capture gate held at 1, the capture registers would
       sample the hclk registers in every cycle, and the crossing argument
       would rest on nothing that a test sees.
     - The hold check of the request capture (L1). The crossing check of
       sign-off passes on the low-power layout with the qualified scheme.
     - gate-mutants, change M10; sign-off crossings
   * - L4
     - Low
     - Dropping the reset term of the enables in post-processing, sweep
       control and the result buffer passes every run. The simulator of
       sign-off starts those registers at their reset value, and four-state
       simulation resets them on the edge from unknown.
     - None. The term only makes a two-state simulation that starts with the
       reset low load the reset values, as 1.1 does. In silicon the registers
       reset asynchronously. Listed as a weakness of the verification.
     - gate-mutants, changes M30, M34 and M35 (listed survivors)
   * - L5
     - Low
     - The gate of the frame counter's low half and that of wave_count have
       the same enable.
     - None. Merging them would save one gate of about 2 uW, and each group
       keeps its own gate so that the gate report follows the RTL's groups.
     - Synthesis count of 68 gates
   * - L6
     - Low
     - Some enable changes can't be seen at all: a counter gate held open
       loads the same value, the result queue never holds two entries, and the
       high half of the waveform counter needs 65,536 waveform ends in a frame.
     - The share bounds kill the counter gates held open. The other two are
       listed as survivors with their reason.
     - gate-mutants, changes M12, M13, M15 and M21
   * - L7
     - Low
     - sweep_clear is loaded behind the new sweep setup gate, but its output
       is unconnected, as in 1.1.
     - None. The register stays so that the register set is that of 1.1.
     - Sign-off rtl check

The sign-off mutation check of the low-power block left u_post.root_next[33]
stuck at 0 alive as well, because no slot of the testbench reaches a
square-root remainder that large. A unit testbench of post-processing
(``make post-unit``) with 438 vectors from the reference model, 60 of them with
the root just above a multiple of S0, catches it on the 1.0 and the low-power
sources.

7. Coverage
-----------

R1 to R8 and R13 to R15 are covered by runs of the testbench, which are part of
each sign-off run. R9, R10 and R12 are covered by reports on the final layout, and
R11 by the record of the first synthesis run. B1 to B13 are covered by runs
and assertions of the testbench and by the monitors of section 3. V1 to V7
are covered as the table of section 4 gives, on the final layout of the
closure record, and E1 to E8 as the table of section 5 gives, by the patched
testbench on the RTL of release 1.1. L1 to L7 are covered as the table of
section 6 gives, on the RTL of the low-power block. Each covering run or
report is named above as it appears in the run records.

8. Review of ECO 2
------------------

ECO 2, the DROPPED bit of release 1.4, changes the register map and adds a flag
to the sweep-done crossing, so the plan of the change was reviewed before its
RTL was written. The review worked from the requirements, the Interface
Specification and the plan of the change alone (Specification, sections 22.1 to
22.3). It took the cases of a drop in the cycle in which HOLD is cleared, HOLD
cleared at the first result write of the next sweep, a clear pass between a
drop and the next swap, a W1C and an IRQ_ENABLE write in the setting cycle, and
each reset alone with a drop recorded. The findings are given in the following
table. E0 is the hist_clk edge at which a swap is taken, and R1 the first hclk
edge that samples hresetn at 1. The bench runs are those of the testbench
patched by ECO 2, on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - hist_rst_n alone clears done_synced and done_seen without a clock. After
       an odd number of flips both are 1 and clear at different moments, so a
       runt pulse can set a status bit, DROPPED and SATURATED from old flags,
       with no swap, or leave a register and irq unsettled for a cycle.
     - None in ECO 2. Bits 0 and 1 have had the hazard since releases 1.0 and
       1.1, and a registered pulse would change their set path and latency on
       a metal change of the 1.3 function. Specification 22.2 and Interface
       Specification 9.1 state it.
     - Not run. Zero-delay simulation cannot show the runt, and no timing
       simulation with SDF is run.
   * - D2
     - medium
     - A swap just after hresetn was said to set none of its bits in the plan
       and all or none in the interface, and the window could not be derived.
     - The release chain is given. A swap at E0 up to one hist_clk cycle
       after R1 sets no bit, one at the next hist_clk edge all or none, a
       later one all, and each clears the record (Specification 22.2, Interface
       Specification 9.2).
     - Bench run reset_ahb: seven windows of one hist_clk cycle from 6.1 ns
       before to 54.8 ns after the releasing edge, lost 7.7 ns and set 14.9 ns
       after R1, and no DROPPED at the next swap
   * - D3
     - medium
     - The bits were said to be set 2 to 3 hclk cycles after the swap. They
       come at the third or fourth hclk edge after E0, so a check of three
       cycles fails at half the phases.
     - The third or fourth edge, the fifth with a late synchronizer, 48.7 to
       68.7 ns after E0 (Interface Specification 8.2, Specification 22.2).
     - Bench run ahb: 15 polled sets, set at the third and fourth edge, 51.9
       to 68.7 ns after E0
   * - D4
     - medium
     - The concurrent-request rows named the cycle of "a swap", several hclk
       edges before the set, and no bus phase, so a read aimed there returns
       the old bits twice.
     - The setting cycle is the hclk cycle that ends at the set edge, and an
       access meets the set when its data phase is that cycle (Interface
       Specification 8.2 and 10, Specification 22.3).
     - Bench run ahb: W1C of 4, 7 and 3 and DROPPED enabled from two edges
       before to two after a set with DROPPED, W1C of 4 and 7 without, reads at
       every edge around each set
   * - D5
     - low
     - "Set or not" for a reset in the setting cycle was stated for both
       resets, while hresetn resets the three registers.
     - Limited to hist_rst_n. After hresetn the bits read 0.
     - Bench runs reset_ahb (hresetn in six steps of the crossing) and
       reset_hist (hist_rst_n in five)
   * - D6
     - low
     - "DROPPED is never set while HOLD stays 0" reads as if DROPPED came only
       with HOLD at 1, while it is set as HOLD clears.
     - DROPPED needs HOLD at 1 at a completion since the previous swap, HOLD
       may read 0 when it is set, and the published buffer is complete
       (Interface Specification 8.2).
     - Bench run clearhold: CTRL.HOLD and the front words read after a swap
       with DROPPED. Every run checks DROPPED at 0 while HOLD stays 0.
   * - D7
     - low
     - The clear-pass row said a pending swap stays pending, which is false
       when HOLD is cleared during the pass, and a sweep before the pass can
       drop a swap.
     - Plan row and Interface Specification 5.3 amended, 5.3 added to the
       sections of the change.
     - Bench run clearhold: a pass behind a drop, HOLD cleared during a pass
       with CLEAR_BUSY at 1, and CLEAR_REQ as a sweep falls due behind a held
       swap
   * - D8
     - low
     - held_dropped was said to load with each flip, but it loads in each
       sweep_done cycle, also without a flip while hresetn holds the hist half.
     - Stated once, as the load of held_saturated, with the reason why no
       sample takes a load without a flip (Specification 22.1).
     - Assertion held_dropped_stable_at_done in every run, with hresetn over
       swaps in reset_ahb
   * - D9
     - low
     - The set term was named but not its gates. With held_dropped on a
       multiplexer select, its change at any hclk phase can glitch
       dropped_status, and the port was labelled hclk.
     - dropped_set is one two-input AND, which the metal change keeps, and
       sweep_dropped_hclk is labelled a hist_clk register read only with
       sweep_done_hclk (Specification 22.1).
     - Not run as a test. The glitch needs a timing simulation with SDF, and
       the RTL of the patch gives the single gate.
   * - D10
     - low
     - A driver of release 1.3 that writes all ones to IRQ_ENABLE and clears
       bits 0 and 1 gets an endless interrupt after a drop.
     - A note for such software in section 1 of the Interface Specification.
     - Bench run ahb: IRQ_ENABLE of all ones, irq kept by a W1C of 3 and
       dropped by a W1C of 4
   * - D11
     - low
     - held_dropped has no reset, so as the last flop of a chain it leaves
       scan_out unknown in the four-state reset simulation until the first
       swap.
     - The spare taken for it must not end a chain (Specification 22.1), and
       the ECO stage avoids a chain-end spare.
     - The four-state reset simulation of the ECO 2 layout
   * - D12
     - low
     - The ECO plan of section 22.4 is one line, with no sign-off
       configuration or tests.
     - Section 22.4 is written with the ECO stage. The tests are those of
       this table. Each reset alone meets a swap with DROPPED in each step of
       the crossing, and both together in two.
     - Bench runs reset_hist, reset_ahb and reset_both

The cases that the review found right were made cases of the patched testbench
too, in the runs clearhold, ahb, reset_hist, reset_ahb, reset_both and enable:
HOLD cleared before the next sweep's first result write and one and two cycles
after the first clear that drops the swap, two drops before one swap with a
saturated frame among the dropped, each reset alone and both together with a
drop recorded, bit 2 read back in both registers, irq with each enable alone,
and drops in frames with ENABLE at 0.

Twenty-six single changes of the new logic were run against the whole patched
testbench (``make eco2-mutants``), and 23 were caught. The other three change
nothing that the ports can show, and the list gives the reason of each. A set of
drop_seen that yields to swap_now, and a clear of it by sweep_done in place of
swap_now, differ only in cycles where swap_now and swap_drop cannot meet or
after held_dropped has loaded. sweep_dropped without its reset follows
drop_seen from the first hist_clk edge after the reset, long before a swap can
load held_dropped from it. A list with a survivor marked as caught fails the
run (``make eco2-mutants-selftest``). The function checks of the ECO 2 sign-off
configuration (lock, design, bench, coverage and mutants) pass on the patched
RTL, and the locked testbench of release 1.3 still passes on its own RTL.

9. Review of ECO 3
------------------

ECO 3 orders the resets of the register crossing, so the reset-domain
analysis and the plan of the fix (Specification, sections 23.1 to 23.5) were
reviewed before the RTL patch was written. The review worked from the
requirements, the Interface Specification, sections 9 and 10, and the
analysis with the plan alone. It took each reset alone at each phase of the
other clock, in mid-traffic and in each cycle of a transfer between the
clocks, the setting cycle of a swap, both resets overlapping, a transfer in
the first cycle after each reset, and scan shift. The findings are given in
the following table. E0 is the hclk edge after which a reset port changes.
The bench runs are those of the testbench patched by ECO 3, on the patched
RTL, and the reports those of section 23.7.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The host half now leaves reset last. A hist transfer admitted once
       HIST_RESET reads 0, or at the first edge after hresetn, could meet a
       host half still in reset and wait for an acknowledge that never
       comes.
     - None in the logic: u_ahb launches a request only while link_ready is
       1, which the host half sets at the first edge after it leaves reset,
       so the transfer waits. The extra wait states are stated (up to three
       after hresetn, four after hist_rst_n, Interface Specification 9.2).
     - Bench runs reset_hist and reset_ahb: accesses at every edge after the
       release, served with their data, and the first access after each
       reset at eight phases
   * - E2
     - medium
     - The register block, sweep and result buffer clear one reset stage
       before the hist half, so a hist_clk edge between the two can let a
       toggle flip on an acknowledge or swap that the reset cuts, which M2
       does not bound.
     - Margin M2c orders that flip after hist_rst_n's arrival at
       u_hist_running, like M2 (Specification 23.4).
     - Reset timing report, M2c at both corners
   * - E3
     - medium
     - The margins compared arrivals at two different flops without their
       clock arrivals, and M3 runs through a flop, where a timing path ends.
     - Each margin less the setup of one flop, the hold of the other and
       the difference of their clock arrivals must stay positive, and M3 is
       measured in two segments around the capture flop. The report fails
       make signoff when a margin misses. A third synchronizer flop, which
       would not rest on margins, costs normal-operation latency and was
       not taken.
     - Reset timing report, with its self-test
   * - E4
     - medium
     - After hist_rst_n alone a swap in flight now sets its bits, where the
       interface said that they are lost.
     - Stated: all its bits or none, and no bit without a swap (Interface
       Specification 9.1).
     - Bench run reset_hist: hist_rst_n at 33 steps of the set crossing
   * - E5
     - medium
     - The new swap window after hresetn was announced but not given.
     - Given in hist_clk edges after hresetn rises at the block (Interface
       Specification 9.2), with the late set of a swap taken before the host
       half leaves reset.
     - Bench run reset_ahb: the release windows, measured from the rise at
       the port
   * - E6
     - low
     - The release of the crossing after hresetn was given as about five
       hclk cycles.
     - Just after the second or third hclk edge after the release edge, and
       link_ready one edge later.
     - Bench run reset_ahb: accesses at every edge after the release
   * - E7
     - low
     - A pending hist read acknowledged before hist_rst_n can end OKAY, where
       the kept promise said ERROR.
     - Stated: such a read ends OKAY with its data, any other pending
       transfer with the two-cycle ERROR, which starts by E4.
     - Bench run reset_hist: 356 cases of a read and a write cut at every
       step
   * - E8
     - low
     - X6 was given scheme (b), but the register block is not reset by
       hresetn.
     - Scheme (c), with reg_req as the qualifier that the hist half's reset
       holds (Specification 23.4).
     - Reset-domain report, with the row of the request into the register
       block
   * - E9
     - low
     - The longest assertion sequence is that of hist_rst_n, about 120 ns,
       not hresetn's 86 ns.
     - Corrected. The 16-cycle minimum stands.
     - Bench runs reset_hist, reset_ahb and reset_both at the minimum length
   * - E10
     - low
     - Four crossings of the new structure were not in the list: the
       toggles into a host half that still runs under hresetn, requests into
       a hist half in reset under hist_rst_n, a host half in reset before
       HIST_RESET rises, and the resets taken as synchronizer data.
     - Added to section 23.4 with their schemes.
     - Reset-domain report on the ECO 3 netlists, and the crossing check of
       sign-off
   * - E11
     - low
     - The argument of X3 assumed that hist_reset_seen reaches u_ahb with no
       more flops than the acknowledge and the sweep-done pulse.
     - Stated as a condition of X3 and held by the reset timing report's
       check of the depth.
     - Reset timing report
   * - E12
     - low
     - The plan left out statements that the rewrite of the interface
       needs: the runt paragraph, the first LINK_STATUS read with HIST_RESET
       at 1, and the wait states before an ERROR.
     - Written in Interface Specification 9.1 and 9.2.
     - Bench run reset_hist: LINK_STATUS read at every edge at eight phases

Twenty-three single changes of the new logic were run against the whole
patched testbench (``make eco3-mutants``). In release 1.5, 20 were caught and
three were listed with their reasons. Release 1.5.1 adds the cases of finding
B2 (section 11), and 22 are caught. The one that remains listed removes the
gate of F5, which only a timing simulation can show, since without delays the
host half is cleared in the cycle in which HIST_RESET rises. The timed
simulation of the crossing kills it at both corners (``make
sdf-mutant-e19``). Where HIST_RESET rises an hclk edge before the host half is
cleared, the mutant sets the bits of a swap in flight, which the gate stops.

10. Review of Release 1.4
-------------------------

The review of release 1.4 found the following faults, closed in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - medium
     - Specification 22.4 said that sign-off holds Metal1 against the base,
       while the configuration holds TopVia1 to TopMetal2. A frozen check
       with Metal1 added failed with 40 changes, each a new Via1 cut whose
       Metal1 enclosure the check counts.
     - The text of 22.4 is corrected, and ECO 3 states which layers sign-off
       holds and which the mask report holds (Specification 23.6).
     - Mask report of ECO 2 and ECO 3
   * - A2
     - medium
     - The reset-domain crossings of the register crossing, D1 among them,
       present since release 1.0.
     - ECO 3 (Specification, section 23).
     - Reset-domain report, reset timing report, and the review of section 9
   * - A3
     - low
     - The clock-tree report read the sign-off SPEF when one newer than the
       DEF was there and its own extraction otherwise, so one layout gave
       two figures.
     - The caller names the source. With a sign-off folder the report reads
       only its SPEF and cannot run without it.
     - Clock-tree report of each layout in make signoff
   * - A4
     - low
     - ECO 2 changes eight masks because each changed net is rerouted whole.
     - The routing stage keeps the wires of a net that only gains or loses a
       load. ECO 3 changes four masks against ECO 2.
     - Mask report of ECO 3 against ECO 2
   * - A5
     - low
     - make signoff grew with each release.
     - Release 1.5 is signed off in full, and the layouts of 1.0 to 1.4 are
       rebuilt and held to their digests.
     - make signoff, and the self-test of the digest check
   * - A6
     - low
     - ECO 2 repeated code of earlier scripts.
     - In release 1.5 the spare claim, layer ranges, timing table, final
       stage, path report and mutant runner were shared by ECO 2 and ECO 3,
       but the change still repeated the make rules of ECO 2, the start of
       its netlist edit and a layer-range loop (19 pairs in the duplicates
       listing). These are shared in release 1.5.1 (finding B4).
     - make eco2-layout rebuilt byte for byte, and the ECO 2 mutants; for
       the rest, the runs of B4

11. Review of Release 1.5
-------------------------

The review of release 1.5 found the following faults, closed in release
1.5.1. The layouts are those of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - hse_eco3 was not signed off. The path from hresetn into the first
       flop of u_hist_side_reset was false, because the limit on the
       longest crossing bound (8.70 ns) counted from the launch edge and so
       held the 9.0 ns bus input delay of the port. The limit misstated the
       requirements for a crossing launched at a port, and the specification
       now sets 17.70 ns.
     - The path has a bound of the bus input delay and one hist_clk period
       with its hold cut, in both modes, each with its reason (Specification
       23.6). The reset timing report lifts it for the order margins as it
       lifts the other reset exceptions, and M3 is unchanged. The
       Integration Notes, section 14, state what the chip must give at the
       port.
     - make signoff of release 1.5.1 (hse_eco3 SIGNOFF PASS) and
       ``signoff run signoff/hse_eco3.toml --release``, run record Release
       1.5.1
   * - B2
     - medium
     - Three mutants of the ECO 3 logic survived: E02 (the host half's
       sampler reading the reset ports), E18 (the scan bypass of
       hse_reset_sample) and E19 (the gate of F5).
     - E02: a bench check of the release order on the crossing's two reset
       nets, built with HSE_TB_CROSSING_ORDER in the project's RTL runs, and
       cases that queue hist writes from the cycle of the release after
       hist_rst_n alone and after both resets at eight phases. E18: hist
       resets in scan mode with the clocks running and scan_en at 0 that cut
       a hist access in each half cycle at both toggle parities and the set
       of a swap. E19: the timed simulation of the cut without the gate at
       the slow corner, where the two first flops part most.
     - ``make eco3-mutants`` (22 of 23, E02 in reset_hist and reset_both,
       E18 in reset_hist by the crossing's own assertions) in CI, and ``make
       sdf-mutant-e19`` (killed in 4 of 4 runs) in make signoff
   * - B3
     - low
     - The timed simulation ran at the slow corner alone and only for the
       sweep-done case of D1, while M2 and M3 are smallest at the fast
       corner.
     - Every sweep runs at the slow and the fast corner, with the late and
       the early delays, and with resolved first flops. hresetn is swept
       across a write of WINDOW[31] on a cut that keeps the register block
       (X7), on ECO 3 and on 1.4. ECO 3 takes every write whole or not at
       all; 1.4 tears writes, as its first run of the sweep showed.
     - ``make sdf-crossing`` and ``selftest-sdf-crossing`` in make signoff,
       run record Timed Simulation of the Register Crossing at Both Corners
   * - B4
     - low
     - Finding A6 was marked closed, but the duplicates listing of the change
       held 19 pairs, the make rules of ECO 3 repeating those of ECO 2 among
       them.
     - One make template (``eco/eco.mk``) builds ECO 2 and ECO 3 and serves
       the views of ECO 1, and the start and end of the netlist edits and the
       layer-range and wire-shape procedures are shared Tcl. The digest list
       holds the final DEF, netlist and GDS (dates masked) of the two
       layouts of release 1.5. The row of A6 is corrected.
     - ``make eco3`` with every ECO stage redone, byte for byte equal to
       release 1.5, and ``make release-digests-check`` (16 of 16 files) in
       make signoff, with ``selftest-release-digests``
   * - B5
     - low
     - The reset orders of ECO 3 rest on routed delays, and nothing told a
       later change near the crossing what it must keep.
     - Specification 23.7 names the cells and nets of both paths of each
       margin, which the reset timing report now prints in full, and 23.8
       gates any later change on make reset-timing and make rdc.
     - ``make reset-timing`` in the reports of make signoff

12. Review of the Revision 2.0 Plan
-----------------------------------

The plan of Specification section 24 was worked through against each order of
section 23.4 and each reset case of the 1.5.1 bench (the runs reset_hist,
reset_ahb and reset_both), against the windows that the bench checks. The
first plan cleared each half's toggles from a sampled copy of its own reset,
with a third hist_clk flop to delay the clear. The review found the following
faults in it, and the plan of section 24 is the result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - hist_rst_n asserted in the setup window of an hclk edge, with
       u_hist_running resolving late. A toggle that the hist reset clears a
       cycle later still reaches the host synchronizer at the edge at which
       HIST_RESET is first seen, so the order of M2 held by zero cycles, and
       HIST_RESET must keep its window of E2 or E3.
     - No reset of one domain clears a toggle. Each receiving half follows
       the toggle in every cycle, and the link resets clear the pairs only
       while both ports are low (Specification 24.3).
     - The crossing's assertion no_done_without_swap in every bench run,
       and ``make rev2-reset`` (the crossing and swap runs, with first flops
       early, late and at random)
   * - C2
     - high
     - hist_rst_n in the setup window of the hist_clk edge at which
       done_toggle flips. The toggle and the held flags sample the cleared
       result buffer and resolve apart, so SWEEP_DONE is set with stale
       SATURATED or DROPPED bits.
     - done_pending, cleared with the result buffer, delays the flip by a
       hist_clk cycle after the flags are loaded (Specification 24.3, R3).
     - ``make rev2-reset``, swap runs: hist_rst_n in each hist_clk cycle of
       a swap at many phases
   * - C3
     - high
     - hist_rst_n in the setup window of the edge at which ack_toggle flips.
       held_rdata was loaded under the same changing enable from a cleared
       u_regs.rdata, so a read could end OKAY with part of its data cleared.
     - u_regs.rdata has no reset, held_rdata is loaded in every busy cycle,
       and busy follows from the toggles, so the flip alone ends a transfer
       (Specification 24.3, R2).
     - ``make rev2-reset``, crossing runs: each reset in each cycle of a
       read and a write
   * - C4
     - high
     - hresetn in the setup window of the hclk edge at which host_req
       launches a write. req_toggle and the held fields sampled host_req
       and u_ahb's cleared data phase apart, so a torn write could go out;
       in 1.5.1 the hist half's reset stopped it by the margin M3.
     - The held fields load at every edge while the crossing is idle, from
       data_addr and data_write, which have no reset, so req_toggle alone
       decides and the write goes whole or not at all (Specification 24.3,
       R1).
     - The 1.5.1 bench (reset_ahb, hresetn in each step of a hist write) and
       ``make rev2-reset``, crossing runs
   * - C5
     - medium
     - A request that hist_rst_n cuts was given up by the host half from its
       own sample of the reset, while the hist half could still answer it.
       The late acknowledge then ends the next transfer.
     - The host half gives a request up only once it sees the hist half in
       reset through u_hist_half_sync, and link_ready waits for the hist
       half to run again (Specification 24.3, R4 and R5).
     - The crossing's assertions abandon_after_hist_half_reset and
       host_half_after_hist_half, and ``make rev2-reset``
   * - C6
     - low
     - The first 2.0 RTL failed its own assertion no_request_in_hist_reset
       in the reset_both and reset_hist runs of the 1.5.1 bench: a request
       can reach the register block in the two or three hist_clk cycles
       between the assertion of hist_rst_n and its sample, while the
       register block is already in reset. The property, not the design,
       was wrong, since the register block takes nothing in reset.
     - The property allows such a request only within three cycles of the
       assertion, and never after the release.
     - The 1.5.1 bench on the 2.0 RTL, 12 of 12 runs
   * - C7
     - low
     - Leaving scan mode during a hist reset, just after the release of an
       earlier one in scan mode: host_half_after_hist_half compared the rise
       of link_ready with hist_half_run at the sampling edge, after the new
       reset had already cleared it.
     - The property compares with hist_half_run two hclk edges earlier.
     - The reset_hist run of the 1.5.1 bench
   * - C8
     - medium
     - The timed simulation of the 2.0 layout, hresetn across a write of
       WINDOW[31] with a bus master that clears HWDATA at its reset: where
       hresetn reaches the port 0.21 to 0.54 ns (slow) or 0.07 to 0.17 ns
       (fast) before the edge that flips req_toggle, the flip still goes and
       held_wdata samples HWDATA as it changes, leaving 1 to 21 bits of the
       register unknown. In 1.5.1 the hist half's reset from hresetn dropped
       such a request by the margin M3.
     - u_ahb takes HWDATA into write_data, which has no reset, and sends a
       write one hclk cycle after the data phase's first edge, so a reset
       near the edge that takes HWDATA has cleared the state before the
       flip. The write's OKAY comes in the cycle that host_done is seen, so
       a write keeps its wait states (Specification 24.3, R1).
     - ``make sdf-crossing-rev2`` and ``sdf-phases-rev2``, the hresetn
       sweeps of a write with HWDATA cleared by the master; the 1.5.1 bench
       for the wait states

   * - C9
     - low
     - hist_rst_n asserted 0 to 59 ns after the release of hresetn alone,
       with a write in the first cycle after that release:
       host_half_after_hist_half failed in 18 of 60 gaps, although every
       write ended OKAY or ERROR and the windows read back as written.
       link_ready rises one edge after u_hist_half_sync shows the hist half,
       which sampled hist_half_run three hclk edges before the rise is seen,
       and the property looked two edges back.
     - The property compares with hist_half_run three hclk edges earlier,
       or four where the first flop of u_hist_half_sync resolves late.
     - ``make rev2-reset``, runs gap-early-14, gap-late-15 and
       gap-random-16

C1 to C5 and C8 are closed by the 2.0 RTL and the runs named in the table, C6,
C7 and C9 by corrected properties. The runs of
the 2.0 RTL and layout are given in the Specification, section 24.8.
