module fsa_bank_assembly
  import fsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  link_valid,
  input  logic                  link_first,
  input  logic                  link_last,
  input  logic [BEAT_W-1:0]     link_data,
  input  logic [SRC_W-1:0]      link_src,
  input  logic [SEQ_W-1:0]      link_seq,
  input  logic [LEN_W-1:0]      link_len,
  input  logic                  link_restart,

  input  logic                  next_valid,
  input  logic [PAGE_W-1:0]     next_page,
  output logic                  page_take,
  output logic                  chain_write,
  output logic [PAGE_W-1:0]     chain_page,
  output logic [PAGE_W-1:0]     chain_next,
  output logic                  chain_end,
  output logic [PAGE_W-1:0]     chain_end_page,

  output logic                  write_pending,
  output logic                  write_urgent,
  output logic [ROW_ADDR_W-1:0] write_address,
  output logic [ROW_W-1:0]      write_data,
  output logic [LANES*8-1:0]    write_check,
  input  logic                  write_now,
  input  logic [1:0]            inject,

  output logic                  arr_valid,
  output logic [SRC_W-1:0]      arr_src,
  output logic [SEQ_W-1:0]      arr_seq,
  output logic [PAGE_W-1:0]     arr_page,
  output logic [LEN_W-1:0]      arr_len,
  output logic                  arr_restart
);

  localparam int SLOTS = ROW_W / BEAT_W;
  localparam int SLOT_CHECK_W = BEAT_W / 8;
  localparam int HEADER_W = SRC_W + SEQ_W + PAGE_W + LEN_W + 1;

  logic                    synced;
  logic                    accept;
  logic [2:0]              beat_count;
  logic [2:0]              position;
  logic [1:0]              slot;
  logic                    new_page;
  logic [PAGE_W-1:0]       page;
  logic [PAGE_W-1:0]       current_page;
  logic [HEADER_W-1:0]     header;
  logic                    row_done;
  logic [SLOT_CHECK_W-1:0] beat_check;

  logic                    fill_buffer;
  logic                    write_buffer;
  logic [1:0]              pending;
  logic [1:0]              row_last;
  logic [ROW_ADDR_W-1:0]   row_address [2];
  logic [HEADER_W-1:0]     row_header [2];
  logic [ROW_W-1:0]        buffer_data [2];
  logic [LANES*8-1:0]      buffer_check [2];

  // beats are ignored after reset until the first beat of a frame
  assign accept = link_valid & (synced | link_first);
  assign position = link_first ? 3'd0 : beat_count;
  assign slot = position[1:0];
  assign new_page = position == 3'd0;
  assign page = new_page ? next_page : current_page;
  assign row_done = (slot == 2'd3) | link_last;

  // every frame starts on a new page, and a page holds eight beats
  assign page_take = accept & new_page & next_valid;
  assign chain_write = page_take & ~link_first;
  assign chain_page = current_page;
  assign chain_next = next_page;

  // The last page of a frame is marked a cycle after its last beat, when the next beat can only
  // start a frame and leaves the link table's write port free. A drop walks the chain to it.
  always_ff @(posedge clk) begin
    if (!reset_n)
      chain_end <= 1'b0;
    else
      chain_end <= accept & link_last;
  end

  always_ff @(posedge clk) begin
    if (accept & link_last)
      chain_end_page <= page;
  end

  // Each frame takes at least four beats and the row that ends it is written at once, so two
  // arrivals are at least 3 cycles apart and three at least 7, which the reorder engine's queues
  // of 2 rely on.
  arrival_spacing: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    arr_valid |-> !$past(arr_valid, 1) && !$past(arr_valid, 2)
                  && 3'($past(arr_valid, 3)) + 3'($past(arr_valid, 4)) + 3'($past(arr_valid, 5))
                     + 3'($past(arr_valid, 6)) <= 3'd1);

  end_apart: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(chain_write && chain_end));

  page_ready: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    accept && new_page |-> next_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      synced <= 1'b0;
      beat_count <= '0;
      current_page <= '0;
      header <= '0;
    end else if (accept) begin
      synced <= 1'b1;
      beat_count <= link_last ? 3'd0 : position + 3'd1;
      current_page <= page;
      if (link_first)
        header <= {link_src, link_seq, next_page, link_len, link_restart};
    end
  end

  // check bits of the beat's two lanes
  for (genvar l = 0; l < 2; l++) begin : g_encode
    fsa_bank_ecc_encode u_encode (
      .data  (link_data[64*l +: 64]),
      .check (beat_check[8*l +: 8])
    );
  end

  // assembly buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic                    slot_clock;
      logic [BEAT_W-1:0]       slot_data;
      logic [SLOT_CHECK_W-1:0] slot_check;

      fsa_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (accept && fill_buffer == 1'(b) && slot == 2'(s)),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        slot_data <= link_data;
        slot_check <= beat_check;
      end

      assign buffer_data[b][BEAT_W*s +: BEAT_W] = slot_data;
      assign buffer_check[b][SLOT_CHECK_W*s +: SLOT_CHECK_W] = slot_check;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      row_address[fill_buffer] <= {page, position[2]};
      if (row_done)
        row_header[fill_buffer] <= header;
    end
  end

  // a full buffer must be written before the next beat lands in it; the
  // row that ends a frame goes at once, since its arrival waits for it
  assign write_pending = pending[write_buffer];
  assign write_urgent = (accept & pending[fill_buffer]) | row_last[write_buffer];
  assign write_address = row_address[write_buffer];
  assign write_check = buffer_check[write_buffer];

  always_comb begin
    write_data = buffer_data[write_buffer];
    write_data[0] = write_data[0] ^ (|inject);
    write_data[1] = write_data[1] ^ inject[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_buffer <= 1'b0;
      write_buffer <= 1'b0;
      pending <= '0;
      row_last <= '0;
    end else begin
      if (write_now) begin
        pending[write_buffer] <= 1'b0;
        write_buffer <= ~write_buffer;
      end
      if (accept & row_done) begin
        pending[fill_buffer] <= 1'b1;
        row_last[fill_buffer] <= link_last;
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  // arrival with the write of the frame's last row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arr_valid <= 1'b0;
      {arr_src, arr_seq, arr_page, arr_len, arr_restart} <= '0;
    end else begin
      arr_valid <= write_now & row_last[write_buffer];
      if (write_now & row_last[write_buffer])
        {arr_src, arr_seq, arr_page, arr_len, arr_restart} <= row_header[write_buffer];
    end
  end

endmodule
