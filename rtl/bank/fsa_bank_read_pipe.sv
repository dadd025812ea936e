module fsa_bank_read_pipe
  import fsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   read_now,
  input  logic [3:1]             read_slots,
  output logic                   read_space,
  input  logic [ROW_W-1:0]       macro_data,
  input  logic [LANES*8-1:0]     macro_check,

  input  logic                   pop,
  output logic                   rd_avail,
  output logic                   rd_valid,
  output logic [ROW_W-1:0]       rd_data,
  output logic                   rd_err,

  output logic [BANK_EVENTS-1:0] event_pulse
);

  localparam int DEPTH = READ_FIFO_ROWS;
  localparam int POINTER_W = $clog2(DEPTH);

  logic                 issued;
  logic [3:1]           issued_slots;
  logic                 capture_valid;
  logic [3:1]           capture_slots;
  logic [ROW_W-1:0]     capture_data;
  logic [LANES*8-1:0]   capture_check;
  logic                 capture_clock;
  logic                 decode_valid;
  logic [3:1]           decode_slots;
  logic [ROW_W-1:0]     decode_data;
  logic [LANES*8-1:0]   decode_syndrome;
  logic                 decode_clock;
  logic [LANES*8-1:0]   syndrome;
  logic [ROW_W-1:0]     corrected;
  logic [LANES-1:0]     lane_single;
  logic [LANES-1:0]     lane_uncorrectable;
  logic [LANES-1:0]     lane_used;
  logic                 row_single;
  logic                 row_uncorrectable;
  logic [ROW_W-1:0]     fifo_data [DEPTH];
  logic [DEPTH-1:0]     fifo_err;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   outstanding;
  logic                 output_clock;

  // rows promised and not yet popped never exceed the fifo
  assign read_space = (outstanding < (POINTER_W+1)'(DEPTH)) | pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
      rd_avail <= 1'b0;
      outstanding <= '0;
    end else begin
      issued <= read_now;
      rd_avail <= read_now;
      outstanding <= outstanding + (POINTER_W+1)'(read_now) - (POINTER_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    issued_slots <= read_slots;
  end

  // read capture
  fsa_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= macro_data;
    capture_check <= macro_check;
    capture_slots <= issued_slots;
  end

  // syndromes
  for (genvar l = 0; l < LANES; l++) begin : g_syndrome
    logic [7:0] lane_check;

    fsa_bank_ecc_encode u_encode (
      .data  (capture_data[64*l +: 64]),
      .check (lane_check)
    );

    assign syndrome[8*l +: 8] = lane_check ^ capture_check[8*l +: 8];
  end

  fsa_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_data <= capture_data;
    decode_syndrome <= syndrome;
    decode_slots <= capture_slots;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      capture_valid <= issued;
      decode_valid <= capture_valid;
    end
  end

  // correction
  for (genvar l = 0; l < LANES; l++) begin : g_correct
    fsa_bank_ecc_correct u_correct (
      .data          (decode_data[64*l +: 64]),
      .syndrome      (decode_syndrome[8*l +: 8]),
      .corrected     (corrected[64*l +: 64]),
      .single        (lane_single[l]),
      .uncorrectable (lane_uncorrectable[l])
    );

    if (l < 2) begin : g_first
      assign lane_used[l] = 1'b1;
    end else begin : g_later
      assign lane_used[l] = decode_slots[l/2];
    end
  end

  // lanes past the end of a frame hold stale data and are not checked
  assign row_single = |(lane_single & lane_used);
  assign row_uncorrectable = |(lane_uncorrectable & lane_used);

  always_ff @(posedge clk) begin
    if (!reset_n)
      event_pulse <= '0;
    else
      event_pulse <= {decode_valid & row_uncorrectable, decode_valid & row_single};
  end

  // read fifo
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clock;
    logic [ROW_W-1:0] entry_data;
    logic             entry_err;

    fsa_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (decode_valid && write_pointer == POINTER_W'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= corrected;
      entry_err <= row_uncorrectable;
    end

    assign fifo_data[k] = entry_data;
    assign fifo_err[k] = entry_err;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (decode_valid)
        write_pointer <= write_pointer + POINTER_W'(1);
      if (pop)
        read_pointer <= read_pointer + POINTER_W'(1);
    end
  end

  // read bus output
  fsa_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rd_data <= fifo_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      rd_err <= 1'b0;
    end else begin
      rd_valid <= pop;
      if (pop)
        rd_err <= fifo_err[read_pointer];
    end
  end

endmodule
