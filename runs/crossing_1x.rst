=====================================================
Lisieux-HSE Waveform Histogram Statistics Engine
=====================================================

Register Crossing of the 1.x RTL under One Reset
================================================

1. Faults
---------

The Interface Specification, section 9.1, listed three effects of a reset of
one domain on the register crossing of release 1.4 and earlier. Each breaks a
rule of the same document, so they were taken as faults of ``rtl/`` and
mended there.

======  ==========================================  ==================================================
Fault   Rule                                        Cause in the 1.0 RTL
======  ==========================================  ==================================================
2a      A hist transfer cut by hresetn gets no      u_host_side_reset cleared req_toggle and the held
        response and takes effect whole or not      fields at the assertion, while the hist_clk half
        at all, and no other request reaches the    took hresetn from host_reset_q up to one hclk cycle
        register block (sections 9.1 and 10)        later, so u_req_sync passed the toggle's return to
                                                    0 as a new request with the cleared fields
2b      hrdata is valid in the last cycle of an     LINK_STATUS was read live from u_hist_running,
        OKAY read (section 8.1)                     which asserts without a clock
2c      No status bit is set without a swap         hist_rst_n cleared done_synced and done_seen
        (section 9.1, finding D1 of release 1.4)    without a clock, so their XOR could pulse into
                                                    IRQ_STATUS where the two clears arrive apart
======  ==========================================  ==================================================

2. Tests
--------

``make crossing-1x`` runs the testbench ``tests/crossing_1x/hse_crossing_tb.sv``
on ``rtl/`` in four states, one test a run, and ``make crossing-1x-selftest``
runs each test on a copy of ``rtl/`` into which the patch of the test in
``tests/crossing_1x/faults`` puts back its fault. The three runs take about
12 seconds together. The tests are given in the following table.

===========  ====================================================================
Test         What it drives and checks
===========  ====================================================================
hresetn_cut  A write of WINDOW[k], then a read, with hresetn asserted at every
             moment of the first eight hclk cycles of the data phase in 0.1 ns
             steps (1,601 moments each), held 17 hclk cycles and released 0.5 ns
             after an hclk edge. The master clears HWDATA at its reset. The
             parity of the request pair alternates from one moment to the next.
             Every request at the register block must carry the fields of the
             transfer that made it, once, no request may meet a busy hist half,
             and the register must read the old value or the whole new one
link_status  Back-to-back zero-wait reads of LINK_STATUS through 30 assertions of
             hist_rst_n at random moments of the hclk cycle. hrdata may change
             only at an hclk edge, and LINK_STATUS must read 1 in each reset
done_skew    One swap before each assertion of hist_rst_n, SWEEP_DONE cleared,
             then the assertion at 21 moments from 0.40 ns after to 0.60 ns
             before an hclk edge. SWEEP_DONE must read 0 after the release, and
             irq must stay low
===========  ====================================================================

The RTL clears every flop of one reset net at the same instant, so done_skew
adds the delays of a layout with forces. done_seen keeps its old value for
0.3 ns after the clear of u_done_sync starts, and HIST_RESET reaches u_ahb
0.5 ns after hist_rst_n. In the layout the two flops hang on different
branches of one buffered reset net and differ in their clear-to-output delay,
and HIST_RESET passes the clear arc of u_hist_running and an inverter before
it reaches the decisions of u_ahb. Both figures are within the skew that the
clock trees are allowed (0.6 ns), which no reset net is balanced to. A timed
simulation with the SDF of a routed 1.x layout would be the closer model, but
no layout of the mended RTL was routed (section 6).

3. Mend
-------

hresetn still reaches the crossing through hclk registers, because its 9 ns
input delay leaves no room in the 8.70 ns bound of a crossing. The first copy
(host_reset_q) now enters the hist_clk half through a two-flop synchronizer,
so that half enters reset just after a hist_clk edge and never cuts a request
at the register block between edges. The request pair is cleared only at the
third copy, two hclk edges later, when the hist_clk half has been in reset for
at least one hist_clk cycle, so the clear of req_toggle is never taken as a
request. The held address, direction and data load at every edge while the
crossing is idle, from u_ahb registers that no reset clears, and freeze from
the flip of req_toggle, so no reset moves them under a request in flight. As
in the mend of revision 2.0, a write takes HWDATA into a register at the first
edge of its data phase and sends its request one cycle later, and it ends OKAY
in the cycle in which host_done is seen, so the wait states stay as before.

