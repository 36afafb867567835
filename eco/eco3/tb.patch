ECO 3 testbench change against that of ECO 2, applied by make eco3-src with patch -p1 after ECO 2's

--- a/tb/hse_tb.sv
+++ b/tb/hse_tb.sv
@@ -1134,6 +1134,38 @@
   endfunction
 
   // ==========================================================================
+  // Release order of the register crossing
+  // ==========================================================================
+
+  // The host half of the register crossing must leave reset after the hist half. Without
+  // delays no port shows the order, so this check reads the two reset nets of the RTL. It
+  // is built only with HSE_TB_CROSSING_ORDER, which make eco3-mutant-bench and make
+  // eco3-mutants define for their RTL runs. The sign-off runs, on the RTL and on netlists,
+  // build without it, and their reset runs state that the order went unchecked. In scan
+  // mode both halves follow the ports at once, so no release there is judged.
+  longint crossing_releases;
+
+`ifdef HSE_TB_CROSSING_ORDER
+  logic host_half_before;
+  logic hist_half_before;
+  logic scan_mode_before;
+
+  // Values before each hclk edge, so that a release at edge k is judged against the hist
+  // half as it stood just before edge k
+  always @(posedge hclk) begin
+    if (dut.u_cdc.host_side_rst_n === 1'b1 && host_half_before === 1'b0 &&
+        scan_mode === 1'b0 && scan_mode_before === 1'b0) begin
+      crossing_releases++;
+      check(hist_half_before === 1'b1,
+            "host half of the register crossing left reset before the hist half");
+    end
+    host_half_before = dut.u_cdc.host_side_rst_n;
+    hist_half_before = dut.u_cdc.hist_side_rst_n;
+    scan_mode_before = scan_mode;
+  end
+`endif
+
+  // ==========================================================================
   // Traffic
   // ==========================================================================
 
@@ -3381,6 +3413,10 @@
       #(AHB_RELEASE_NS + 0.1);
       asserted = $realtime;
       hist_reset_assert();
+
+      // HIST_RESET rises at the second or third hclk edge after hist_rst_n, and a hist
+      // access is refused at once only from then on
+      repeat (2) @(ahb_stepped);
       refused_in_reset(what);
       if ($realtime - asserted > RESET_MIN_NS - 2.0)
         fail({what, ": accesses in reset took longer than the reset"});
@@ -3470,8 +3506,9 @@
 
     // hist_rst_n for the minimum length from a moment in the crossing of a saturated sweep's
     // done, whose swap also reports a drop. IRQ_STATUS is read in the first hclk cycle after
-    // the release, queued beforehand behind idle cycles. The bits in 'either' may end set or
-    // not, as for a reset in the cycle that sets them.
+    // the release, queued beforehand behind idle cycles. The bits in 'either' are set all
+    // together or none of them, because the host half keeps its done synchronizer running
+    // until HIST_RESET has risen.
     task automatic hist_reset_at_done(input int step, input logic [2:0] expected,
                                       input logic [2:0] either, input string what);
       ahb_request_t  request;
@@ -3492,7 +3529,7 @@
             response.start_cycle == first - 1,
             {what, ": IRQ_STATUS read in the first cycle after the release"});
       data = response.rdata;
