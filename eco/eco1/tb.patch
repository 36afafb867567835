ECO 1 testbench change against release 1.0, applied by make eco1-src with patch -p1

--- a/tb/hse_tb.sv
+++ b/tb/hse_tb.sv
@@ -407,6 +407,10 @@
   longint        hist_transfers;
   event          ahb_stepped;
 
+  // irq after each of the last 64 hclk edges, and the edge of its last rise
+  logic          irq_trace [64];
+  longint        irq_rise_cycle;
+
   owner_t        data_owner;
   logic          other_ready;
   logic          edge_hready;
@@ -521,6 +525,9 @@
 
   function automatic void ahb_step();
     hclk_cycle++;
+    if (irq === 1'b1 && irq_trace[(hclk_cycle - 1) % 64] !== 1'b1)
+      irq_rise_cycle = hclk_cycle;
+    irq_trace[hclk_cycle % 64] = irq;
 
     // Reset
     if (!hresetn) begin
@@ -607,6 +614,7 @@
 
   initial begin : ahb_manager
     hclk_cycle = 0;
+    irq_rise_cycle = 0;
     hist_transfers = 0;
     ahb_next_id = 1;
     data_owner = OWNER_NONE;
@@ -640,7 +648,11 @@
   logic [31:0] shadow_ctrl;
   logic [15:0] shadow_fraction [4];
   logic [31:0] shadow_window   [WINDOWS];
-  logic        shadow_irq_enable;
+  logic [1:0]  shadow_irq_enable;
+
+  // IRQ_STATUS.SATURATED as the expected result words give it, unknown while they are
+  bit          saturated_flag;
+  bit          saturated_known;
 
   function automatic void shadow_hist_defaults();
     shadow_ctrl = '0;
@@ -655,8 +667,13 @@
       if (data[CTRL_ENABLE] != shadow_ctrl[CTRL_ENABLE])
         sb_enable_written(data[CTRL_ENABLE]);
       shadow_ctrl = data & 32'h7;
+    end else if (addr == REG_IRQ_STATUS) begin
+      if (data[1]) begin
+        saturated_flag  = 1'b0;
+        saturated_known = 1'b1;
+      end
     end else if (addr == REG_IRQ_ENABLE) begin