LINK_STATUS is read from a register loaded at every hclk edge, so hrdata moves
only after an edge, and a read in the first data-phase cycle after hist_rst_n
still returns 1, as the locked bench requires.

hist_rst_n no longer clears the receivers of the acknowledge and sweep-done
toggles, which hresetn alone clears at the first copy. The clear of
done_toggle by hist_rst_n reaches u_ahb two hclk edges after the assertion,
when HIST_RESET has held off the set of IRQ_STATUS since the assertion. The
assertion hist_half_reset_first in hse_cdc checks the order of the hresetn
clears in every simulation.

4. Results
----------

The tests before the mend ran at commit 6a66b16 and after it at commit 4d1ff47.
Their results are given in the following table.

===========  =============================================  ============================
Test         Commit 6a66b16 (1.0 RTL)                       Commit 4d1ff47 (mended)
===========  =============================================  ============================
hresetn_cut  FAIL, 256 requests with cleared fields         passed, 0 stray requests,
             (write 0, address 0x000, data 0) after the     0 while busy
             cut, none while busy in this bench's phases
link_status  FAIL, hrdata moved off an edge at all 30       passed, 0 moves off an edge
             assertions, inside an OKAY read
done_skew    FAIL, SWEEP_DONE set without a swap at 5 of    passed, 0 of 21
             21 moments (0.05 to 0.25 ns before the edge)
===========  =============================================  ============================

The first lines of each failing report before the mend were the following.

.. code-block:: text

   FAIL 1030.95 ns: request with other fields: write 0 addr 0x000 data 00000000, transfer write 1 addr 0x084 data 833f0037
   RESULT crossing hresetn_cut: FAIL, 256 faults
   FAIL 757.19 ns: hrdata changed to 00000001 4.09 ns after an hclk edge, inside an OKAY read
   RESULT crossing link_status: FAIL, 30 faults
   FAIL 147093.30 ns: hist_rst_n 0.05 ns before an hclk edge: SWEEP_DONE set without a swap (IRQ_STATUS 00000001, irq rose 1 times)
   RESULT crossing done_skew: FAIL, 5 faults

The self-test passes for all three tests at commit 4d1ff47. Each fault patch
gives the following result.

===========  ==========================================  ==============================
Test         Fault put back                              Result
===========  ==========================================  ==============================
hresetn_cut  Request pair cleared at the assertion of    FAIL, 1,044 stray requests and
             hresetn                                     129 taken while busy
link_status  LINK_STATUS read live                       FAIL, 30 moves inside a read
done_skew    Sweep-done receivers cleared by hist_rst_n  FAIL, 5 of 21 moments
             and the HIST_RESET gate of IRQ_STATUS
             removed
===========  ==========================================  ==============================

Each half of the done_skew fault was also put back alone by hand. The clear
by hist_rst_n alone failed 5 of 21 moments and the missing gate alone 21 of
21, so each half of that mend is needed. The hresetn_cut test also kills the
bench's surviving mutant of busy stuck at 1, with 7,403 requests taken while
busy.

5. Release 1.0 Checks on the Mended RTL
---------------------------------------

The locked bench, its coverage and its mutants, the 1.0 flow through detailed
placement, the equivalence of the placed netlist and the early sign-off ran at
commit 4d1ff47. Their results are given in the following table against those
of the 1.0 RTL where that run was made. The bench run of the 1.0 RTL was made
at commit cf32e49 and its synthesis at commit 6a66b16, whose ``rtl/`` and
``tb/`` are the same.

===================================  ======================  ==========================
Check                                1.0 RTL                 Commit 4d1ff47
===================================  ======================  ==========================
Bench (``--only`` with lock,         16 of 16                16 of 16
design, bench, coverage, mutants)
Coverage, lines and branches         99.802%, 99.497%        99.804%, 99.507%
Mutants, all and control             29 of 30, 19 of 20      29 of 30, 19 of 20
Trace workload                       3,136 hits/kcycle       3,139 hits/kcycle
Write wait states, reset_both run    6                       5
Synthesis, cells and registers       40,999, 9,344           41,435, 9,379
Synthesis worst slack (ideal)        -2.009 ns               -1.624 ns
Detailed placement, worst setup      not run                 +0.74 ns
Equivalence, placed netlist          not run                 EQUIVALENT
Early sign-off                       not run                 PARTIAL, exceptions,
                                                             constrained and sdc passed
