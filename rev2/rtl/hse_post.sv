// -----------------------------------------------------------------------------
// hse_post.sv
// Slot mean and sigma by sequential arithmetic
// -----------------------------------------------------------------------------

module hse_post (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [4:0]  in_slot,
  input  logic [23:0] in_s0,
  input  logic [30:0] in_s1,
  input  logic [38:0] in_s2,

  output logic        out_valid,
  output logic [4:0]  out_slot,
  output logic [15:0] out_mean,
  output logic [15:0] out_sigma,
  output logic        busy
);

  // The gates of registers with a reset value are also open during reset.
  // A simulation that starts with the reset already low sees no falling edge,
  // and such a register would then keep its random start value.
  logic in_reset;

  assign in_reset = !rst_n;

  // ---------------------------------------------------------------------------
  // Restoring divide step
  // ---------------------------------------------------------------------------

  // The remainder stays below the divisor, so 24 bits hold it between steps.
  // An empty slot forces the quotient bit to 0, because a zero divisor would
  // give all ones.
  function automatic logic [24:0] divide_step(
    input logic [23:0] remainder,
    input logic        dividend_bit,
    input logic [23:0] divisor,
    input logic        empty
  );
    logic [24:0] partial;
    logic [25:0] trial;
    logic        quotient_bit;

    partial      = {remainder, dividend_bit};
    trial        = {1'b0, partial} - {2'b00, divisor};
    quotient_bit = !trial[25] && !empty;

    return {quotient_bit ? trial[23:0] : partial[23:0], quotient_bit};
  endfunction

  // ---------------------------------------------------------------------------
  // Step 1: D = S0*S2 - S1*S1 and the mean quotient
  // ---------------------------------------------------------------------------

  logic             product_busy;
  logic [3:0]       product_count;
  logic             product_done;
  logic [4:0]       product_slot;
  logic             product_empty;
  logic [23:0]      product_s0;
  logic [30:0]      product_s1;
  logic [38:0]      product_s2;
  logic [1:0]       digit_s0;
  logic [1:0]       digit_s1;
  logic [40:0]      product_high;
  logic [31:0]      product_low;
  logic [23:0]      mean_remainder;
  logic [15:0]      mean_quotient;

  logic [15:0][1:0] digits_s0;
  logic [15:0][1:0] digits_s1;
  logic [40:0]      partial_s2;
  logic [32:0]      partial_s1;
  logic [42:0]      product_sum;
  logic [24:0]      mean_step;

  // One two-bit digit of each multiplier a cycle, least significant first.
  // Each digit is picked a cycle ahead into a register, which keeps the
  // digit select off the product path. The upper part of the running
  // difference is signed because S1*S1 can lead S0*S2.
  assign digits_s0   = {8'd0, product_s0};
  assign digits_s1   = {1'b0, product_s1};
  assign partial_s2  = digit_s0 * product_s2;
  assign partial_s1  = digit_s1 * product_s1;
  assign product_sum = {{2{product_high[40]}}, product_high} + {2'b00, partial_s2} - {10'd0, partial_s1};

  // The dividend is S1 * 256. Its top part S1[30:8] is below S0 for every
  // histogram, so it is the first remainder and the quotient fits 16 bits.
  // The remaining bits S1[7:0] and eight zeros leave the top of mean_quotient
  // as the quotient bits enter at the bottom.
  assign mean_step = divide_step(mean_remainder, mean_quotient[15], product_s0, product_empty);

  // Each step has two clock gates: one for the operands, open in the cycle
  // of the load, and one for the working registers, open from the load to
  // the last iteration
  logic product_load_clk;
  logic product_step_clk;

  hse_clock_gate u_product_load_gate (
    .clk     (clk),
    .enable  (in_valid || in_reset),
    .scan_en (scan_en),
    .gclk    (product_load_clk)
  );

  hse_clock_gate u_product_step_gate (
    .clk     (clk),
    .enable  (in_valid || product_busy || in_reset),
    .scan_en (scan_en),
    .gclk    (product_step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy <= 1'b0;
      product_done <= 1'b0;
    end else begin
      product_done <= 1'b0;
      if (in_valid) begin
        product_busy <= 1'b1;
      end else if (product_busy && product_count == 4'd15) begin
        product_busy <= 1'b0;
        product_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge product_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_slot  <= '0;
      product_empty <= 1'b0;
      product_s0    <= '0;
      product_s1    <= '0;
      product_s2    <= '0;
    end else begin
      product_slot  <= in_slot;
      product_empty <= in_s0 == '0;
      product_s0    <= in_s0;
      product_s1    <= in_s1;
      product_s2    <= in_s2;
    end
  end

  always_ff @(posedge product_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count  <= '0;
      digit_s0       <= '0;
      digit_s1       <= '0;
      product_high   <= '0;
      product_low    <= '0;
      mean_remainder <= '0;
      mean_quotient  <= '0;
    end else if (in_valid) begin
      product_count  <= '0;
      digit_s0       <= in_s0[1:0];
      digit_s1       <= in_s1[1:0];
      product_high   <= '0;
      product_low    <= '0;
      mean_remainder <= {1'b0, in_s1[30:8]};
      mean_quotient  <= {in_s1[7:0], 8'd0};
    end else begin
      product_count  <= product_count + 4'd1;
      digit_s0       <= digits_s0[product_count + 4'd1];
      digit_s1       <= digits_s1[product_count + 4'd1];
      product_high   <= product_sum[42:2];
      product_low    <= {product_sum[1:0], product_low[31:2]};
      mean_remainder <= mean_step[24:1];
      mean_quotient  <= {mean_quotient[14:0], mean_step[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Step 2: R = floor(sqrt(D * 2^16)), two root bits a cycle
  // ---------------------------------------------------------------------------

  logic        root_busy;
  logic [4:0]  root_count;
  logic        root_done;
  logic [4:0]  root_slot;
  logic        root_empty;
  logic [23:0] root_s0;
  logic [15:0] root_mean;
  logic [63:0] root_radicand;
  logic [38:0] root_remainder;
  logic [39:0] root_value;

  logic [42:0] root_window;
  logic [43:0] root_trial;
  logic [1:0]  root_digit;
  logic [38:0] root_next;

  // The radicand {1'b0, D, 16'b0} is 80 bits, 20 groups of four, and its low
  // zeros come in as the register shifts. Each group gives one radix-4 digit
  // d of the root R, the largest for which d * (8R + d) is at most the
  // remainder with the group appended. The three trial subtractions run side
  // by side, because two radix-2 steps in a row would put two subtractions
  // in series.
  //
  // Before the last group the partial root is below 2^38 and the remainder
  // below 2^39, which sets the widths. The remainder of the last group is
  // never read and may wrap.
  always_comb begin
    root_window = {root_remainder, root_radicand[63:60]};
    root_digit  = 2'd0;
    root_next   = root_window[38:0];
    for (int digit = 1; digit < 4; digit++) begin
      root_trial = {1'b0, root_window} - 44'(digit) * {root_value[37:0], 1'b0, 2'(digit)};
      if (!root_trial[43]) begin
        root_digit = 2'(digit);
        root_next  = root_trial[38:0];
      end
    end
  end

  logic root_load_clk;
  logic root_step_clk;

  hse_clock_gate u_root_load_gate (
    .clk     (clk),
    .enable  (product_done || in_reset),
    .scan_en (scan_en),
    .gclk    (root_load_clk)
  );

  hse_clock_gate u_root_step_gate (
    .clk     (clk),
    .enable  (product_done || root_busy || in_reset),
    .scan_en (scan_en),
    .gclk    (root_step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_busy <= 1'b0;
      root_done <= 1'b0;
    end else begin
      root_done <= 1'b0;
      if (product_done) begin
        root_busy <= 1'b1;
      end else if (root_busy && root_count == 5'd19) begin
        root_busy <= 1'b0;
        root_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge root_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_slot  <= '0;
      root_empty <= 1'b0;
      root_s0    <= '0;
      root_mean  <= '0;
    end else begin
      root_slot  <= product_slot;
      root_empty <= product_empty;
      root_s0    <= product_s0;
      root_mean  <= mean_quotient;
    end
  end

  always_ff @(posedge root_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count     <= '0;
      root_radicand  <= '0;
      root_remainder <= '0;
      root_value     <= '0;
    end else if (product_done) begin
      root_count     <= '0;
      root_radicand  <= {1'b0, product_high[30:0], product_low};
      root_remainder <= '0;
      root_value     <= '0;
    end else begin
      root_count     <= root_count + 5'd1;
      root_radicand  <= {root_radicand[59:0], 4'd0};
      root_remainder <= root_next;
      root_value     <= {root_value[37:0], root_digit};
    end
  end

  // ---------------------------------------------------------------------------
  // Step 3: sigma = floor(R / S0)
  // ---------------------------------------------------------------------------

  logic        divide_busy;
  logic [3:0]  divide_count;
  logic        divide_empty;
  logic [23:0] divide_s0;
  logic [23:0] divide_remainder;
  logic [24:0] sigma_step;

  // R[39:16] is below S0 because sigma stays under 128 rows, so it is the
  // first remainder. out_sigma holds R[15:0] at the load and shifts the
  // quotient in behind it.
  assign sigma_step = divide_step(divide_remainder, out_sigma[15], divide_s0, divide_empty);

  logic divide_load_clk;
  logic divide_step_clk;

  hse_clock_gate u_divide_load_gate (
    .clk     (clk),
    .enable  (root_done || in_reset),
    .scan_en (scan_en),
    .gclk    (divide_load_clk)
  );

  hse_clock_gate u_divide_step_gate (
    .clk     (clk),
    .enable  (root_done || divide_busy || in_reset),
    .scan_en (scan_en),
    .gclk    (divide_step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (root_done) begin
        divide_busy <= 1'b1;
      end else if (divide_busy && divide_count == 4'd15) begin
        divide_busy <= 1'b0;
        out_valid   <= 1'b1;
      end
    end
  end

  always_ff @(posedge divide_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_empty <= 1'b0;
      divide_s0    <= '0;
      out_slot     <= '0;
      out_mean     <= '0;
    end else begin
      divide_empty <= root_empty;
      divide_s0    <= root_s0;
      out_slot     <= root_slot;
      out_mean     <= root_mean;
    end
  end

  always_ff @(posedge divide_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count     <= '0;
      divide_remainder <= '0;
      out_sigma        <= '0;
    end else if (root_done) begin
      divide_count     <= '0;
      divide_remainder <= root_value[39:16];
      out_sigma        <= root_value[15:0];
    end else begin
      divide_count     <= divide_count + 4'd1;
      divide_remainder <= sigma_step[24:1];
      out_sigma        <= {out_sigma[14:0], sigma_step[0]};
    end
  end

  assign busy = product_busy | product_done | root_busy | root_done | divide_busy | out_valid;

  // ---------------------------------------------------------------------------
  // Interval rule
  // ---------------------------------------------------------------------------

  // A slot sent less than 21 cycles after the last one finds that one still
  // in step 1 or in the first three cycles of step 2, and its root would
  // still be running when the new D arrives. The state is used in place of
  // a history of in_valid, which would reach back across a reset.
  input_interval: assert property (
    @(posedge clk) disable iff (!rst_n)
    in_valid |-> !(product_busy || product_done || (root_busy && root_count < 5'd3))
  ) else $error("hse_post: in_valid less than 21 cycles after the last one");

  root_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    product_done |-> !root_busy
  ) else $error("hse_post: root step still busy at load");

  divide_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    root_done |-> !divide_busy
  ) else $error("hse_post: divide step still busy at load");

endmodule
