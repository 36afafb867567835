// ----------------------------------------------------------------------------
// hse_bank_pipe.sv
// Read-increment-write loop of one counter bank
// ----------------------------------------------------------------------------

module hse_bank_pipe
  import hse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               req_valid,
  input  logic [WORD_W-1:0]  req_word,
  input  logic [INC_W-1:0]   req_inc_lo,
  input  logic [INC_W-1:0]   req_inc_hi,
  input  logic               sweep_rd,
  input  logic [WORD_W-1:0]  sweep_addr,
  input  logic               clear_wr,
  input  logic [WORD_W-1:0]  clear_addr,
  output logic               ram_a_men,
  output logic               ram_a_ren,
  output logic [WORD_W-1:0]  ram_a_addr,
  input  logic [DATA_W-1:0]  ram_a_dout,
  output logic               ram_b_men,
  output logic               ram_b_wen,
  output logic [WORD_W-1:0]  ram_b_addr,
  output logic [DATA_W-1:0]  ram_b_din,
  output logic [DATA_W-1:0]  cap_data,
  output logic               busy
);

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Sweep and update reads never meet, because the lanes are held while a
  // sweep runs. The sweep address wins if they ever did.
  assign ram_a_men  = req_valid | sweep_rd;
  assign ram_a_ren  = req_valid | sweep_rd;
  assign ram_a_addr = sweep_rd ? sweep_addr : req_word;

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  logic              read_valid;
  logic [WORD_W-1:0] read_word;
  logic [INC_W-1:0]  read_inc_lo;
  logic [INC_W-1:0]  read_inc_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_word   <= '0;
      read_inc_lo <= '0;
      read_inc_hi <= '0;
    end else begin
      read_valid  <= req_valid;
      read_word   <= req_word;
      read_inc_lo <= req_inc_lo;
      read_inc_hi <= req_inc_hi;
    end
  end

  // --------------------------------------------------------------------------
  // Capture stage
  // --------------------------------------------------------------------------

  logic              cap_valid;
  logic [WORD_W-1:0] cap_word;
  logic [INC_W-1:0]  cap_inc_lo;
  logic [INC_W-1:0]  cap_inc_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid  <= 1'b0;
      cap_word   <= '0;
      cap_inc_lo <= '0;
      cap_inc_hi <= '0;
    end else begin
      cap_valid  <= read_valid;
      cap_word   <= read_word;
      cap_inc_lo <= read_inc_lo;
      cap_inc_hi <= read_inc_hi;
    end
  end

  // The capture register takes A_DOUT with no logic in front of it, because
  // the macro access leaves only about 1.5 ns of the cycle.
  always_ff @(posedge clk) begin
    cap_data <= ram_a_dout;
  end

  // --------------------------------------------------------------------------
  // Write register and its delayed copies
  // --------------------------------------------------------------------------

  logic              write_valid;
  logic [WORD_W-1:0] write_addr;
  logic [DATA_W-1:0] write_data;

  logic              copy1_valid;
  logic [WORD_W-1:0] copy1_addr;
  logic [DATA_W-1:0] copy1_data;

  logic [DATA_W-1:0] copy2_data;

  logic              next_write_valid;
  logic [WORD_W-1:0] next_write_addr;

  assign next_write_valid = clear_wr | cap_valid;
  assign next_write_addr  = clear_wr ? clear_addr : cap_word;

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // A read latched at edge t misses the writes that port B latches at edges
  // t, t+1 and t+2. Those are the write register and its two copies while the
  // hit sits in the capture stage. The address compares are made one stage
  // early against the values those registers will hold, so that only a
  // registered select sits in the increment loop and the oldest copy needs
  // no address of its own.
  logic match_write;
  logic match_copy1;
  logic match_copy2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_write <= 1'b0;
      match_copy1 <= 1'b0;
      match_copy2 <= 1'b0;
    end else begin
      match_write <= next_write_valid & (next_write_addr == read_word);
      match_copy1 <= write_valid & (write_addr == read_word);
      match_copy2 <= copy1_valid & (copy1_addr == read_word);
    end
  end

  logic [DATA_W-1:0] older_data;
  logic [DATA_W-1:0] base_data;

  always_comb begin
    if (match_copy1) begin
      older_data = copy1_data;
    end else if (match_copy2) begin
      older_data = copy2_data;
    end else begin
      older_data = cap_data;
    end
  end

  assign base_data = match_write ? write_data : older_data;

  // --------------------------------------------------------------------------
  // Saturating increment
  // --------------------------------------------------------------------------

  function automatic logic [COUNT_W-1:0] saturate_add(
    input logic [COUNT_W-1:0] count,
    input logic [INC_W-1:0]   increment
  );
    logic [COUNT_W:0] sum;
    sum          = {1'b0, count} + {{(COUNT_W + 1 - INC_W){1'b0}}, increment};
    saturate_add = sum[COUNT_W] ? {COUNT_W{1'b1}} : sum[COUNT_W-1:0];
  endfunction

  logic [COUNT_W-1:0] next_lo;
  logic [COUNT_W-1:0] next_hi;
  logic [DATA_W-1:0]  next_data;

  assign next_lo   = saturate_add(base_data[COUNT_W-1:0], cap_inc_lo);
  assign next_hi   = saturate_add(base_data[DATA_W-1:COUNT_W], cap_inc_hi);
  assign next_data = clear_wr ? {DATA_W{1'b0}} : {next_hi, next_lo};

  // --------------------------------------------------------------------------
  // Write pipeline
  // --------------------------------------------------------------------------

  // Clear writes take the write register with data 0, so a hit that reads a
  // word while its clear is in flight forwards the zero like any other write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_addr   <= '0;
      copy1_valid  <= 1'b0;
      copy1_addr   <= '0;
    end else begin
      write_valid  <= next_write_valid;
      write_addr   <= next_write_addr;
      copy1_valid  <= write_valid;
      copy1_addr   <= write_addr;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= next_data;
    copy1_data <= write_data;
    copy2_data <= copy1_data;
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  assign ram_b_men  = write_valid;
  assign ram_b_wen  = write_valid;
  assign ram_b_addr = write_addr;
  assign ram_b_din  = write_data;

  // An update in the write register is left out, because port B latches it
  // one edge before any sweep read or clear write issued from now on.
  assign busy = read_valid | cap_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  port_a_exclusive : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(sweep_rd && req_valid)
  );

  port_b_exclusive : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(clear_wr && cap_valid)
  );

  // The capture stage holds the update that port A latched two edges ago.
  capture_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    cap_valid |-> $past(ram_a_men && !sweep_rd, 2) && $past(ram_a_addr, 2) == cap_word
  );

  // The forwarded base equals the newest of the port B writes latched at
  // the read edge and the two edges after it, and the macro data otherwise.
  forward_window : assert property (
    @(posedge clk) disable iff (!rst_n)
    cap_valid |-> base_data == (
      (ram_b_men && ram_b_addr == cap_word)                     ? ram_b_din           :
      ($past(ram_b_men, 1) && $past(ram_b_addr, 1) == cap_word) ? $past(ram_b_din, 1) :
      ($past(ram_b_men, 2) && $past(ram_b_addr, 2) == cap_word) ? $past(ram_b_din, 2) :
                                                                  cap_data)
  );

endmodule