Floorplan check and its self-test    not run                 passed, final 53.36%;
                                                             self-test passed
Hit latency and its self-test        not run                 6 cycles, self-test passed
Four-state reset sim, placed         not run                 passed
===================================  ======================  ==========================

The bench, coverage and mutants ran again at commit fd19627, whose RTL
differs from that of 4d1ff47 only in comments, with the same results. No check
of the locked bench moved out of its window. The surviving mutants
are those of the run before the mend, busy stuck at 1 in hse_cdc and
swap_pending never reset in hse_result_buf. The constraints are unchanged.
The new path from host_reset_q into the hist_clk synchronizer is bounded by
the 8.70 ns crossing bound, and the path from hresetn into the clear of the
request pair is timed as before, as an AHB-Lite input. The crossing entry of
host_reset_q in ``signoff/hse.toml`` now names a synchronizer.

Synthesis warns of scan_mode reaching the clears of ack_seen and done_seen by
two ways (SV-265), as it already did for the flops of the hist_clk half. Both
come from the scan bypass of a reset synchronizer whose input is itself
switched by scan_mode, and scan_mode is constant in each mode.

6. Not Run and Open
-------------------

* No layout of the mended RTL was routed or signed off in full, so the
  crossings, slack and timed simulation checks of sign-off did not run on it,
  and the 1.0 layout of ``rtl/`` no longer equals its release digest.
* A pending hist read could still end OKAY with cleared data where hist_rst_n
  asserts within the routed delays of the hclk edge at which its acknowledge
  is seen. It was mended later (section 7).
* The ECO patches no longer apply to ``rtl/``. Revision 2.0 takes the 1.5.1
  bench from ``make bench-151-src``, whose bench files and design description
  equal, byte for byte, those that the ECO chain gave at commit 6a66b16. On
  them at commit 292b15b the 2.0 reset cases passed (14 runs, both ends of 11
  ranges) with their self-test, and the 1.5.1 bench passed its 16 runs on the
  2.0 RTL in sign-off (lock, design and bench only). The targets that read the
  RTL of releases 1.1 to 1.5.1 stop working, among them the CI steps of the
  ECO sources, the ECO 3 function, mutants and reset-domain report, the
  low-power gate checks, the equivalence of 2.0 with release 1.5.1, the release
  lanes and digest check of make signoff, and the frozen abstract of the 2.0
  sign-off, which reads the ECO 3 layout.

7. LINK_STATUS at the Fall of HIST_RESET and Read Data at hist_rst_n
---------------------------------------------------------------------

Two faults remained in ``rtl/`` after the mend above. Both break rules of the
Interface Specification and were mended there at commit 799a8cd.

======  ==========================================  ==================================================
Fault   Rule                                        Cause at commit 2672949
======  ==========================================  ==================================================
2d      A read returns the registers as they stand  LINK_STATUS was read from a register loaded from
        in the data phase, and a hist access right  hist_reset_seen at every hclk edge, so a read
        after a read of 1 receives ERROR (sections  sampled at the edge where HIST_RESET falls
        8.1, 8.2 and 9.2)                           returned 1, and the access after it was served
2e      A pending hist read ends OKAY with its      hist_rst_n cleared held_rdata without a clock, so
        data or ERROR (section 9.1)                 the clear could reach u_ahb.read_data before
                                                    HIST_RESET reached u_ahb.state
======  ==========================================  ==================================================

The register of 2d can only return the value that HIST_RESET takes at the
edge that starts the data phase if it is loaded from the first synchronizer
flop. A register beside the second flop did that in simulation, but the
crossings check of sign-off on the placed netlist failed it, because the
first stage then feeds two flops. In the mend the second flop takes the
release on the falling edge of hclk, hist_reset_held takes it at the next
rising edge, and HIST_RESET is the OR of the two. HIST_RESET still rises at
the assertion and falls just after the second rising edge after the release,
or the third where the first flop resolves late, and hist_reset_held, which
LINK_STATUS reads, equals it over the whole data phase but for an assertion.
held_rdata lost its reset, as in release 1.5 and revision 2.0.