-      check(data[31:3] == '0 && ((data[2:0] ^ expected) & ~either) == 3'b000,
+      check(data[31:3] == '0 && (data[2:0] == expected || data[2:0] == (expected | either)),
             $sformatf("%s: IRQ_STATUS 0x%08h in the first cycle after the release", what, data));
       wait_link_up(what);
       wait_init_done(what);
@@ -3509,7 +3546,7 @@
     task automatic test_reset_hist();
       logic [31:0] data;
       bit          seen;
-      watchdog_ns = 3.0e6;
+      watchdog_ns = 8.0e6;
       standard_setup(1'b1);
       for (int k = 0; k < 4; k++)
         write_fraction(k, 16'(16'h1111 * (k + 3)));
@@ -3604,23 +3641,27 @@
 
       // hist_rst_n in each cycle of the done crossing of a saturated sweep that reports a drop.
       // IRQ_STATUS keeps what it held, here bit 1 from the first case, which resets after the
-      // set edge. The event is lost, but a reset in the cycle that sets the bits may leave each
-      // set or not.
+      // set edge. A reset before the first synchronizer edge loses the event. One after it
+      // comes too late to clear the host half before the set, so the bits are set whole.
       write_regions();
       write_ctrl(1'b1, 1'b0, 1'b0);
       learn_sweep_timing("hist reset at a sweep end");
       hist_reset_at_done(4, 3'b111, 3'b000, "hist reset after the set edge");
       reg_write(REG_IRQ_STATUS, 32'h5);
       for (int step = 0; step < 4; step++)
-        hist_reset_at_done(step, 3'b010, step == 3 ? 3'b101 : 3'b000,
+        hist_reset_at_done(step, 3'b010, step >= 2 ? 3'b101 : 3'b000,
                            $sformatf("hist reset in crossing step %0d", step));
       reg_write(REG_IRQ_STATUS, 32'h7);
 
+      // The order in which the reset reaches each half of the crossing
+      hist_reset_order("hist reset order");
+
       write_regions();
       write_ctrl(1'b1, 1'b1, 1'b0);
       queue_small_frame(200, 1'b1);
       check_sweep("normal after hist resets");
       check_counters("reset_hist");
+      note_crossing_order();
     endtask
 
     // ------------------------------------------------------------------------
@@ -3652,28 +3693,33 @@
     // hclk cycles after the release, the read first at even steps, so that a bit set before
     // hresetn would show.
     task automatic ahb_reset_at_done(input int step, input string what);
+      timed_frame(1'b1, what);
+      ahb_reset_at(crossing_moment(step), step % 2 == 0, what);
+    endtask
+
+    // The same at any moment of the crossing, after the timed frame
+    task automatic ahb_reset_at(input real moment, input bit read_first, input string what);
       ahb_response_t response;
       longint        first;
       int            clear_id;
       int            read_id;
-      timed_frame(1'b1, what);
-      wait_until_ns(crossing_moment(step));
+      wait_until_ns(moment);
       ahb_reset_assert();
       wait_until_ns($realtime + RESET_MIN_NS - AHB_RELEASE_NS);
-      if (step % 2 == 0)
+      if (read_first)
         read_id = ahb_issue(word_request(1'b0, REG_IRQ_STATUS, 32'h0));
       clear_id = ahb_issue(word_request(1'b1, REG_IRQ_STATUS, 32'h7));
-      if (step % 2 != 0)
+      if (!read_first)
         read_id = ahb_issue(word_request(1'b0, REG_IRQ_STATUS, 32'h0));
       ahb_reset_release();
       first = hclk_cycle + 1;
       ahb_wait(clear_id, response);
       check(!response.error && !response.aborted &&
-            response.start_cycle == first + (step % 2 == 0 ? 1 : 0),
+            response.start_cycle == first + (read_first ? 1 : 0),
             {what, ": W1C right after hresetn"});
       ahb_wait(read_id, response);
       check(!response.error && !response.aborted &&
-            response.start_cycle == first + (step % 2 == 0 ? 0 : 1),
+            response.start_cycle == first + (read_first ? 0 : 1),
             {what, ": IRQ_STATUS read right after hresetn"});
       check_value({what, " IRQ_STATUS right after hresetn"}, response.rdata, 32'h0);
       check_irq_cleared(what);
@@ -3687,11 +3733,12 @@
     endtask
 
     // hresetn released at an hclk edge that lies 'low' to 'high' ns before the completing
-    // write of a saturated sweep, which also reports a drop. The first hclk edge that samples
-    // hresetn at 1 comes one cycle later. The hist_clk half of the crossing leaves reset at
-    // the second hist_clk edge after it, or at the third through its synchronizer, so a swap
-    // up to one hist_clk cycle after that hclk edge sets none of the bits, one in the next
-    // cycle all or none, and a later one all of them. The swap clears the record either way.
+    // write of a saturated sweep, which also reports a drop. The hist_clk half of the
+    // crossing samples the port itself and leaves reset at the second hist_clk edge after
+    // hresetn rises, or at the third, so a swap up to one hist_clk cycle after the rise sets
+    // none of the bits, one in the next cycle all or none, and a later one all of them. The
+    // host half follows two hclk edges later, so a swap taken before that is reported late.
+    // The swap clears the record either way.
     task automatic ahb_release_before_swap(input real low, input real high, input string what);
       ahb_response_t response;
       logic [31:0]   data;
@@ -3742,15 +3789,16 @@
       while (hclk_cycle < set_edge() + 8)
         @(ahb_stepped);
       raised = swap_bits();
-      lost   = high <= HCLK_PERIOD_NS + hist_period_ns;
-      taken  = low >= HCLK_PERIOD_NS + 2.0 * hist_period_ns;
+      lost   = high <= AHB_RELEASE_NS + hist_period_ns;
+      taken  = low >= AHB_RELEASE_NS + 2.0 * hist_period_ns;
       reg_read(REG_IRQ_STATUS, data);
       check(data == {29'h0, raised} && !lost || data == 32'h0 && !taken,
             $sformatf("%s: IRQ_STATUS 0x%08h", what, data));
       check(irq === (data != 32'h0), {what, ": irq"});
       note($sformatf("%s (%0.1f to %0.1f ns): swap %0.1f ns after the release edge, the bits %s",
                      what, low, high, completing - hclk_edge_ns(release_edge),
-                     data == 32'h0 ? "lost" : "set "));
+                     data == 32'h0 ? "lost" :
+                     $sformatf("set at hclk edge %0d of the usual set", irq_rise_cycle - 1 - set_edge())));
       take_front(done_frames);
       done_frames++;
       if (data != 32'h0)
@@ -3771,7 +3819,7 @@
       int            second;
       int            third;
       bit            seen;
-      watchdog_ns = 3.0e6;
+      watchdog_ns = 8.0e6;
       standard_setup(1'b1);
       for (int k = 0; k < 4; k++)
         write_fraction(k, 16'(random32()));
@@ -3898,13 +3946,13 @@
 
       // hresetn released a few hist_clk cycles before the completing write, one window per
       // hist_clk cycle from the one that holds the release. Window edges lie whole hist_clk
-      // cycles from the hclk edge that takes the release into the crossing, so the last
-      // window in which the swap may be lost stands apart. A window one cycle wide holds a
-      // reachable phase at any period, because frame starts move the write against hclk in
+      // cycles from the rise of hresetn, which the crossing samples at the port, so the
+      // last window in which the swap may be lost stands apart. A window one cycle wide holds
+      // a reachable phase at any period, because frame starts move the write against hclk in
       // steps of the common divisor of the two periods.
-      first_window = $floor((AHB_RELEASE_NS - HCLK_PERIOD_NS) / hist_period_ns);
+      first_window = -1.0;
       for (int k = 0; k < 8; k++)
-        release_window[k] = HCLK_PERIOD_NS + (first_window + real'(k)) * hist_period_ns;
+        release_window[k] = AHB_RELEASE_NS + (first_window + real'(k)) * hist_period_ns;
       for (int window = 0; window < 7; window++) begin
         ahb_release_before_swap(release_window[window], release_window[window + 1],
                                 $sformatf("hresetn released in window %0d", window));
@@ -3912,6 +3960,9 @@
         check_sweep($sformatf("swap after hresetn window %0d", window));
       end
 
+      // The order in which the reset reaches each half of the crossing
+      ahb_reset_order("hresetn order");
+
       // The counter cleared by the next sweep, and a clean one after it
       write_ctrl(1'b1, 1'b1, 1'b0);
       push_frame_end_all();
@@ -3919,6 +3970,7 @@
       push_frame_end_all();
       check_sweep("clean sweep after hresetn");
       check_counters("reset_ahb saturation");
+      note_crossing_order();
     endtask
 
     // ------------------------------------------------------------------------
@@ -4265,7 +4317,7 @@
     task automatic test_reset_both();
       ahb_response_t response;
       int waits [3];
-      watchdog_ns = 3.0e6;
+      watchdog_ns = 8.0e6;
       bring_up();
       check_start_state("first reset");
       write_regions();
@@ -4333,8 +4385,798 @@
       both_resets_at_done(1, "both resets after the first synchronizer edge");
       both_resets_at_done(2, "both resets in the cycle that sets IRQ_STATUS");
 
+      // Overlapping in the launch of a hist write, at many lags
+      both_reset_order("both resets in a write");
+
       for (int round = 0; round < 8; round++)
         random_start(round);
+      note_crossing_order();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Reset order of the crossing
+    // ------------------------------------------------------------------------
+
+    // Resets are asserted in steps of an eighth of an hclk cycle from an hclk edge, offset so
+    // that no step meets an edge of either clock
+    localparam int PHASES = 8;
+
+    // Sweeps since the hist half of the crossing last left reset, which give the parity of
+    // the sweep-done toggle
+    int half_sweeps;
+
+    function automatic real phase_offset(input int tick);
+      return 0.3 + HCLK_PERIOD_NS * real'(tick) / real'(PHASES);
+    endfunction
+
+    // The host half takes a request at the second hclk edge of its address phase, and the
+    // hist half acts on it three hist_clk edges later at the earliest
+    function automatic real capture_ns(input longint start);
+      return hclk_edge_ns(start + 2) + 2.0 * hist_period_ns;
+    endfunction
+
+    // One hist access that must be answered OKAY within 'most' wait states, with the given
+    // read data. An acknowledge left over from before a reset would answer it early.
+    task automatic expect_answered(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                                   input int most, input string what);
+      ahb_response_t response;
+      ahb_word(write, addr, data, response);
+      if (response.aborted || response.error) begin
+        fail($sformatf("%s: 0x%03h refused", what, addr));
+        return;
+      end
+      check(response.waits >= HIST_WAITS_MIN && response.waits <= most,
+            $sformatf("%s: 0x%03h served after %0d wait states", what, addr, response.waits));
+      if (write)
+        shadow_write(addr, data);
+      else
+        check_value($sformatf("%s 0x%03h", what, addr), response.rdata, data);
+    endtask
+
+    // hist_rst_n alone 'tick' steps after the address phase of a hist access to WINDOW[31],
+    // whose old and new values differ in every bit. An access whose request can't have reached
+    // the hist domain ends with ERROR. Any other ends with OKAY and whole read data or with
+    // ERROR, by the fourth hclk edge after HIST_RESET rises. Nothing of it is replayed.
+    task automatic hist_reset_in_access(input bit write, input int tick, input int parity,
+                                        input string what);
+      ahb_response_t response;
+      logic [11:0]   target;
+      logic [31:0]   old;
+      logic [31:0]   value;
+      logic [31:0]   data;
+      real           asserted;
+      longint        start;
+      int            id;
+      target = REG_WINDOW + 12'h07C;
+      old    = shadow_window[31];
+      value  = ~old & WINDOW_MASK;
+      if (hist_transfers % 2 != parity)
+        reg_read(REG_CTRL, data);
+      start = hclk_cycle + 3;
+      issue_at(word_request(write, target, value), start, id);
+      asserted = hclk_edge_ns(start + 1) + phase_offset(tick);
+      wait_until_ns(asserted);
+      hist_reset_assert();
+      wait_until_ns(asserted + RESET_MIN_NS);
+      hist_reset_release();
+
+      ahb_wait(id, response);
+      check(!response.aborted, {what, ": access lost across hist reset"});
+      if (asserted < capture_ns(start))
+        check(response.error, {what, ": OKAY for an access that the hist domain never took"});
+      if (!write && !response.error && !response.aborted)
+        check_value({what, " read answered OKAY"}, response.rdata, old);
+      check(response.done_cycle <= hclk_edge_after(asserted) + 5,
+            $sformatf("%s: answered at hclk edge %0d after hist_rst_n", what,
+                      response.done_cycle - hclk_edge_after(asserted) + 1));
+
+      wait_link_up(what);
+      reg_expect(target, 32'h0, {what, " WINDOW[31] after the reset"});
+      reg_write(target, (random32() | 32'h1) & WINDOW_MASK);
+    endtask
+
+    // hresetn alone 'tick' steps after the address phase of a hist access to WINDOW[31], whose
+    // old and new values differ in every bit. The access gets no response unless it ended
+    // before the reset. A read queued in reset is served in the first cycle after it, and
+    // WINDOW[31] then holds one of the two values whole, with every other register kept.
+    task automatic ahb_reset_in_access(input bit write, input int tick, input int parity,
+                                       input string what);
+      ahb_response_t response;
+      ahb_response_t next;
+      logic [11:0]   target;
+      logic [31:0]   old;
+      logic [31:0]   value;
+      logic [31:0]   data;
+      real           asserted;
+      longint        start;
+      longint        released;
+      int            id;
+      int            first;
+      target = REG_WINDOW + 12'h07C;
+      old    = shadow_window[31];
+      value  = ~old & WINDOW_MASK;
+      if (hist_transfers % 2 != parity)
+        reg_read(REG_CTRL, data);
+      start = hclk_cycle + 3;
+      issue_at(word_request(write, target, value), start, id);
+      asserted = hclk_edge_ns(start + 1) + phase_offset(tick);
+      wait_until_ns(asserted);
+      ahb_reset_assert();
+      hold_ahb_reset(16, what);
+      first = ahb_issue(word_request(1'b0, target, 32'h0));
+      ahb_reset_release();
+      released = hclk_cycle;
+
+      ahb_wait(id, response);
+      check(!response.error, {what, ": ERROR for an access cut by hresetn"});
+      check(response.aborted || hclk_edge_ns(response.done_cycle) < asserted,
+            {what, ": access answered after hresetn"});
+      ahb_wait(first, next);
+      check(!next.error && !next.aborted && next.start_cycle == released + 1,
+            {what, ": read in the first cycle after hresetn"});
+      check(next.waits >= HIST_WAITS_MIN && next.waits <= HIST_WAITS_MAX + RELEASE_WAITS,
+            $sformatf("%s: first read after hresetn served after %0d wait states", what,
+                      next.waits));
+      data = next.rdata;
+      if (write && !response.aborted)
+        check_value({what, " write answered OKAY"}, data, value);
+      else if (write)
+        check(data == old || data == value,
+              $sformatf("%s: WINDOW[31] 0x%08h after a write of 0x%08h over 0x%08h was cut", what,
+                        data, value, old));
+      else
+        check_value({what, " read target"}, data, old);
+      shadow_write(target, data);
+      reg_expect(target, data, {what, " no late write"});
+      check_irq_cleared(what);
+      if (write)
+        check_config(what);
+      else
+        reg_expect_masked(REG_CTRL, 32'hFFFF_FFF7, shadow_ctrl, {what, " CTRL"});
+    endtask
+
+    // LINK_STATUS read in the six data phases from hclk edge 'from', with the reset changed
+    // 'tick' steps after that edge. Returns the first of them that reads 'level'.
+    task automatic link_status_at(input longint from, input bit asserting, input int tick,
+                                  input bit level, output int found, input string what);
+      ahb_response_t response;
+      int            ids [6];
+      issue_at(word_request(1'b0, REG_LINK_STATUS, 32'h0), from - 1, ids[0]);
+      for (int i = 1; i < 6; i++)
+        ids[i] = ahb_issue(word_request(1'b0, REG_LINK_STATUS, 32'h0));
+      wait_until_ns(hclk_edge_ns(from) + phase_offset(tick));
+      if (asserting)
+        hist_reset_assert();
+      else
+        hist_reset_release();
+      found = 6;
+      for (int i = 0; i < 6; i++) begin
+        ahb_wait(ids[i], response);
+        check(!response.error && !response.aborted && response.waits == 0 &&
+              response.start_cycle == from - 1 + i,
+              $sformatf("%s: LINK_STATUS read %0d refused or moved", what, i));
+        if (response.rdata == {31'h0, level} && found == 6)
+          found = i;
+        if (found < 6)
+          check_value($sformatf("%s LINK_STATUS after hclk edge %0d", what, i), response.rdata,
+                      {31'h0, level});
+      end
+    endtask
+
+    // HIST_RESET rises at the second or third hclk edge after hist_rst_n and falls at the
+    // second or third after the release, with hist_rst_n changed 'tick' steps after an hclk
+    // edge. Returns the edges after the release at which it fell.
+    task automatic link_status_edges(input int tick, output int fall, input string what);
+      longint from;
+      real    asserted;
+      int     rise;
+      from = hclk_cycle + 3;
+      asserted = hclk_edge_ns(from) + phase_offset(tick);
+      link_status_at(from, 1'b1, tick, 1'b1, rise, what);
+      check(rise == 2 || rise == 3,
+            $sformatf("%s: HIST_RESET rose at hclk edge %0d after hist_rst_n", what, rise));
+      from = hclk_edge_after(asserted + RESET_MIN_NS) + 1;
+      link_status_at(from, 1'b0, tick, 1'b0, fall, what);
+      check(fall == 2 || fall == 3,
+            $sformatf("%s: HIST_RESET fell at hclk edge %0d after the release", what, fall));
+      note($sformatf("%s: HIST_RESET rose at hclk edge %0d after hist_rst_n and fell at edge %0d after the release",
+                     what, rise, fall));
+    endtask
+
+    // A hist write whose data phase starts at hclk edge 'at', queued at once behind idle
+    // cycles, so that the caller goes on meanwhile
+    task automatic queue_write_at(input longint at, input logic [11:0] addr, input logic [31:0] data,
+                                  output int id);
+      ahb_request_t request;
+      request = word_request(1'b1, addr, data);
+      request.idle_before = int'(at - 2 - hclk_cycle);
+      id = ahb_issue(request);
+    endtask
+
+    // hist_rst_n 'tick' steps after an hclk edge E0, with a hist write whose data phase starts
+    // at E0 + 'ahead', so before HIST_RESET can rise. It ends with ERROR. At the release a
+    // hist write has its address phase in the first cycle in which LINK_STATUS reads 0, or
+    // in the cycle before: the first is served, the other refused.
+    task automatic hist_access_around_reset(input int tick, input int ahead, input int fall,
+                                            input bit served, input string what);
+      ahb_response_t response;
+      logic [31:0]   value;
+      longint        from;
+      real           asserted;
+      int            id;
+      from     = hclk_cycle + 3;
+      asserted = hclk_edge_ns(from) + phase_offset(tick);
+      value    = (random32() | 32'h1) & WINDOW_MASK;
+      queue_write_at(from + ahead, REG_WINDOW + 12'h040, value, id);
+      wait_until_ns(asserted);
+      hist_reset_assert();
+      ahb_wait(id, response);
+      check(response.start_cycle == from + ahead - 1,
+            $sformatf("%s: write before the reset started at hclk step %0d", what, response.start_cycle));
+      check(response.error && !response.aborted,
+            $sformatf("%s: write in the data phase from hclk edge %0d after hist_rst_n answered %s",
+                      what, ahead, response.aborted ? "nothing" : "OKAY"));
+
+      from = hclk_edge_after(asserted + RESET_MIN_NS) + 1;
+      queue_write_at(from + fall + (served ? 1 : 0), REG_WINDOW + 12'h040, value, id);
+      wait_until_ns(hclk_edge_ns(from) + phase_offset(tick));
+      hist_reset_release();
+      ahb_wait(id, response);
+      check(response.start_cycle == from + fall + (served ? 0 : -1),
+            $sformatf("%s: write after the release started at hclk step %0d", what, response.start_cycle));
+      check(!response.aborted && response.error == !served,
+            $sformatf("%s: write from hclk edge %0d after the release answered %s", what,
+                      fall + (served ? 1 : 0), response.error ? "ERROR" : "OKAY"));
+      if (served) begin
+        shadow_write(REG_WINDOW + 12'h040, value);
+        note($sformatf("%s: first write after HIST_RESET fell took %0d wait states", what,
+                       response.waits));
+      end
+      reg_expect(REG_WINDOW + 12'h040, shadow_window[16], {what, " WINDOW[16]"});
+    endtask
+
+    // hist_rst_n alone 'offset' ns after the first hclk edge that follows the done edge of a
+    // sweep that reports a drop, with IRQ_STATUS clear. The swap's bits are set all together
+    // or none: none if the reset cuts the sweep, all if it comes after the set edge. Nothing
+    // changes after the release. Returns whether the bits were set.
+    task automatic hist_reset_near_set(input real offset, output bit set, input string what);
+      logic [31:0] data;
+      logic [2:0]  raised;
+      real         asserted;
+      real         setting;
+      reg_write(REG_IRQ_STATUS, 32'h7);
+      timed_frame(1'b1, what);
+      raised   = swap_bits();
+      asserted = hclk_edge_ns(hclk_edge_after(done_edge_ns())) + offset;
+      setting  = hclk_edge_ns(set_edge());
+      wait_until_ns(asserted);
+      hist_reset_pulse(RESET_MIN_NS);
+      wait_link_up(what);
+      reg_read(REG_IRQ_STATUS, data);
+      set = data[2:0] == raised;
+      check(data == 32'h0 || data == {29'h0, raised},
+            $sformatf("%s: IRQ_STATUS 0x%08h, the bits of a swap parted", what, data));
+      if (asserted < done_edge_ns())
+        check(data == 32'h0, $sformatf("%s: IRQ_STATUS 0x%08h from a sweep cut by the reset", what, data));
+      if (asserted > setting)
+        check(data == {29'h0, raised},
+              $sformatf("%s: IRQ_STATUS 0x%08h after a reset behind the set edge", what, data));
+      wait_init_done(what);
+      reg_expect(REG_IRQ_STATUS, data, {what, " IRQ_STATUS after the init pass"});
+      check(irq === |(data[2:0] & shadow_irq_enable), {what, ": irq after the init pass"});
+      dropped_flag    = data[2];
+      dropped_known   = 1'b1;
+      saturated_flag  = data[1];
+      saturated_known = 1'b1;
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+    endtask
+
+    // Either reset alone 'tick' steps after an hclk edge, with the request and acknowledge
+    // toggles at parity 'request' and the sweep-done toggle at parity 'done'. Afterwards no
+    // interrupt comes without a swap, and each access is answered once, by its own
+    // acknowledge, in the usual wait states after the first.
+    task automatic toggles_after_reset(input bit hist_side, input int done, input int request,
+                                       input int tick, input string what);
+      logic [31:0] data;
+      logic [31:0] value;
+      if (half_sweeps % 2 != done) begin
+        queue_small_frame(20, 1'b1);
+        check_sweep(what);
+        half_sweeps++;
+      end
+      if (hist_transfers % 2 != request)
+        reg_read(REG_CTRL, data);
+      reg_write(REG_IRQ_ENABLE, 32'h7);
+      reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS before the reset"});
+
+      @(posedge hclk);
+      #(phase_offset(tick));
+      if (hist_side) begin
+        hist_reset_pulse(RESET_MIN_NS);
+        wait_link_up(what);
+      end else begin
+        ahb_reset_assert();
+        hold_ahb_reset(16, what);
+        ahb_reset_release();
+        reg_write(REG_IRQ_ENABLE, 32'h7);
+      end
+      half_sweeps = 0;
+      expect_no_irq(300, {what, ": interrupt without a swap"});
+      reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS after the reset"});
+
+      value = (random32() | 32'h1) & WINDOW_MASK;
+      expect_answered(1'b0, REG_FRACTION + 12'h008, {16'h0, shadow_fraction[2]},
+                      HIST_WAITS_MAX + RELEASE_WAITS, {what, " first read"});
+      expect_answered(1'b1, REG_WINDOW + 12'h00C, value, HIST_WAITS_MAX, {what, " write"});
+      expect_answered(1'b0, REG_WINDOW + 12'h00C, value, HIST_WAITS_MAX, {what, " read back"});
+      expect_answered(1'b0, REG_FRACTION + 12'h008, {16'h0, shadow_fraction[2]}, HIST_WAITS_MAX,
+                      {what, " no late answer"});
+      if (hist_side) begin
+        wait_init_done(what);
+        write_regions();
+        write_ctrl(1'b1, 1'b0, 1'b0);
+      end else begin
+        check_config(what);
+      end
+    endtask
+
+    // hresetn and hist_rst_n, each for its minimum length, the hist one 'lag' ns after the
+    // other, from the cycle in which a hist write to WINDOW[31] is launched, and released in
+    // either order. The write gets ERROR only from the hist reset and no response after
+    // hresetn. Afterwards both halves and the hist registers are at their reset values,
+    // and nothing of the write is replayed.
+    task automatic both_resets_in_access(input real lag, input bit hist_first, input string what);
+      ahb_response_t response;
+      logic [11:0]   target;
+      logic [31:0]   value;
+      real           bus;
+      real           hist;
+      real           released;
+      longint        start;
+      int            id;
+      target = REG_WINDOW + 12'h07C;
+      value  = ~shadow_window[31] & WINDOW_MASK;
+      start  = hclk_cycle + 3;
+      issue_at(word_request(1'b1, target, value), start, id);
+      bus  = hclk_edge_ns(start + 2) + phase_offset(0) + 40.0;
+      hist = bus + lag;
+      if (hist < bus) begin
+        wait_until_ns(hist);
+        hist_reset_assert();
+        wait_until_ns(bus);
+        ahb_reset_assert();
+      end else begin
+        wait_until_ns(bus);
+        ahb_reset_assert();
+        wait_until_ns(hist);
+        hist_reset_assert();
+      end
+      released = (hist > bus ? hist : bus) + RESET_MIN_NS + 1.0;
+      wait_until_ns(released);
+      if (hist_first) begin
+        hist_reset_release();
+        ahb_reset_release();
+      end else begin
+        ahb_reset_release();
+        #(phase_offset(3));
+        hist_reset_release();
+      end
+
+      ahb_wait(id, response);
+      check(response.aborted || hclk_edge_ns(response.done_cycle) < bus,
+            {what, ": write answered after hresetn"});
+      check(!response.error || hist < bus, {what, ": ERROR without a hist reset before hresetn"});
+      wait_link_up(what);
+      check_irq_cleared(what);
+      reg_expect(REG_CTRL, 32'h0, {what, " CTRL"});
+      reg_expect(target, 32'h0, {what, " WINDOW[31]"});
+      for (int k = 0; k < 4; k++)
+        reg_expect(REG_FRACTION + 12'(4 * k), {16'h0, FRACTION_RESET[k]},
+                   $sformatf("%s FRACTION[%0d]", what, k));
+      value = (random32() | 32'h1) & WINDOW_MASK;
+      reg_write(target, value);
+      reg_expect(target, value, {what, " write after both resets"});
+    endtask
+
+    // Every case of the reset order for the hist reset, in the reset_hist run
+    task automatic hist_reset_order(input string what);
+      int  fall [PHASES];
+      bit  set;
+      bit  was_set;
+      real first_set;
+      real last_lost;
+
+      // HIST_RESET against the port, and hist accesses on either side of it
+      for (int tick = 0; tick < PHASES; tick++)
+        link_status_edges(tick, fall[tick], $sformatf("HIST_RESET, step %0d", tick));
+      for (int tick = 0; tick < PHASES; tick++) begin
+        hist_access_around_reset(tick, 0, fall[tick], 1'b1,
+                                 $sformatf("hist access pending at hist_rst_n, step %0d", tick));
+        hist_access_around_reset(tick, 1, fall[tick], 1'b0,
+                                 $sformatf("hist access before HIST_RESET rises, step %0d", tick));
+      end
+
+      // In every step of a hist access, at both parities of the toggles
+      reg_write(REG_WINDOW + 12'h07C, 32'h8155_02AA);
+      for (int write = 0; write < 2; write++)
+        for (int parity = 0; parity < 2; parity++)
+          for (int tick = -PHASES; tick <= (HIST_WAITS_MAX + 3) * PHASES; tick++)
+            hist_reset_in_access(write[0], tick, parity,
+                                 $sformatf("hist reset in a %s, parity %0d, step %0d",
+                                           write ? "write" : "read", parity, tick));
+      wait_init_done(what);
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+
+      // Toggles of both parities, then the bits of a swap around its set
+      half_sweeps = 0;
+      hist_reset_pulse(RESET_MIN_NS);
+      wait_link_up(what);
+      wait_init_done(what);
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      for (int done = 0; done < 2; done++)
+        for (int request = 0; request < 2; request++)
+          for (int tick = 0; tick < PHASES; tick += 2)
+            toggles_after_reset(1'b1, done, request, tick + done,
+                                $sformatf("hist reset, sweep-done parity %0d, request parity %0d, step %0d",
+                                          done, request, tick + done));
+
+      reg_write(REG_IRQ_ENABLE, 32'h5);
+      shadow_irq_enable = 3'b101;
+      was_set   = 1'b0;
+      first_set = 0.0;
+      last_lost = -1.0e9;
+      for (int tick = -PHASES; tick <= 3 * PHASES; tick++) begin
+        hist_reset_near_set(phase_offset(tick), set,
+                            $sformatf("hist reset at step %0d of the set crossing", tick));
+        if (set && !was_set)
+          first_set = phase_offset(tick);
+        if (!set)
+          last_lost = phase_offset(tick);
+        check(set || !was_set, $sformatf("hist reset at step %0d of the set crossing: bits lost after a set at an earlier step", tick));
+        was_set = was_set | set;
+      end
+      note($sformatf("%s: the swap's bits lost up to %0.1f ns and set from %0.1f ns after the first synchronizer edge",
+                     what, last_lost, first_set));
+      reg_write(REG_IRQ_STATUS, 32'h7);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+
+      scan_mode_resets({what, " in scan mode"});
+      scan_mode_cuts({what, " in scan mode"});
+
+      // Hist writes from the cycle of the release, at each phase to hclk
+      for (int tick = 0; tick < PHASES; tick++)
+        hist_release_writes(tick, $sformatf("hist writes from the release, step %0d", tick));
+      wait_init_done(what);
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+    endtask
+
+    // In scan mode each reset reaches both halves through its bypass. Before it the last
+    // hist access is a write and the toggles stand at 1, so that a half left out would
+    // replay that write or raise SWEEP_DONE without a swap. The block returns to functional
+    // mode inside a reset of the same kind.
+    task automatic scan_mode_resets(input string what);
+      logic [31:0] value;
+      for (int hist_side = 1; hist_side >= 0; hist_side--) begin
+        queue_small_frame(20, 1'b1);
+        check_sweep(what);
+        value = (random32() | 32'h1) & WINDOW_MASK;
+        reg_write(REG_WINDOW + 12'h014, value);
+        if (hist_transfers % 2 == 0)
+          reg_write(REG_WINDOW + 12'h014, value);
+        reg_write(REG_IRQ_ENABLE, 32'h7);
+
+        scan_mode_set(1'b1);
+        @(posedge hclk);
+        #(phase_offset(3));
+        if (hist_side) begin
+          hist_reset_pulse(RESET_MIN_NS);
+          wait_link_up(what);
+        end else begin
+          ahb_reset_assert();
+          hold_ahb_reset(16, what);
+          ahb_reset_release();
+          reg_write(REG_IRQ_ENABLE, 32'h7);
+        end
+        expect_no_irq(300, $sformatf("%s, %s: interrupt without a swap", what,
+                                     hist_side ? "hist_rst_n" : "hresetn"));
+        reg_expect(REG_IRQ_STATUS, 32'h0, $sformatf("%s, %s: IRQ_STATUS", what,
+                                                    hist_side ? "hist_rst_n" : "hresetn"));
+        reg_expect(REG_WINDOW + 12'h014, shadow_window[5],
+                   $sformatf("%s, %s: WINDOW[5] after the reset", what, hist_side ? "hist_rst_n" : "hresetn"));
+
+        if (hist_side) begin
+          hist_reset_assert();
+          scan_mode_set(1'b0);
+          #(RESET_MIN_NS);
+          hist_reset_release();
+          wait_link_up(what);
+          wait_init_done(what);
+          write_regions();
+          write_ctrl(1'b1, 1'b0, 1'b0);
+        end else begin
+          @(posedge hclk);
+          #(AHB_RELEASE_NS);
+          ahb_reset_assert();
+          scan_mode_set(1'b0);
+          hold_ahb_reset(16, what);
+          ahb_reset_release();
+          check_irq_cleared(what);
+          check_config(what);
+        end
+        reg_write(REG_IRQ_ENABLE, 32'h1);
+      end
+    endtask
+
+    // Every case of the reset order for hresetn, in the reset_ahb run
+    task automatic ahb_reset_order(input string what);
+      reg_write(REG_WINDOW + 12'h07C, 32'h8155_02AA);
+      for (int write = 0; write < 2; write++)
+        for (int parity = 0; parity < 2; parity++)
+          for (int tick = 1 - PHASES; tick <= (HIST_WAITS_MAX + 3) * PHASES; tick++)
+            ahb_reset_in_access(write[0], tick, parity,
+                                $sformatf("hresetn in a %s, parity %0d, step %0d",
+                                          write ? "write" : "read", parity, tick));
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+
+      // Around the set of a swap that reports a drop, from one hclk cycle before the first
+      // synchronizer edge to one after the set edge
+      for (int tick = -PHASES; tick <= 3 * PHASES; tick++) begin
+        timed_frame(1'b1, what);
+        ahb_reset_at(hclk_edge_ns(hclk_edge_after(done_edge_ns())) + phase_offset(tick),
+                     tick % 2 == 0, $sformatf("hresetn at step %0d of the set crossing", tick));
+      end
+
+      ahb_reset_pulse();
+      half_sweeps = 0;
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      for (int done = 0; done < 2; done++)
+        for (int request = 0; request < 2; request++)
+          for (int tick = 0; tick < PHASES; tick += 2)
+            toggles_after_reset(1'b0, done, request, tick + done,
+                                $sformatf("hresetn, sweep-done parity %0d, request parity %0d, step %0d",
+                                          done, request, tick + done));
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+    endtask
+
+    // Both resets in the launch of a hist write, the second up to two hclk cycles after the
+    // first, in the reset_both run
+    task automatic both_reset_order(input string what);
+      for (int index = 0; index <= 4 * PHASES; index++)
+        both_resets_in_access(HCLK_PERIOD_NS * real'(index - 2 * PHASES) / real'(PHASES), index % 2 == 0,
+                              $sformatf("both resets, hist_rst_n %0.1f ns after hresetn",
+                                        HCLK_PERIOD_NS * real'(index - 2 * PHASES) / real'(PHASES)));
+
+      // Writes from the cycle of the later release, at each phase of hist_rst_n to hclk
+      for (int hist_last = 0; hist_last < 2; hist_last++)
+        for (int tick = 0; tick < PHASES; tick++)
+          both_release_writes(hist_last[0], tick,
+                              $sformatf("writes after both resets, hist_rst_n released %s, step %0d",
+                                        hist_last ? "last" : "first", tick));
+      wait_init_done(what);
+      write_regions();
+      write_ctrl(1'b1, 1'b1, 1'b0);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // First access after a release, and resets in scan mode
+    // ------------------------------------------------------------------------
+
+    // Writes of distinct values to WINDOW[31], queued ahead of a release so that the first
+    // has its address phase in the hclk cycle of the release and the others follow at once
+    localparam int RELEASE_WRITES = 4;
+
+    int          release_ids    [RELEASE_WRITES];
+    logic [31:0] release_values [RELEASE_WRITES];
+
+    function automatic void queue_release_writes();
+      for (int i = 0; i < RELEASE_WRITES; i++) begin
+        release_values[i] = (random32() & WINDOW_MASK & ~32'h3) | WINDOW_ON | 32'(i);
+        release_ids[i]    = ahb_issue(word_request(1'b1, REG_WINDOW + 12'h07C, release_values[i]));
+      end
+    endfunction
+
+    // A write ends with ERROR only while HIST_RESET may still read 1, so up to an address
+    // phase taken at the third hclk edge after the hist release. Every later write is served,
+    // the first in up to four more wait states than usual. WINDOW[31] then holds the last
+    // value served, so no refused write took effect and none was replayed.
+    task automatic check_release_writes(input real hist_released, input bit first_refused,
+                                        input string what);
+      ahb_response_t response;
+      longint        first_edge;
+      longint        taken;
+      longint        previous_done;
+      logic [31:0]   last;
+      bit            served;
+      first_edge    = hclk_edge_after(hist_released);
+      previous_done = 0;
+      served        = 1'b0;
+      last          = 32'h0;
+      for (int i = 0; i < RELEASE_WRITES; i++) begin
+        ahb_wait(release_ids[i], response);
+        if (response.aborted) begin
+          fail($sformatf("%s: write %0d after the release got no response", what, i));
+          continue;
+        end
+
+        // The address phase is taken at the edge that ends the data phase before it
+        taken = response.start_cycle + 1;
+        if (previous_done > taken)
+          taken = previous_done;
+        previous_done = response.done_cycle;
+
+        if (i == 0 && first_refused)
+          check(response.error, {what, ": OKAY for a hist write in the first cycle after the release"});
+        if (response.error) begin
+          check(!served, $sformatf("%s: write %0d refused after an earlier one was served", what, i));
+          check(taken <= first_edge + 2,
+                $sformatf("%s: write %0d taken at hclk edge %0d after the hist release and refused",
+                          what, i, taken - first_edge + 1));
+        end else begin
+          check(response.waits >= HIST_WAITS_MIN && response.waits <= HIST_WAITS_MAX + (served ? 0 : 4),
+                $sformatf("%s: write %0d served after %0d wait states", what, i, response.waits));
+          served = 1'b1;
+          last   = release_values[i];
+        end
+      end
+      check(served, {what, ": no write served after the release"});
+      shadow_write(REG_WINDOW + 12'h07C, last);
+      reg_expect(REG_WINDOW + 12'h07C, last, {what, " WINDOW[31] after the writes"});
+    endtask
+
+    // One release of the host half in a case, as the order check counts them
+    function automatic void expect_crossing_release(input longint releases_before, input string what);
+`ifdef HSE_TB_CROSSING_ORDER
+      check(crossing_releases == releases_before + 1,
+            $sformatf("%s: the order check saw %0d releases of the host half, not one", what,
+                      crossing_releases - releases_before));
+`endif
+    endfunction
+
+    function automatic void note_crossing_order();
+`ifdef HSE_TB_CROSSING_ORDER
+      note($sformatf("release order of the register crossing checked at %0d releases of the host half",
+                     crossing_releases));
+`else
+      note("release order of the register crossing not checked, since this build reads no net inside the design");
+`endif
+    endfunction
+
+    // hist_rst_n alone for the minimum length, released 'tick' steps after an hclk edge, with
+    // the writes from the cycle of the release
+    task automatic hist_release_writes(input int tick, input string what);
+      longint releases_before;
+      real    released;
+      releases_before = crossing_releases;
+      hist_reset_assert();
+      #(RESET_MIN_NS);
+      @(posedge hclk);
+      #(0.2);
+      queue_release_writes();
+      released = $realtime - 0.2 + phase_offset(tick);
+      wait_until_ns(released);
+      hist_reset_release();
+      check_release_writes(released, 1'b1, what);
+      expect_crossing_release(releases_before, what);
+    endtask
+
+    // Both resets for the minimum length. hresetn is released just after an hclk edge, and
+    // hist_rst_n 'tick' steps after that edge, or after the edge one cycle earlier. The writes
+    // start in the cycle of the hresetn release.
+    task automatic both_release_writes(input bit hist_last, input int tick, input string what);
+      longint releases_before;
+      real    hist_at;
+      real    bus_at;
+      releases_before = crossing_releases;
+      hist_reset_assert();
+      ahb_reset_assert();
+      #(RESET_MIN_NS);
+      @(posedge hclk);
+      hist_at = $realtime + phase_offset(tick);
+      bus_at  = $realtime + (hist_last ? 0.0 : HCLK_PERIOD_NS) + AHB_RELEASE_NS;
+      if (!hist_last) begin
+        wait_until_ns(hist_at);
+        hist_reset_release();
+      end
+      wait_until_ns(bus_at - 0.3);
+      queue_release_writes();
+      if (hist_last && hist_at < bus_at) begin
+        wait_until_ns(hist_at);
+        hist_reset_release();
+      end
+      wait_until_ns(bus_at);
+      ahb_reset_drop();
+      if (hist_last && hist_at >= bus_at) begin
+        wait_until_ns(hist_at);
+        hist_reset_release();
+      end
+      check_release_writes(hist_at, hist_last, what);
+      check_irq_cleared(what);
+      expect_crossing_release(releases_before, what);
+    endtask
+
+    // In scan mode, with both clocks running and scan_en at 0, hist_rst_n reaches both halves
+    // of the crossing at once through the bypasses. A hist reset 'tick' steps after the address
+    // phase of a hist access to WINDOW[31] must leave the request and acknowledge toggles
+    // equal. The access ends with ERROR, or OKAY with its data, nothing of it is replayed, and
+    // each access after the release is answered once, by its own acknowledge.
+    task automatic scan_reset_in_access(input bit write, input int tick, input int parity,
+                                        input string what);
+      ahb_response_t response;
+      logic [11:0]   target;
+      logic [31:0]   old;
+      logic [31:0]   value;
+      logic [31:0]   data;
+      real           asserted;
+      longint        start;
+      int            id;
+      target = REG_WINDOW + 12'h07C;
+      old    = shadow_window[31];
+      value  = ~old & WINDOW_MASK;
+      if (hist_transfers % 2 != parity)
+        reg_read(REG_CTRL, data);
+      start = hclk_cycle + 3;
+      issue_at(word_request(write, target, value), start, id);
+      asserted = hclk_edge_ns(start + 1) + phase_offset(tick);
+      wait_until_ns(asserted);
+      hist_reset_pulse(RESET_MIN_NS);
+
+      ahb_wait(id, response);
+      check(!response.aborted, {what, ": access lost across hist reset"});
+      if (asserted < capture_ns(start))
+        check(response.error, {what, ": OKAY for an access that the hist domain never took"});
+      if (!write && !response.error && !response.aborted)
+        check_value({what, " read answered OKAY"}, response.rdata, old);
+
+      wait_link_up(what);
+      reg_expect(target, 32'h0, {what, " WINDOW[31] after the reset"});
+      value = (random32() | 32'h1) & WINDOW_MASK;
+      expect_answered(1'b1, target, value, HIST_WAITS_MAX + RELEASE_WAITS, {what, " first write"});
+      expect_answered(1'b0, target, value, HIST_WAITS_MAX, {what, " read back"});
+      expect_answered(1'b0, REG_FRACTION + 12'h008, {16'h0, shadow_fraction[2]}, HIST_WAITS_MAX,
+                      {what, " no late answer"});
+    endtask
+
+    // Hist resets in scan mode that cut a hist access in each half cycle of it, at both
+    // parities of the toggles, and the crossing of a swap's done at every fourth step. The
+    // first swap after them is reported once. The block returns to functional mode inside a
+    // hist reset.
+    task automatic scan_mode_cuts(input string what);
+      bit set;
+      scan_mode_set(1'b1);
+      reg_write(REG_WINDOW + 12'h07C, 32'h8155_02AA);
+      for (int write = 0; write < 2; write++)
+        for (int parity = 0; parity < 2; parity++)
+          for (int tick = -PHASES; tick <= (HIST_WAITS_MAX + 3) * PHASES; tick += PHASES / 2)
+            scan_reset_in_access(write[0], tick, parity,
+                                 $sformatf("%s, hist reset in a %s, parity %0d, step %0d", what,
+                                           write ? "write" : "read", parity, tick));
+      wait_init_done(what);
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+
+      reg_write(REG_IRQ_ENABLE, 32'h5);
+      for (int tick = -PHASES; tick <= 3 * PHASES; tick += PHASES / 2)
+        hist_reset_near_set(phase_offset(tick), set,
+                            $sformatf("%s, hist reset at step %0d of the set crossing", what, tick));
+      clear_irq(what);
+      queue_small_frame(20, 1'b1);
+      check_sweep({what, ", first swap after the resets"});
+      expect_no_irq(300, {what, ": interrupt without a swap"});
+
+      hist_reset_assert();
+      scan_mode_set(1'b0);
+      #(RESET_MIN_NS);
+      hist_reset_release();
+      wait_link_up(what);
+      wait_init_done(what);
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
     endtask
 
     // ------------------------------------------------------------------------
@@ -4614,6 +5456,7 @@
     latency_edges_high = 0;
     latency_ns_low     = 1.0e9;
     latency_ns_high    = 0.0;
+    crossing_releases  = 0;
     stall_cycles = 0;
     for (int lane = 0; lane < LANES; lane++) begin
       lane_beats[lane] = 0;
