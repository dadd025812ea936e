module fsa_merge
  import fsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // read buses
  input  logic [PLANES-1:0]       rd_avail,
  output logic [PLANES-1:0]       rd_pop,
  input  logic [PLANES-1:0]       rd_valid,
  input  logic [ROW_W-1:0]        rd_data [PLANES],
  input  logic [PLANES-1:0]       rd_err,

  // release order
  input  logic                    ord_valid,
  input  logic [1:0]              ord_bank,
  input  logic [SRC_W-1:0]        ord_src,
  input  logic [SEQ_W-1:0]        ord_seq,
  input  logic [LEN_W-1:0]        ord_len,
  output logic [PLANES-1:0]       ord_credit,
  output logic                    ord_hold,

  // egress
  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic [ROW_W-1:0]        eg_data,
  output logic                    eg_first,
  output logic                    eg_last,
  output logic [SRC_W-1:0]        eg_src,
  output logic [SEQ_W-1:0]        eg_seq,
  output logic [LEN_W-1:0]        eg_len,
  output logic                    eg_err
);

  localparam int ORDER_W = 2 + SRC_W + SEQ_W + LEN_W;
  localparam int SIDE_W = 2 + SRC_W + SEQ_W + LEN_W;
  localparam int BEAT_OUT_W = ROW_W + 1 + SIDE_W;
  localparam int PROMISE_W = 6;
  localparam int ROWS_W = LEN_W - 6;
  localparam int SLOTS = 7;
  localparam int SLOT_COUNT_W = $clog2(SLOTS) + 1;
  localparam int SIDE_STAGES = 4;

  // order entries
  logic                      order_valid;
  logic [ORDER_W-1:0]        order_entry;
  logic                      head_valid;
  logic [ORDER_W-1:0]        head_entry;
  logic [1:0]                head_bank;
  logic [LEN_W-1:0]          head_len;

  // frame being popped
  logic                      frame_valid;
  logic [1:0]                frame_bank;
  logic [SRC_W-1:0]          frame_src;
  logic [SEQ_W-1:0]          frame_seq;
  logic [LEN_W-1:0]          frame_len;
  logic [ROWS_W-1:0]         frame_row;
  logic [ROWS_W-1:0]         frame_last_row;

  // pop control
  logic [PLANES-1:0]         avail_seen;
  logic [PROMISE_W-1:0]      promised [PLANES];
  logic [PLANES-1:0]         rows_ready;
  logic [SLOT_COUNT_W-1:0]   slots_free;
  logic                      beat_returned;
  logic                      pop;
  logic                      last_pop;
  logic                      load_frame;

  // side information of each popped row
  logic [SIDE_STAGES-1:0]    side_valid;
  logic [SIDE_W-1:0]         side [SIDE_STAGES];

  // merge tree
  logic [1:0]                level_valid;
  logic [ROW_W-1:0]          level_data [2];
  logic [1:0]                level_err;
  logic                      final_valid;
  logic [BEAT_OUT_W-1:0]     final_beat;
  logic                      final_clk;
  logic [BEAT_OUT_W-1:0]     out_beat;

  // order entries from the reorder engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= ord_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_entry <= {ord_bank, ord_src, ord_seq, ord_len};
  end

  fsa_order_queue #(
    .WIDTH (ORDER_W)
  ) u_order_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (order_valid),
    .push_entry (order_entry),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (load_frame)
  );

  assign head_bank = head_entry[ORDER_W-1 -: 2];
  assign head_len = head_entry[LEN_W-1:0];

  // rows promised by each bank
  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      rows_ready[b] = avail_seen[b] || promised[b] != '0;
    end
  end

  assign pop = frame_valid && rows_ready[frame_bank] && (slots_free != '0 || beat_returned);
  assign last_pop = pop && frame_row == frame_last_row;
  assign load_frame = head_valid && (!frame_valid || last_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_seen <= '0;
      for (int b = 0; b < PLANES; b++) begin
        promised[b] <= '0;
      end
      slots_free <= SLOT_COUNT_W'(SLOTS);
      rd_pop <= '0;
      ord_credit <= '0;
      frame_valid <= 1'b0;
    end else begin
      avail_seen <= rd_avail;
      for (int b = 0; b < PLANES; b++) begin
        promised[b] <= promised[b] + PROMISE_W'(avail_seen[b]) - PROMISE_W'(pop && frame_bank == 2'(b));
        rd_pop[b] <= pop && frame_bank == 2'(b);
        ord_credit[b] <= last_pop && frame_bank == 2'(b);
      end
      slots_free <= slots_free - SLOT_COUNT_W'(pop) + SLOT_COUNT_W'(beat_returned);
      frame_valid <= load_frame || (frame_valid && !last_pop);
    end
  end

  // next frame without a gap
  always_ff @(posedge clk) begin
    if (load_frame) begin
      frame_bank <= head_bank;
      frame_src <= head_entry[SEQ_W+LEN_W +: SRC_W];
      frame_seq <= head_entry[LEN_W +: SEQ_W];
      frame_len <= head_len;
      frame_last_row <= ROWS_W'((head_len - 1'b1) >> 6);
      frame_row <= '0;
    end else if (pop) begin
      frame_row <= frame_row + 1'b1;
    end
  end

  // side information follows the pop to the final level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[SIDE_STAGES-2:0], pop};
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= {frame_row == '0, frame_row == frame_last_row, frame_src, frame_seq, frame_len};
    for (int s = 1; s < SIDE_STAGES; s++) begin
      side[s] <= side[s-1];
    end
  end

  // first level, at the east ends of banks 1 and 3
  fsa_merge_pair u_pair_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_valid    (rd_valid[1:0]),
    .rd_data     (rd_data[0:1]),
    .rd_err      (rd_err[1:0]),
    .level_valid (level_valid[0]),
    .level_data  (level_data[0]),
    .level_err   (level_err[0])
  );

  fsa_merge_pair u_pair_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_valid    (rd_valid[3:2]),
    .rd_data     (rd_data[2:3]),
    .rd_err      (rd_err[3:2]),
    .level_valid (level_valid[1]),
    .level_data  (level_data[1]),
    .level_err   (level_err[1])
  );

  // final level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= |level_valid;
    end
  end

  fsa_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (|level_valid),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_beat[ROW_W-1:0] <= level_valid[0] ? level_data[0] : level_data[1];
    final_beat[ROW_W] <= level_valid[0] ? level_err[0] : level_err[1];
    final_beat[BEAT_OUT_W-1 -: SIDE_W] <= side[SIDE_STAGES-1];
  end

  // output stage, one slot per credit
  fsa_egress_buffer #(
    .WIDTH   (BEAT_OUT_W),
    .ENTRIES (SLOTS - 1)
  ) u_egress_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (final_valid),
    .in_beat   (final_beat),
    .out_valid (eg_valid),
    .out_beat  (out_beat),
    .out_ready (eg_ready),
    .accepted  (beat_returned),
    .holding   (ord_hold)
  );

  assign eg_data = out_beat[ROW_W-1:0];
  assign eg_err = out_beat[ROW_W];
  assign {eg_first, eg_last, eg_src, eg_seq, eg_len} = out_beat[BEAT_OUT_W-1 -: SIDE_W];

  promised_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> (avail_seen[frame_bank] || promised[frame_bank] != '0));
  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slots_free <= SLOT_COUNT_W'(SLOTS));
  rows_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (|level_valid) == side_valid[SIDE_STAGES-1]);

  for (genvar b = 0; b < PLANES; b++) begin : g_promise_check
    promise_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(avail_seen[b] && promised[b] == '1 && !(pop && frame_bank == 2'(b))));
  end

endmodule