The falling-edge flop needed two changes to the scan stitch. Put among the
rising-edge flops of hclk, it shifted in the same cycle as the flop before
it, and the chain returned its pattern after 1,174 edges for 1,173 flops. At
the end of a chain behind a lockup latch it left the first stage of
u_ack_sync before that latch, which the crossings check failed. The stitch
now puts the falling-edge flops of a clock just ahead of its rising-edge
flops with no lockup latch between, and no clock's part of a chain ends on a
first synchronizer stage. The placement of revision 2.0 is the same byte for
byte with the old and the new stitch.

Two tests were added to ``make crossing-1x``, with their fault patches.

===========  ====================================================================
Test         What it drives and checks
===========  ====================================================================
link_fall    48 rounds of back-to-back pairs, a LINK_STATUS read and then a
             FRACTION read, a FRACTION write or a STATUS read sampled at the
             edge that ends it, through a release of hist_rst_n at a random
             phase. Every third round resets both domains and every fourth
             asserts hist_rst_n again in the cycle after HIST_RESET falls. A
             read must return HIST_RESET as it stands just after the edge that
             samples it, a hist access must end with ERROR where HIST_RESET
             stood 1 just before that edge and with OKAY otherwise unless
             hist_rst_n asserts before its end, hrdata may move only at an edge,
             and link_ready must rise at the third edge after the later release
read_skew    A FRACTION read with hist_rst_n asserted at 21 moments from 0.40 ns
             after to 0.60 ns before the hclk edge at which u_ahb takes its
             acknowledge, with hist_reset_seen held at 0, or the clear of the
             hist_clk half held off, for 0.5 ns. The read must end ERROR or
             OKAY with the register's data
===========  ====================================================================

hresetn_cut also checks that link_ready rises at the third edge after each
release of hresetn. The results before and after the mend are given in the
following table.

===========  =============================================  ============================
Test         Commit 7a9e7c8 (RTL of 2672949)                Commit 799a8cd (mended)
===========  =============================================  ============================
link_fall    FAIL, 35 faults: 19 responses other than       passed, 0 faults, link_ready
             HIST_RESET gave, 16 reads of 1 followed by     at E3 in all 48 rounds
             OKAY
read_skew    FAIL, 9 of 42 points OKAY with 00000000,       passed, 27 OKAY with the
             hist_rst_n 0.05 to 0.45 ns before the edge     register's data, 15 ERROR
             with HIST_RESET late
===========  =============================================  ============================

.. code-block:: text

   FAIL 1473.30 ns: round 1 (FRACTION read, hist_rst_n, release 14.96 ns after an edge): LINK_STATUS sampled at edge E2 after the release read 1, HIST_RESET stood 0
   FAIL 1613.30 ns: round 1 (FRACTION read, hist_rst_n, release 14.96 ns after an edge): LINK_STATUS read 1, and the hist access of 0x044 after it ended OKAY
   FAIL 7313.30 ns: HIST_RESET late by 0.50 ns, hist_rst_n 0.05 ns before the edge of the acknowledge: read of 0x044 ended OKAY with 00000000, the register held bdac

A trial that returned the old register ANDed with the live flag passed the
pairs but failed link_fall with hrdata moving inside an OKAY read 7 times,
where hist_rst_n asserted again in the data phase of a read sampled at E2.
The self-test passes for all five tests. The link_fall patch, HIST_RESET on
two rising-edge flops with the late register, gives 35 faults, and the
read_skew patch, held_rdata in the reset, gives 9.

On the mended RTL the locked bench passed 16 of 16 in sign-off (lock,
design, bench, coverage and mutants), with lines 99.806%, branches 99.517%,
and mutants 96.7% of all and 85.0% of control. The survivors are busy stuck
at 1 and swap_pending never reset, as before, and two new samples of the
control mutants: 97, hist_run_first never reset, and 107, the scan bypass of
u_host_side_reset inverted. A hand-made copy of each fails ``make
crossing-1x``: 97 with 19 faults of link_fall (HIST_RESET falls at E1), 107
with link_ready rising at E1 in link_fall (60 times) and hresetn_cut (3,202
times). The flow through detailed placement gave a worst setup slack of
+0.83 ns, and the half-cycle paths from the falling-edge flop have more than
7 ns of slack. The placed netlist was proved equivalent to the RTL, early
sign-off passed, and the crossings check of ``signoff/hse.toml`` passed 8 of 8
on the placed netlist, run by hand with that netlist in place of the final
one. The shift simulation passed on the placed chains (8 chains, 2,354 edges),
the four-state reset simulation on the synthesized netlist, and the floorplan
check and its self-test.

