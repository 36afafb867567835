// ----------------------------------------------------------------------------
// hse_lane_in.sv
// Hit lane register and skid FIFO
// ----------------------------------------------------------------------------

module hse_lane_in
  import hse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_en,
  input  logic             stop,
  input  logic             in_valid,
  input  logic [COL_W-1:0] in_col,
  input  logic [ROW_W-1:0] in_row,
  input  logic             in_wave_end,
  input  logic             in_frame_end,
  output logic             in_ready,
  output logic             out_valid,
  output logic [COL_W-1:0] out_col,
  output logic [ROW_W-1:0] out_row,
  output logic             out_wave_end,
  output logic             out_frame_end,
  input  logic             out_ready,
  output logic             not_empty
);

  localparam int DEPTH  = 4;
  localparam int SPARE  = DEPTH - 2;
  localparam int BEAT_W = COL_W + ROW_W + 2;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  // The FIFO is a pair of head registers followed by two spare entries. The
  // front head is shown to the slot map and the second head holds the beat
  // behind it. A pop only flips the head selects and the two valid bits, so
  // the crossbar grant, which comes back through the slot map as out_ready,
  // ends at four registers. The popped head is refilled one cycle later,
  // before it can be shown again.
  logic              front_valid;
  logic              second_valid;
  logic              head_select;
  logic              column_select;
  logic [1:0]        spare_level;
  logic              push;
  logic              pop;
  logic              spare_empty;
  logic              fill_front;
  logic              fill_second;
  logic              push_to_spare;
  logic              spare_to_second;
  logic              second_filled;

  assign push      = in_valid & in_ready;
  assign out_valid = front_valid & ~stop;
  assign not_empty = front_valid;
  assign pop       = out_valid & out_ready;

  // Heads fill from the registered state alone, never from this cycle's pop.
  // An empty front implies an empty second head and spare.
  assign spare_empty     = (spare_level == 2'd0);
  assign fill_front      = ~front_valid & push;
  assign spare_to_second = front_valid & ~second_valid & ~spare_empty;
  assign fill_second     = front_valid & ~second_valid & spare_empty & push;
  assign push_to_spare   = push & front_valid & (second_valid | ~spare_empty);
  assign second_filled   = second_valid | spare_to_second | fill_second;

  // --------------------------------------------------------------------------
  // Spare entries
  // --------------------------------------------------------------------------

  logic [SPARE-1:0][BEAT_W-1:0] spare;
  logic                         write_ptr;
  logic                         read_ptr;
  logic [BEAT_W-1:0]            in_beat;

  assign in_beat = {in_col, in_row, in_wave_end, in_frame_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
      spare_level <= '0;
    end else begin
      if (push_to_spare) begin
        write_ptr <= ~write_ptr;
      end
      if (spare_to_second) begin
        read_ptr <= ~read_ptr;
      end
      spare_level <= spare_level + 2'(push_to_spare) - 2'(spare_to_second);
    end
  end

  // Every accepted beat is also written at the write pointer. That entry is
  // free unless the spare is full, and then the same edge moves it on into
  // the second head.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SPARE; k++) begin
      if (push && (write_ptr == 1'(k))) begin
        spare[k] <= in_beat;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head registers
  // --------------------------------------------------------------------------

  logic [1:0][BEAT_W-1:0] head;
  logic [BEAT_W-1:0]      second_source;

  assign second_source = spare_empty ? in_beat : spare[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid   <= 1'b0;
      second_valid  <= 1'b0;
      head_select   <= 1'b0;
      column_select <= 1'b0;
    end else if (pop) begin
      front_valid   <= second_filled;
      second_valid  <= 1'b0;
      head_select   <= ~head_select;
      column_select <= ~column_select;
    end else begin
      front_valid   <= front_valid | push;
      second_valid  <= second_filled;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (head_select == 1'(k)) begin
        if (fill_front) begin
          head[k] <= in_beat;
        end
      end else if (spare_to_second || fill_second) begin
        head[k] <= second_source;
      end
    end
  end

  // The column feeds the 64 window compares of the slot map, so it takes its
  // select from a copy of head_select that drives nothing else.
  logic [1:0][COL_W-1:0] head_col;

  for (genvar k = 0; k < 2; k++) begin : g_head_col
    assign head_col[k] = head[k][BEAT_W-1 -: COL_W];
  end

  assign out_col = head_col[column_select];
  assign {out_row, out_wave_end, out_frame_end} = head[head_select][BEAT_W-COL_W-1:0];

  // --------------------------------------------------------------------------
  // Registered ready
  // --------------------------------------------------------------------------

  // Ready is computed without this cycle's pop, which keeps the crossbar
  // grant off the path into the ready register. A FIFO that drains every
  // cycle still takes a beat every cycle up to a level of two.
  logic [2:0] level;

  assign level = 3'(front_valid) + 3'(second_valid) + 3'(spare_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_en & ((level + 3'(push)) < 3'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  fifo_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> level < 3'(DEPTH)
  );

  spare_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    push_to_spare |-> spare_level < 2'(SPARE) || spare_to_second
  );

  select_copy : assert property (
    @(posedge clk) disable iff (!rst_n)
    column_select == head_select
  );

  front_first : assert property (
    @(posedge clk) disable iff (!rst_n)
    !front_valid |-> !second_valid && spare_empty
  );

  ready_only_enabled : assert property (
    @(posedge clk) disable iff (!rst_n)
    in_ready |-> $past(accept_en)
  );

endmodule