-      shadow_irq_enable = data[0];
+      shadow_irq_enable = data[1:0];
     end else if (addr >= REG_FRACTION && addr < REG_FRACTION + 12'h010) begin
       shadow_fraction[(addr - REG_FRACTION) >> 2] = data[15:0];
     end else if (addr >= REG_WINDOW && addr < REG_WINDOW + 12'h080) begin
@@ -668,7 +685,7 @@
     if (addr == REG_CTRL)
       return shadow_ctrl;
     if (addr == REG_IRQ_ENABLE)
-      return {31'h0, shadow_irq_enable};
+      return {30'h0, shadow_irq_enable};
     if (addr >= REG_FRACTION && addr < REG_FRACTION + 12'h010)
       return {16'h0, shadow_fraction[(addr - REG_FRACTION) >> 2]};
     if (addr >= REG_WINDOW && addr < REG_WINDOW + 12'h080)
@@ -1012,6 +1029,17 @@
   endfunction
 
   // ==========================================================================
+  // Sweep-done timing
+  // ==========================================================================
+
+  // With the lanes and the datapath idle, the hist_clk edge that sends a sweep's done to
+  // hclk lies a fixed number of cycles after the edge that queued the frame's markers.
+  // Every interrupt that rises from a clear IRQ_STATUS narrows that number.
+  real marker_edge_ns;
+  int  done_delay_low;
+  int  done_delay_high;
+
+  // ==========================================================================
   // Resets
   // ==========================================================================
 
@@ -1052,7 +1080,9 @@
   function automatic void ahb_reset_assert();
     ahb_reset_level = 1'b0;
     ->reset_changed;
-    shadow_irq_enable = 1'b0;
+    shadow_irq_enable = 2'b00;
+    saturated_flag    = 1'b0;
+    saturated_known   = 1'b1;
   endfunction
 
   function automatic void ahb_reset_drop();
@@ -1257,7 +1287,7 @@
         1: request = word_request(1'b1, REG_FRACTION + 12'(4 * random_below(4)), random32());
         2: request = word_request(1'b1, REG_WINDOW + 12'(4 * random_below(WINDOWS)), random32());
         3: request = word_request(1'b1, REG_IRQ_ENABLE, random32());
-        4: request = word_request(1'b1, REG_IRQ_STATUS, 32'h1);
+        4: request = word_request(1'b1, REG_IRQ_STATUS, 32'(1 + random_below(3)));
         5: request = word_request(1'b0, readable[random_below(6)], 32'h0);
         6: request = word_request(1'b0, REG_RESULT + 12'(4 * random_below(RESULT_WORDS)), 32'h0);
         default: begin
@@ -1344,6 +1374,17 @@
       ahb_transfer(word_request(write, addr, wdata), response);
     endtask
 
+    // Queued just after hclk step cycle - 1, so that an idle manager drives its address phase
+    // from step 'cycle' and a zero-wait write takes effect at hclk edge cycle + 2
+    task automatic issue_at(input ahb_request_t request, input longint cycle, output int id);
+      if (hclk_cycle >= cycle)
+        fail($sformatf("transfer to 0x%03h aimed at hclk step %0d, already past", request.addr,
+                       cycle));
+      while (hclk_cycle < cycle - 1)
+        @(ahb_stepped);
+      id = ahb_issue(request);
+    endtask
+
     // ------------------------------------------------------------------------
     // Register access
     // ------------------------------------------------------------------------
@@ -1407,7 +1448,7 @@
                    $sformatf("%s FRACTION[%0d]", what, k));
       for (int k = 0; k < WINDOWS; k++)
         reg_expect(REG_WINDOW + 12'(4 * k), shadow_window[k], $sformatf("%s WINDOW[%0d]", what, k));
-      reg_expect(REG_IRQ_ENABLE, {31'h0, shadow_irq_enable}, {what, " IRQ_ENABLE"});
+      reg_expect(REG_IRQ_ENABLE, {30'h0, shadow_irq_enable}, {what, " IRQ_ENABLE"});
     endtask
 
     task automatic wait_link_up(input string what);
@@ -1460,14 +1501,30 @@
     endtask
 
     task automatic clear_irq(input string what);
-      reg_write(REG_IRQ_STATUS, 32'h1);
+      reg_write(REG_IRQ_STATUS, 32'h3);
       repeat (2) @(posedge hclk);
       #(AHB_DRIVE_NS + 0.1);
       check(irq === 1'b0, {"irq still high after IRQ_STATUS was cleared: ", what});
       reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS after clear"});
     endtask
 
-    // Next sweep-done: the front now holds the oldest frame not yet seen
+    task automatic expect_irq_status(input bit done, input string what);
+      reg_expect_masked(REG_IRQ_STATUS, saturated_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFD,
+                        {30'h0, saturated_flag, done}, {what, " IRQ_STATUS"});
+    endtask
+
+    // A swap seen by its interrupt: the front holds the oldest frame not yet seen, and
+    // SATURATED is checked against it before both bits are cleared
+    task automatic take_swap(input string what);
+      if (done_frames >= frames_ended)
+        fail($sformatf("sweep-done with no frame ended: %s", what));
+      take_front(done_frames);
+      done_frames++;
+      raise_saturated();
+      expect_irq_status(1'b1, what);
+      clear_irq(what);
+    endtask
+
     task automatic wait_sweep(input string what, input longint timeout_cycles = 60000);
       bit seen;
       wait_irq(timeout_cycles, seen);
@@ -1476,11 +1533,7 @@
         return;
       end
       sweep_done_cycle = hist_cycle;
-      if (done_frames >= frames_ended)
-        fail($sformatf("sweep-done with no frame ended: %s", what));
-      take_front(done_frames);
-      done_frames++;
-      clear_irq(what);
+      take_swap(what);
     endtask
 
     task automatic check_sweep(input string what, input longint timeout_cycles = 60000);
@@ -1510,6 +1563,206 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Saturation flag
+    // ------------------------------------------------------------------------
+
+    localparam int WRITE_STATUS  = 0;
+    localparam int WRITE_ENABLE  = 1;
+    localparam int WRITE_REFUSED = 2;
+
+    function automatic bit words_saturated(input logic [31:0] words [RESULT_WORDS]);
+      for (int slot = 0; slot < SLOTS; slot++)
+        if (words[4 * slot][25])
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function automatic bit frame_saturated(input int frame);
+      return words_saturated(exp_words[frame % RING]);
+    endfunction
+
+    // SATURATED is set with SWEEP_DONE when the new front holds a saturated slot
+    function automatic void raise_saturated();
+      if (!front_known)
+        saturated_known = 1'b0;
+      else if (words_saturated(front_words))
+        saturated_flag = 1'b1;
+    endfunction
+
+    // hclk rises half a period after its start
+    function automatic real hclk_edge_ns(input longint cycle);
+      return HCLK_START_NS + HCLK_PERIOD_NS * (real'(cycle) - 0.5);
+    endfunction
+
+    function automatic longint hclk_edge_after(input real moment);
+      return longint'($floor((moment - HCLK_START_NS) / HCLK_PERIOD_NS - 0.5)) + 2;
+    endfunction
+
+    function automatic real done_edge_ns();
+      return marker_edge_ns + real'(done_delay_low) * hist_period_ns;
+    endfunction
+
+    // Two synchronizer flops after the done edge, then IRQ_STATUS
+    function automatic longint set_edge();
+      return hclk_edge_after(done_edge_ns()) + 2;
+    endfunction
+
+    function automatic void learn_done_delay(input longint rise);
+      real first;
+      int  low;
+      int  high;
+      first = hclk_edge_ns(rise - 3);
+      low   = int'($floor((first - HCLK_PERIOD_NS - marker_edge_ns) / hist_period_ns)) + 1;
+      high  = int'($ceil((first - marker_edge_ns) / hist_period_ns)) - 1;
+      if (low > done_delay_low)
+        done_delay_low = low;
+      if (high < done_delay_high)
+        done_delay_high = high;
+      if (done_delay_low > done_delay_high)
+        fail($sformatf("sweep-done at hclk edge %0d fits no earlier delay", rise));
+    endfunction
+
+    // A moment in the crossing of the last timed frame's done: step -1 before the completing
+    // write, 0 between it and the done edge, 1 before the first synchronizer edge, 2 and 3
+    // after the first and second, 4 after the edge that sets IRQ_STATUS
+    function automatic real crossing_moment(input int step);
+      real done;
+      real first;
+      done  = done_edge_ns();
+      first = hclk_edge_ns(hclk_edge_after(done));
+      case (step)
+        -1:      return done - 2.5 * hist_period_ns;
+        0:       return done - 0.5 * hist_period_ns;
+        1:       return (done + first) / 2.0;
+        default: return first + HCLK_PERIOD_NS * (real'(step) - 1.5);
+      endcase
+    endfunction
+
+    // All four lanes merged on one counter, which ends at 65,535
+    task automatic saturate(input int slot, input int row, input string what);
+      for (int lane = 0; lane < LANES; lane++)
+        push_repeat(lane, slot_col(slot, lane), row, COUNT_MAX / LANES + 1);
+      wait_lanes_idle(what);
+    endtask
+
+    // Markers alone, queued at a hist_clk edge with the lanes idle and the last swap seen
+    task automatic timed_frame_end(input string what);
+      wait_lanes_idle(what);
+      marker_edge_ns = $realtime - LANE_DRIVE_NS - 0.1;
+      push_frame_end_all();
+    endtask
+
+    // Empty frames at drifting phases to hclk, until a single delay fits every interrupt.
+    // IRQ_ENABLE[0] must be set and IRQ_STATUS clear.
+    task automatic learn_sweep_timing(input string what);
+      bit seen;
+      done_delay_low  = 0;
+      done_delay_high = 1 << 20;
+      for (int round = 0; round < 12 && done_delay_low != done_delay_high; round++) begin
+        wait_hist_cycles(round);
+        timed_frame_end(what);
+        wait_irq(4 * SWEEP_READS, seen);
+        if (!seen) begin
+          fail({"no sweep-done interrupt while timing the sweep: ", what});
+          return;
+        end
+        learn_done_delay(irq_rise_cycle);
+        take_swap(what);
+      end
+      check(done_delay_low == done_delay_high,
+            $sformatf("%s: sweep-done delay still open, %0d to %0d cycles", what, done_delay_low,
+                      done_delay_high));
+      note($sformatf("%s: sweep-done leaves %0d hist_clk cycles after the markers", what,
+                     done_delay_low));
+    endtask
+
+    // IRQ_STATUS read at every hclk edge around the set of an empty frame. A read shows the
+    // register as it stands after the edge that ends its address phase.
+    task automatic poll_set(input string what);
+      ahb_response_t response;
+      logic [31:0]   previous;
+      logic [1:0]    raised;
+      logic [1:0]    expected;
+      longint        set;
+      int            ids [8];
+      reg_read(REG_IRQ_STATUS, previous);
+      timed_frame_end(what);
+      set = set_edge();
+      issue_at(word_request(1'b0, REG_IRQ_STATUS, 32'h0), set - 4, ids[0]);
+      for (int i = 1; i < 8; i++)
+        ids[i] = ahb_issue(word_request(1'b0, REG_IRQ_STATUS, 32'h0));
+      raised = {frame_saturated(done_frames), 1'b1};
+      for (int i = 0; i < 8; i++) begin
+        ahb_wait(ids[i], response);
+        expected = (i >= 3) ? previous[1:0] | raised : previous[1:0];
+        check(response.start_cycle == set - 4 + i,
+              $sformatf("%s: read %0d started at hclk step %0d, not %0d", what, i,
+                        response.start_cycle, set - 4 + i));
+        check_value($sformatf("%s IRQ_STATUS after hclk edge %0d of the set", what, i - 3),
+                    response.rdata, {30'h0, expected});
+      end
+      if ((previous[1:0] & shadow_irq_enable) == 2'b00)
+        check((irq_rise_cycle == set + 1) == ((raised & shadow_irq_enable) != 2'b00),
+              $sformatf("%s: irq rose at hclk edge %0d of the set", what, irq_rise_cycle - set));
+      take_front(done_frames);
+      done_frames++;
+      raise_saturated();
+    endtask
+
+    // A write that takes effect 'shift' hclk edges after the set edge of an empty frame: a
+    // W1C of IRQ_STATUS, an IRQ_ENABLE write, or a W1C refused for its size. irq is compared
+    // at every edge with the registers that the write and the set leave, so a shift of 0
+    // shows both in one cycle.
+    task automatic write_at_set(input int kind, input logic [1:0] data, input int shift,
+                                input string what);
+      ahb_request_t  request;
+      ahb_response_t response;
+      logic [31:0]   value;
+      logic [1:0]    status;
+      logic [1:0]    enable;
+      logic [1:0]    raised;
+      longint        set;
+      int            id;
+      reg_read(REG_IRQ_STATUS, value);
+      status  = value[1:0];
+      enable  = shadow_irq_enable;
+      request = word_request(1'b1, kind == WRITE_ENABLE ? REG_IRQ_ENABLE : REG_IRQ_STATUS,
+                             {30'h0, data});
+      if (kind == WRITE_REFUSED)
+        request.size = 3'b000;
+      timed_frame_end(what);
+      set = set_edge();
+      issue_at(request, set + shift - 2, id);
+      ahb_wait(id, response);
+      check(response.start_cycle == set + shift - 2 && !response.aborted &&
+            response.error == (kind == WRITE_REFUSED),
+            $sformatf("%s: write started at hclk step %0d of the set, ERROR = %0d", what,
+                      response.start_cycle - set, response.error));
+      while (hclk_cycle < set + 6)
+        @(ahb_stepped);
+
+      raised = {frame_saturated(done_frames), 1'b1};
+      for (longint cycle = set - 3; cycle <= set + 4; cycle++) begin
+        if (kind == WRITE_ENABLE && cycle == set + shift)
+          enable = data;
+        if (kind == WRITE_STATUS && cycle == set + shift)
+          status = status & ~data;
+        if (cycle == set)
+          status = status | raised;
+        check(irq_trace[(cycle + 1) % 64] === |(status & enable),
+              $sformatf("%s: irq after hclk edge %0d of the set", what, cycle + 1 - set));
+      end
+      take_front(done_frames);
+      done_frames++;
+      if (kind == WRITE_ENABLE)
+        shadow_write(REG_IRQ_ENABLE, {30'h0, data});
+      saturated_flag  = status[1];
+      saturated_known = 1'b1;
+      reg_expect(REG_IRQ_STATUS, {30'h0, status}, {what, " IRQ_STATUS"});
+      reg_expect(REG_IRQ_ENABLE, {30'h0, enable}, {what, " IRQ_ENABLE"});
+    endtask
+
+    // ------------------------------------------------------------------------
     // Resets
     // ------------------------------------------------------------------------
 
@@ -1763,6 +2016,19 @@
       watchdog_ns = 2.0e6;
       standard_setup(1'b1);
 
+      // SATURATED of each sweep from the first after reset, with CLEAR set and software
+      // clearing both bits: slot 31 alone, slot 0 alone, each followed by a clean sweep
+      saturate(31, 250, "slot 31 saturated");
+      push_frame_end_all();
+      check_sweep("first sweep after reset, slot 31 saturated");
+      push_frame_end_all();
+      check_sweep("clean sweep after slot 31");
+      saturate(0, 5, "slot 0 saturated");
+      push_frame_end_all();
+      check_sweep("slot 0 saturated");
+      queue_small_frame(100, 1'b1);
+      check_sweep("clean sweep after slot 0");
+
       // Four lanes on one counter
       for (int lane = 0; lane < LANES; lane++)
         push_repeat(lane, slot_col(3, lane), 77, 250);
@@ -2016,9 +2282,7 @@
           fail($sformatf("back-to-back frame %0d: no sweep-done interrupt", frame));
           return;
         end
-        take_front(done_frames);
-        done_frames++;
-        clear_irq("back-to-back frames");
+        take_swap($sformatf("back-to-back frame %0d", frame));
         first = 16 * (frame % 8);
         read_result_words(first, 16);
         for (int i = first; i < first + 16; i++)
@@ -2140,10 +2404,87 @@
       wait_clear_done(what, issued);
     endtask
 
+    // A swap held from the last sweep, and HOLD cleared 'offset' cycles after the markers of
+    // an empty frame: taken while the new sweep has written no result word, dropped from its
+    // first. With hold_again, HOLD is set once the words are under way and holds the new sweep.
+    task automatic clear_hold_behind(input int offset, input bit hold_again, input string what,
+                                     output bit taken);
+      longint start;
+      timed_frame_end(what);
+      start = hist_cycle;
+      wait_hist_until(start + offset);
+      write_ctrl(1'b1, shadow_ctrl[CTRL_CLEAR], 1'b0);
+      wait_hist_until(start + AFTER_FIRST_WRITE);
+      taken = irq === 1'b1;
+      if (taken)
+        note({what, ": swap taken"});
+      else
+        note({what, ": swap dropped"});
+      if (taken)
+        take_swap(what);
+      else
+        done_frames++;
+      if (hold_again) begin
+        write_ctrl(1'b1, shadow_ctrl[CTRL_CLEAR], 1'b1);
+        expect_no_irq(SWEEP_QUIET, {what, ", next sweep held"});
+        expect_swap_pending(1'b1, {what, ", next sweep held"});
+      end else begin
+        check_sweep({what, ", next sweep"});
+      end
+    endtask
+
+    // CTRL written to HOLD = 'hold' from hclk step set + shift of an empty frame, so that it
+    // reaches hist_clk about when the back buffer completes. The swap is taken at once or
+    // deferred, and its SWEEP_DONE carries the flag of its own sweep either way.
+    task automatic hold_at_completion(input bit hold, input int shift, input string what);
+      ahb_response_t response;
+      logic [31:0]   data;
+      longint        set;
+      int            id;
+      data = {29'h0, hold, shadow_ctrl[CTRL_CLEAR], 1'b1};
+      timed_frame_end(what);
+      set = set_edge();
+      issue_at(word_request(1'b1, REG_CTRL, data), set + shift, id);
+      ahb_wait(id, response);
+      if (response.error || response.aborted) begin
+        fail({what, ": CTRL write refused"});
+        return;
+      end
+      shadow_write(REG_CTRL, data);
+      while (hclk_cycle < set + 6)
+        @(ahb_stepped);
+      if (!hold) begin
+        wait_sweep(what);
+        check(irq_rise_cycle > set, $sformatf("%s: irq at hclk edge %0d of the set", what,
+                                              irq_rise_cycle - set));
+        note($sformatf("%s: irq at hclk edge %0d of the set", what, irq_rise_cycle - set));
+      end else if (irq === 1'b1) begin
+        check(irq_rise_cycle == set + 1, $sformatf("%s: irq at hclk edge %0d of the set", what,
+                                                   irq_rise_cycle - set));
+        note({what, ": swap taken at once"});
+        take_swap(what);
+        write_ctrl(1'b1, shadow_ctrl[CTRL_CLEAR], 1'b0);
+        expect_no_irq(200, {what, ": second swap"});
+      end else begin
+        note({what, ": swap deferred"});
+        expect_swap_pending(1'b1, what);
+        write_ctrl(1'b1, shadow_ctrl[CTRL_CLEAR], 1'b0);
+        wait_sweep(what);
+      end
+    endtask
+
+    // hclk step, against the set edge, from which a CTRL write reaches hist_clk about at the
+    // completing edge
+    localparam int HOLD_SHIFT = -9;
+
     task automatic test_clearhold();
       longint issued;
       logic [31:0] data;
       bit seen;
+      bit taken;
+      int low;
+      int high;
+      int middle;
       watchdog_ns = 4.0e6;
       standard_setup(1'b0);
 
@@ -2176,21 +2517,34 @@
       queue_small_frame(100, 1'b1);
       check_sweep("clear taken by the next sweep");
 
-      // HOLD before the sweep: the swap waits until HOLD clears
-      write_ctrl(1'b1, 1'b1, 1'b1);
+      // HOLD before a saturated sweep: neither bit is set until HOLD clears, and a clear pass
+      // while the swap waits sets nothing and leaves the flag of the held buffer
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      write_ctrl(1'b1, 1'b0, 1'b1);
+      saturate(7, 130, "hold set before the sweep");
       small_frame_to_end("hold set before the sweep");
       expect_no_irq(SWEEP_QUIET, "hold set before the sweep");
       expect_swap_pending(1'b1, "held swap");
       check_front("front kept while held");
+      issued = hist_cycle;
+      request_clear("clear pass with a swap held");
+      wait_clear_done("clear pass with a swap held", issued);
+      clear_model_counts();
+      expect_no_irq(100, "clear pass with a swap held");
+      expect_irq_status(1'b0, "clear pass with a swap held");
+      expect_swap_pending(1'b1, "held swap after a clear pass");
       write_ctrl(1'b1, 1'b1, 1'b0);
       check_sweep("held swap taken when hold clears");
 
-      // HOLD set during reads, then dropped by the next sweep's first result
+      // HOLD set during reads, then dropped by the next sweep's first result word, which is
+      // saturated. CLEAR is 0 for that sweep, so its counter serves the next case too.
       small_frame_to_end("hold set during reads");
       wait_hist_until(last_frame_end_cycle + DURING_READS);
       write_ctrl(1'b1, 1'b1, 1'b1);
       expect_no_irq(SWEEP_QUIET, "hold set during reads");
       expect_swap_pending(1'b1, "swap held from the reads");
+      write_ctrl(1'b1, 1'b0, 1'b1);
+      saturate(0, 9, "next sweep with a swap held");
       small_frame_to_end("next sweep with a swap held");
       wait_hist_until(last_frame_end_cycle + AFTER_FIRST_WRITE);
       reg_expect_masked(REG_STATUS, 32'h1 << STATUS_SWEEP_BUSY, 32'h1 << STATUS_SWEEP_BUSY,
@@ -2211,7 +2565,8 @@
       done_frames++;
       check_sweep("sweep after a dropped swap");
 
-      // HOLD cleared after the next sweep starts, before its first result word: the swap is taken
+      // HOLD cleared after the next sweep starts, before its first result word: the swap is
+      // taken, and both sweeps raise their own flags, saturated and then clean
       write_ctrl(1'b1, 1'b1, 1'b1);
       small_frame_to_end("hold kept into the next sweep");
       expect_no_irq(SWEEP_QUIET, "hold kept into the next sweep");
@@ -2227,6 +2582,34 @@
       check_after_swap("held swap taken at the start of the next sweep");
       check_sweep("sweep after a swap taken at its start");
 
+      // HOLD cleared around the next sweep's first result word: probes a cycle apart find the
+      // last clear that takes the swap, and a saturated held sweep is then cleared one cycle
+      // later, where the swap is dropped and neither bit is set
+      write_ctrl(1'b1, 1'b1, 1'b1);
+      small_frame_to_end("hold before the probes");
+      expect_no_irq(SWEEP_QUIET, "hold before the probes");
+      low  = AT_SWEEP_START;
+      high = AFTER_FIRST_WRITE - 100;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        clear_hold_behind(middle, 1'b1, $sformatf("HOLD cleared %0d cycles after the markers",
+                                                  middle), taken);
+        if (taken)
+          low = middle;
+        else
+          high = middle;
+      end
+      note($sformatf("last clear that takes the held swap: %0d cycles after the markers", low));
+      write_ctrl(1'b1, 1'b1, 1'b0);
+      wait_sweep("swap held after the probes");
+      write_ctrl(1'b1, 1'b1, 1'b1);
+      saturate(17, 34, "saturated swap held for the probe");
+      small_frame_to_end("saturated swap held for the probe");
+      expect_no_irq(SWEEP_QUIET, "saturated swap held for the probe");
+      clear_hold_behind(high, 1'b0,
+                        $sformatf("saturated swap, HOLD cleared %0d cycles after the markers", high),
+                        taken);
+
       // HOLD set in post-processing: the swap goes first or waits, never both
       small_frame_to_end("hold set in post-processing");
       wait_hist_until(last_frame_end_cycle + IN_POST);
@@ -2299,6 +2682,20 @@
       write_fraction(0, 16'h4000);
       queue_small_frame(100, 1'b1);
       check_sweep("after the clear at the frame end");
+
+      // HOLD set, then cleared, about the completing edge. Whether the swap is deferred or
+      // not, each SWEEP_DONE carries its own sweep's flag, a saturated one between clean ones.
+      write_ctrl(1'b1, 1'b1, 1'b0);
+      learn_sweep_timing("clearhold");
+      for (int hold = 1; hold >= 0; hold--)
+        for (int shift = HOLD_SHIFT; shift < HOLD_SHIFT + 4; shift++) begin
+          if (shift == HOLD_SHIFT + 2)
+            saturate(25, 180, "hold at the completing edge");
+          if (hold == 0)
+            write_ctrl(1'b1, 1'b1, 1'b1);
+          hold_at_completion(hold[0], shift,
+                             $sformatf("HOLD = %0d written at hclk step %0d of the set", hold, shift));
+        end
       check_counters("clearhold");
     endtask
 
@@ -2385,10 +2782,14 @@
         reg_write(REG_WINDOW + 12'(4 * k), random32());
       end
       reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
-      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 clear");
+      reg_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE bit 0 clear");
+      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFD);
+      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE bit 1 clear");
       reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE unused bits");
+      reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE unused bits");
       reg_write(REG_IRQ_ENABLE, 32'h0);
+      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS written with nothing set");
       check_config("after writes");
 
       // Wait states
@@ -2542,11 +2943,12 @@
       check(data[0], "IRQ_STATUS.SWEEP_DONE never set");
       take_front(done_frames);
       done_frames++;
+      raise_saturated();
       check_front("sweep without interrupt enable");
       reg_read(REG_STATUS, status);
       check(status[STATUS_FRONT] == front_bit, "STATUS.FRONT after the first swap");
       reg_write(REG_IRQ_STATUS, 32'h0);
-      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
+      expect_irq_status(1'b1, "after writing 0");
       reg_write(REG_IRQ_ENABLE, 32'h1);
       repeat (2) @(posedge hclk);
       #(AHB_DRIVE_NS + 0.1);
@@ -2564,6 +2966,70 @@
       queue_small_frame(20, 1'b1);
       check_sweep("sweep with interrupt enabled");
       check_counters("ahb");
+
+      // SATURATED with its own enable, set in the cycle of SWEEP_DONE, each bit cleared alone.
+      // CLEAR stays 0, so the saturated counter marks every sweep up to the next clear.
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      learn_sweep_timing("ahb");
+      saturate(9, 44, "saturation for the interrupt");
+      reg_write(REG_IRQ_ENABLE, 32'h2);
+      poll_set("saturated sweep, SATURATED enabled alone");
+      reg_write(REG_IRQ_STATUS, 32'h2);
+      expect_irq_status(1'b1, "SATURATED cleared alone");
+      check(irq === 1'b0, "irq kept after SATURATED was cleared");
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      repeat (2) @(posedge hclk);
+      #(AHB_DRIVE_NS + 0.1);
+      check(irq === 1'b1, "irq not raised by SWEEP_DONE left after SATURATED was cleared");
+      clear_irq("SWEEP_DONE left alone");
+      poll_set("saturated sweep, both bits");
+      reg_write(REG_IRQ_STATUS, 32'h1);
+      expect_irq_status(1'b0, "SWEEP_DONE cleared alone");
+      check(irq === 1'b0, "irq kept after SWEEP_DONE was cleared");
+      reg_write(REG_IRQ_ENABLE, 32'h2);
+      repeat (2) @(posedge hclk);
+      #(AHB_DRIVE_NS + 0.1);
+      check(irq === 1'b1, "irq not raised by SATURATED left after SWEEP_DONE was cleared");
+      clear_irq("SATURATED left alone");
+
+      // W1C one edge before the set, in its cycle and one edge after, with irq enabled for
+      // the written bits: the set wins in its own cycle
+      for (int mask = 1; mask < 4; mask++) begin
+        reg_write(REG_IRQ_ENABLE, 32'(mask));
+        for (int shift = -1; shift <= 1; shift++)
+          write_at_set(WRITE_STATUS, 2'(mask), shift,
+                       $sformatf("W1C of %0d at hclk edge %0d of a saturated set", mask, shift));
+      end
+      write_at_set(WRITE_REFUSED, 2'b11, 0, "byte W1C in the cycle of a saturated set");
+      write_at_set(WRITE_REFUSED, 2'b11, 1, "byte W1C after a saturated set");
+
+      // IRQ_ENABLE written in the cycle of the set
+      clear_irq("before the enable writes");
+      reg_write(REG_IRQ_ENABLE, 32'h0);
+      write_at_set(WRITE_ENABLE, 2'b10, 0, "SATURATED enabled in the cycle of its set");
+      clear_irq("SATURATED enabled in the cycle of its set");
+      write_at_set(WRITE_ENABLE, 2'b00, 0, "SATURATED disabled in the cycle of its set");
+      reg_write(REG_IRQ_STATUS, 32'h3);
+      reg_write(REG_IRQ_ENABLE, 32'h2);
+      write_at_set(WRITE_ENABLE, 2'b00, 1, "SATURATED disabled after its set");
+      reg_write(REG_IRQ_STATUS, 32'h3);
+
+      // A sweep with CLEAR empties the counter, and the clean sweeps after it set SWEEP_DONE
+      // alone, whatever the W1C in their set cycle
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      write_ctrl(1'b1, 1'b1, 1'b0);
+      write_at_set(WRITE_STATUS, 2'b01, 0, "last saturated sweep");
+      reg_write(REG_IRQ_STATUS, 32'h1);
+      write_at_set(WRITE_STATUS, 2'b01, 0, "W1C of 1 in the cycle of a clean set");
+      write_at_set(WRITE_STATUS, 2'b01, 1, "W1C of 1 after a clean set");
+      clear_irq("after the clean sets");
+      write_at_set(WRITE_STATUS, 2'b10, 0, "W1C of 2 in the cycle of a clean set");
+      clear_irq("W1C of 2 in the cycle of a clean set");
+      reg_write(REG_IRQ_ENABLE, 32'h2);
+      poll_set("clean sweep, SATURATED enabled alone");
+      check(irq === 1'b0, "irq raised by a clean sweep with SATURATED enabled alone");
+      clear_irq("clean sweep, SATURATED enabled alone");
+      check_counters("ahb saturation");
     endtask
 
     // ------------------------------------------------------------------------
@@ -2579,7 +3045,7 @@
       items.push_back(ahb_case(1'b0, REG_CTRL, 32'h0, 1'b1));
       items.push_back(ahb_case(1'b1, REG_WINDOW + 12'h008, 32'hFFFF_FFFF, 1'b1));
       items.push_back(ahb_case(1'b0, REG_RESULT + 12'h008, 32'h0, 1'b1));
-      items.push_back(ahb_case(1'b0, REG_IRQ_ENABLE, {31'h0, shadow_irq_enable}, 1'b0));
+      items.push_back(ahb_case(1'b0, REG_IRQ_ENABLE, {30'h0, shadow_irq_enable}, 1'b0));
       items.push_back(ahb_case(1'b1, REG_FRACTION, 32'h0000_0123, 1'b1));
       foreach (items[i])
         ids.push_back(ahb_issue(items[i].request));
@@ -2636,7 +3102,7 @@
         check_value({what, " CTRL read right after release"}, response.rdata, 32'h0);
       ahb_wait(hclk_id, response);
       check(!response.error && response.waits == 0, {what, ": IRQ_ENABLE right after release"});
-      check_value({what, " IRQ_ENABLE right after release"}, response.rdata, {31'h0, shadow_irq_enable});
+      check_value({what, " IRQ_ENABLE right after release"}, response.rdata, {30'h0, shadow_irq_enable});
 
       wait_link_up(what);
       reg_read(REG_STATUS, data);
@@ -2699,6 +3165,42 @@
       check_hist_state(what);
     endtask
 
+    // hist_rst_n for the minimum length from a moment in the crossing of a saturated sweep's
+    // done. IRQ_STATUS is read in the first hclk cycle after the release, queued beforehand
+    // behind idle cycles. The bits in 'either' may end set or not, as for a reset in the
+    // cycle that sets them.
+    task automatic hist_reset_at_done(input int step, input logic [1:0] expected,
+                                      input logic [1:0] either, input string what);
+      ahb_request_t  request;
+      ahb_response_t response;
+      logic [31:0]   data;
+      longint        first;
+      int            id;
+      saturate(3, 90, what);
+      timed_frame_end(what);
+      wait_until_ns(crossing_moment(step));
+      first = hclk_edge_after($realtime + RESET_MIN_NS);
+      request = word_request(1'b0, REG_IRQ_STATUS, 32'h0);
+      request.idle_before = int'(first - 2 - hclk_cycle);
+      id = ahb_issue(request);
+      hist_reset_pulse(RESET_MIN_NS);
+      ahb_wait(id, response);
+      check(!response.error && !response.aborted && response.waits == 0 &&
+            response.start_cycle == first - 1,
+            {what, ": IRQ_STATUS read in the first cycle after the release"});
+      data = response.rdata;
+      check(data[31:2] == '0 && ((data[1:0] ^ expected) & ~either) == 2'b00,
+            $sformatf("%s: IRQ_STATUS 0x%08h in the first cycle after the release", what, data));
+      wait_link_up(what);
+      wait_init_done(what);
+      reg_expect(REG_IRQ_STATUS, data, {what, " IRQ_STATUS after the init pass"});
+      check(irq === |(data[1:0] & shadow_irq_enable), {what, ": irq after the init pass"});
+      saturated_flag  = data[1];
+      saturated_known = 1'b1;
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+    endtask
+
     task automatic test_reset_hist();
       logic [31:0] data;
       watchdog_ns = 2.0e6;
@@ -2719,12 +3221,17 @@
       check_sweep("first sweep after hist reset");
       check_counters("after hist reset");
 
-      // Mid-sweep
+      // Mid-sweep, after slot 1 wrote a saturated word, then a clean sweep
+      saturate(1, 60, "hist reset in mid-sweep");
       small_frame_to_end("hist reset in mid-sweep");
       wait_hist_until(last_frame_end_cycle + 200);
       hist_reset_with_accesses("hist reset in mid-sweep");
       expect_no_irq(2 * SWEEP_READS, "sweep cut by hist reset");
       reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a sweep cut by hist reset");
+      write_regions();
+      write_ctrl(1'b1, 1'b1, 1'b0);
+      queue_small_frame(100, 1'b1);
+      check_sweep("clean sweep after a saturated one was cut");
 
       // Mid-post-processing: the cut sweep may or may not have swapped
       write_regions();
@@ -2739,9 +3246,12 @@
       if (data[0])
         clear_irq("sweep finished as hist reset came");
 
-      // A swap held by HOLD is lost with the hist reset, and macro 0 is the front again
+      // A saturated swap held by HOLD is lost with the hist reset, with neither bit, and
+      // macro 0 is the front again
       write_regions();
       write_ctrl(1'b1, 1'b1, 1'b1);
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      saturate(30, 12, "hist reset with a swap held");
       small_frame_to_end("hist reset with a swap held");
       expect_no_irq(SWEEP_QUIET, "swap held before hist reset");
       expect_swap_pending(1'b1, "swap held before hist reset");
@@ -2751,9 +3261,23 @@
       check_hist_state("hist reset with a swap held");
       expect_no_irq(SWEEP_QUIET, "held swap after hist reset");
       reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a held swap was reset");
+      reg_write(REG_IRQ_ENABLE, 32'h1);
 
       scan_mode_reset("hist reset in scan mode");
 
+      // hist_rst_n in each cycle of a saturated sweep's done crossing to hclk. IRQ_STATUS keeps
+      // what it held, here bit 1 from the first case, which resets after the set edge. The
+      // event is lost, but a reset in the cycle that sets the bits may leave each set or not.
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      learn_sweep_timing("hist reset at a sweep end");
+      hist_reset_at_done(4, 2'b11, 2'b00, "hist reset after the set edge");
+      reg_write(REG_IRQ_STATUS, 32'h1);
+      for (int step = 0; step < 4; step++)
+        hist_reset_at_done(step, 2'b10, step == 3 ? 2'b01 : 2'b00,
+                           $sformatf("hist reset in crossing step %0d", step));
+      reg_write(REG_IRQ_STATUS, 32'h3);
+
       write_regions();
       write_ctrl(1'b1, 1'b1, 1'b0);
       queue_small_frame(200, 1'b1);
@@ -2784,7 +3308,109 @@
       reg_expect(REG_LINK_STATUS, 32'h0, {what, " LINK_STATUS"});
     endtask
 
+    // hresetn for the minimum length from a moment in the crossing of a saturated sweep's
+    // done. Both bits are lost, and nothing arrives later. IRQ_STATUS is read and cleared in
+    // the first two hclk cycles after the release, the read first at even steps, so that a
+    // bit set before hresetn would show.
+    task automatic ahb_reset_at_done(input int step, input string what);
+      ahb_response_t response;
+      longint        first;
+      int            clear_id;
+      int            read_id;
+      timed_frame_end(what);
+      wait_until_ns(crossing_moment(step));
+      ahb_reset_assert();
+      wait_until_ns($realtime + RESET_MIN_NS - AHB_RELEASE_NS);
+      if (step % 2 == 0)
+        read_id = ahb_issue(word_request(1'b0, REG_IRQ_STATUS, 32'h0));
+      clear_id = ahb_issue(word_request(1'b1, REG_IRQ_STATUS, 32'h3));
+      if (step % 2 != 0)
+        read_id = ahb_issue(word_request(1'b0, REG_IRQ_STATUS, 32'h0));
+      ahb_reset_release();
+      first = hclk_cycle + 1;
+      ahb_wait(clear_id, response);
+      check(!response.error && !response.aborted &&
+            response.start_cycle == first + (step % 2 == 0 ? 1 : 0),
+            {what, ": W1C right after hresetn"});
+      ahb_wait(read_id, response);
+      check(!response.error && !response.aborted &&
+            response.start_cycle == first + (step % 2 == 0 ? 0 : 1),
+            {what, ": IRQ_STATUS read right after hresetn"});
+      check_value({what, " IRQ_STATUS right after hresetn"}, response.rdata, 32'h0);
+      check_irq_cleared(what);
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      expect_no_irq(300, {what, ": interrupt after the release"});
+      reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS later"});
+      take_front(done_frames);
+      done_frames++;
+      check_after_swap(what);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+    endtask
+
+    // hresetn released at an hclk edge that lies 'low' to 'high' ns before the completing
+    // write of a saturated sweep. The hist_clk half of the crossing leaves reset one hclk and
+    // one hist_clk cycle after that edge, so an earlier swap may raise neither bit, but never
+    // one alone.
+    task automatic ahb_release_before_swap(input real low, input real high, input string what);
+      ahb_response_t response;
+      logic [31:0]   data;
+      logic [1:0]    raised;
+      real           completing;
+      longint        release_edge;
+      bit            found;
+      int            id;
+      wait_lanes_idle(what);
+      found = 1'b0;
+      for (int tries = 0; tries < 200 && !found; tries++) begin
+        marker_edge_ns = $realtime - LANE_DRIVE_NS - 0.1;
+        completing     = done_edge_ns() - hist_period_ns;
+        release_edge   = hclk_edge_after(completing - high);
+        found          = completing - hclk_edge_ns(release_edge) >= low;
+        if (!found)
+          wait_hist_cycles(1);
+      end
+      if (!found) begin
+        fail($sformatf("%s: no frame start puts the completing write %0.1f to %0.1f ns after the release edge",
+                       what, low, high));
+        return;
+      end
+      push_frame_end_all();
+
+      while (hclk_cycle < release_edge - 17)
+        @(ahb_stepped);
+      @(posedge hclk);
+      #(AHB_RELEASE_NS);
+      ahb_reset_assert();
+      repeat (15) @(posedge hclk);
+      id = ahb_issue(word_request(1'b1, REG_IRQ_ENABLE, 32'h3));
+      ahb_reset_release();
+      ahb_wait(id, response);
+      check(!response.error && !response.aborted && response.waits == 0 &&
+            response.start_cycle == release_edge,
+            {what, ": IRQ_ENABLE write in the first cycle after hresetn"});
+      shadow_write(REG_IRQ_ENABLE, 32'h3);
+
+      while (hclk_cycle < set_edge() + 8)
+        @(ahb_stepped);
+      raised = {frame_saturated(done_frames), 1'b1};
+      reg_read(REG_IRQ_STATUS, data);
+      check(data == {30'h0, raised} || data == 32'h0 && high <= HCLK_PERIOD_NS + hist_period_ns,
+            $sformatf("%s: IRQ_STATUS 0x%08h", what, data));
+      check(irq === (data != 32'h0), {what, ": irq"});
+      note($sformatf("%s (%0.1f to %0.1f ns): swap %0.1f ns after the release edge, both bits %s",
+                     what, low, high, completing - hclk_edge_ns(release_edge),
+                     data == 32'h0 ? "lost" : "set "));
+      take_front(done_frames);
+      done_frames++;
+      if (data != 32'h0)
+        raise_saturated();
+      clear_irq(what);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+    endtask
+
     task automatic test_reset_ahb();
+      real           release_window [8];
+      real           first_window;
       ahb_response_t response;
       logic [31:0]   value;
       logic [31:0]   old;
@@ -2875,7 +3501,7 @@
       ahb_wait(first, response);
       check(!response.error && !response.aborted && response.waits == 0,
             "IRQ_ENABLE write in the first cycle after hresetn");
-      shadow_irq_enable = 1'b1;
+      shadow_irq_enable = 2'b01;
       reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written right after hresetn");
       reg_expect(REG_FRACTION, {16'h0, shadow_fraction[0]}, "no late write after hresetn");
       check_config("after hresetn pulses");
@@ -2884,6 +3510,58 @@
       push_frame_end_all();
       check_sweep("frame across hresetn");
       check_counters("reset_ahb");
+
+      // hresetn in each cycle of a saturated sweep's done crossing to hclk, and before the
+      // completing write. CLEAR stays 0, so every sweep here is saturated.
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      learn_sweep_timing("hresetn at a sweep end");
+      saturate(14, 200, "hresetn at a sweep end");
+      for (int step = -1; step <= 4; step++)
+        ahb_reset_at_done(step, $sformatf("hresetn in crossing step %0d", step));
+      push_frame_end_all();
+      check_sweep("saturated sweep after the hresetn cases");
+
+      // hresetn with a saturated swap held: both bits come with the swap when HOLD clears,
+      // and irq waits for an enable
+      write_ctrl(1'b1, 1'b0, 1'b1);
+      push_frame_end_all();
+      expect_no_irq(SWEEP_QUIET, "hresetn with a saturated swap held");
+      expect_swap_pending(1'b1, "hresetn with a saturated swap held");
+      ahb_reset_pulse();
+      check_irq_cleared("hresetn with a saturated swap held");
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      expect_no_irq(200, "swap taken while hresetn left IRQ_ENABLE clear");
+      take_front(done_frames);
+      done_frames++;
+      raise_saturated();
+      expect_irq_status(1'b1, "swap held over hresetn");
+      reg_write(REG_IRQ_ENABLE, 32'h2);
+      repeat (2) @(posedge hclk);
+      #(AHB_DRIVE_NS + 0.1);
+      check(irq === 1'b1, "irq not raised by SATURATED after hresetn");
+      clear_irq("swap held over hresetn");
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+
+      // hresetn released a few hist_clk cycles before the completing write, one window per
+      // hist_clk cycle from the one that holds the release. Window edges lie whole hist_clk
+      // cycles from the hclk edge that takes the release into the crossing, so the last
+      // window in which the swap may be lost stands apart. A window one cycle wide holds a
+      // reachable phase at any period, because frame starts move the write against hclk in
+      // steps of the common divisor of the two periods.
+      first_window = $floor((AHB_RELEASE_NS - HCLK_PERIOD_NS) / hist_period_ns);
+      for (int k = 0; k < 8; k++)
+        release_window[k] = HCLK_PERIOD_NS + (first_window + real'(k)) * hist_period_ns;
+      for (int window = 0; window < 7; window++)
+        ahb_release_before_swap(release_window[window], release_window[window + 1],
+                                $sformatf("hresetn released in window %0d", window));
+
+      // The counter cleared by the next sweep, and a clean one after it
+      write_ctrl(1'b1, 1'b1, 1'b0);
+      push_frame_end_all();
+      check_sweep("last saturated sweep after hresetn");
+      push_frame_end_all();
+      check_sweep("clean sweep after hresetn");
+      check_counters("reset_ahb saturation");
     endtask
 
     // ------------------------------------------------------------------------
@@ -3133,7 +3811,7 @@
       step.value  = 1'b1;
       enable_steps.push_back(step);
       sb_blind = 1'b0;
-      reg_write(REG_IRQ_STATUS, 32'h1);
+      reg_write(REG_IRQ_STATUS, 32'h3);
     endtask
 
     task automatic random_start(input int round);
@@ -3171,7 +3849,7 @@
         wait_link_up(what);
         wait_init_done(what);
         check_hist_state(what);
-        reg_write(REG_IRQ_STATUS, 32'h1);
+        reg_write(REG_IRQ_STATUS, 32'h3);
       end else if (kind == 1) begin
         check_irq_cleared(what, 1'b1);
         resync_after_ahb_reset(what);
@@ -3197,6 +3875,32 @@
       reg_expect(REG_STATUS, 32'h0, {what, " STATUS later"});
     endtask
 
+    // Both resets, asserted just after synchronizer edge 'edge_index' of a saturated sweep's
+    // done and held for the minimum length. A W1C of IRQ_STATUS queued just before waits
+    // out hresetn and comes in the first hclk cycle after it. The next, clean sweep raises
+    // SWEEP_DONE alone.
+    task automatic both_resets_at_done(input int edge_index, input string what);
+      ahb_response_t response;
+      longint        first;
+      int            id;
+      saturate(21, 160, what);
+      timed_frame_end(what);
+      first = hclk_edge_after(done_edge_ns());
+      while (hclk_cycle < first + edge_index - 2)
+        @(ahb_stepped);
+      id = ahb_issue(word_request(1'b1, REG_IRQ_STATUS, 32'h3));
+      both_resets(0, what);
+      ahb_wait(id, response);
+      check(!response.error && !response.aborted && response.waits == 0 &&
+            response.start_cycle == first + edge_index + 15,
+            {what, ": W1C in the first cycle after hresetn"});
+      write_regions();
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      queue_small_frame(100, 1'b1);
+      check_sweep({what, ", clean sweep after"});
+    endtask
+
     task automatic test_reset_both();
       ahb_response_t response;
       int waits [3];
@@ -3250,6 +3954,12 @@
         check_sweep($sformatf("after both resets, order %0d", order));
       end
 
+      // Both resets in the crossing of a saturated sweep's done
+      write_ctrl(1'b1, 1'b0, 1'b0);
+      learn_sweep_timing("both resets at a sweep end");
+      both_resets_at_done(1, "both resets after the first synchronizer edge");
+      both_resets_at_done(2, "both resets in the cycle that sets IRQ_STATUS");
+
       for (int round = 0; round < 8; round++)
         random_start(round);
     endtask
@@ -3513,7 +4223,9 @@
     scan_en     = 1'b0;
     scan_mode   = 1'b0;
     scan_in     = 8'h0;
-    shadow_irq_enable = 1'b0;
+    shadow_irq_enable = 2'b00;
+    saturated_flag    = 1'b0;
+    saturated_known   = 1'b1;
     stall_cycles = 0;
     for (int lane = 0; lane < LANES; lane++) begin
       lane_beats[lane] = 0;