The mend was not laid out beyond detailed placement. The clock of the
falling-edge flop passes an inverter that synthesis put there, which the
clock tree of a routed 1.x layout would have to take, and the timed
simulation of the crossings was not run on it.

8. HIST_RESET Synchronizer behind a Wrapper
-------------------------------------------

The mend of section 7 wrote the HIST_RESET synchronizer into hse_cdc: the two
flops, the scan bypass and the register that LINK_STATUS reads. Every other
synchronizer of ``rtl/`` is an instance of a wrapper, as the requirements ask.
At commit 0016e6b these lines moved, unchanged in function, into the wrapper
hse_reset_status, instantiated as ``u_cdc.u_hist_running``. Its flops are
stage (rising edge), released (falling edge) and reset_held. The crossings
that the crossings check of ``signoff/hse.toml`` lists pass through hse_sync
or hse_reset_sync elsewhere, so no other synchronizer had to move. The fault
patch of link_fall now changes hse_reset_status in place of hse_cdc. The
makefiles that take the files of design.json from the 2.0 RTL folder now take
only those that the folder holds, since hse_reset_status has no 2.0 copy, and
the lists that they give for it are the same as before. The description of
the 1.5.1 bench, which revision 2.0 takes, is made from design.json and now
leaves the new file out. It is the same byte for byte as at 0016e6b. A first
CI run without that step failed the five steps that read the 2.0 copy of the
bench (the 2.0 reset cases and mutants, and the three steps of the clock-gate
activity), each because it could not read hse_reset_status in that copy.
CI on a fresh clone of aee9eeb then passed 27 of 27 steps in 11 minutes, and
make signoff on a clean clone of it exited 0 in 93 minutes: SIGNOFF PASS for
hse_rev2 (32 passed), the three release digests equal, every report passed,
and the 2.0 figures unchanged (setup +0.805 ns, hold +0.039 ns, 32.64 mW).

The change is one of structure, and the following runs show the behaviour
unchanged. Figures at 0016e6b come from the runs of section 7 and from a
checkout of 0016e6b run beside this one.

==========================================  =====================================================
Run                                         Result
==========================================  =====================================================
``make crossing-1x``                        5 of 5 passed, every log the same byte for byte as
                                            at 0016e6b
``make crossing-1x-selftest``               Each test fails on its patch, as at 0016e6b:
                                            hresetn_cut 1,256 faults, link_status 30, done_skew
                                            5, link_fall 35, read_skew 9. The logs match those
                                            of 0016e6b but for the line numbers of the
                                            assertions of hse_cdc in the hresetn_cut log
Equivalence of hse_cdc before and after     212 of 212 points proven (Yosys, both clocks and the
                                            asynchronous resets as logic of a global clock,
                                            flops paired by name with the old two renamed). The
                                            same run on a copy whose second stage takes the
                                            rising edge fails with 1 point unproven
1.0 bench in sign-off (lock, design,        16 of 16 passed, lines 99.806%, branches 99.517%,
bench, coverage, mutants)                   mutants 96.7% of all and 90.0% of control
Flow through detailed placement             Worst setup slack +0.74 ns (+0.83 ns at 0016e6b), in
                                            u_sweep_pass1, away from the change
Placed netlist against the RTL              Proved equivalent
Early sign-off on the placed DEF            4 passed
Crossings check on the placed netlist       8 of 8 passed (by hand, the placed DEF in place of
                                            the final one)
Shift and reset simulations                 8 chains, 2,354 edges; 1,590 samples, 14 reads
Floorplan check and self-test               Passed
``make frame-enable`` and self-test         6 of 6 passed on ``rtl/`` and the 2.0 RTL, and the
                                            6 spoiled copies failed
==========================================  =====================================================

The equivalence of the two hse_cdc versions was run by hand with open tools
outside the repository and is no part of CI. With the file set changed,
sign-off drew a new mutant sample. Its survivors are 15 (busy stuck at 1),
108 (swap_pending never reset) and 106, the scan bypass of
u_host_side_reset inverted, which is the change of survivor 107 of
section 7. Only the flow through placement was run, as in section 7.
