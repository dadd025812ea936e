module fsa_reorder_store
  import fsa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // slot write from classification, and whether the slot holds a frame left by a restart
  input  logic                              write,
  input  logic                              write_stale,
  input  logic [SRC_W-1:0]                  write_source,
  input  logic [WINDOW_W-1:0]               write_slot,
  input  logic [PLANE_W-1:0]                write_bank,
  input  logic [PAGE_W-1:0]                 write_page,
  input  logic [LEN_W-1:0]                  write_len,

  // release chosen this cycle, and the expected number of its source in the next
  input  logic [SOURCES-1:0]                grant,
  input  logic [PLANE_W-1:0]                grant_bank,
  input  logic                              grant_own,
  input  logic [SEQ_W-1:0]                  own_expected,
  output logic [SOURCES-1:0]                address_select,
  input  logic [SEQ_W-1:0]                  address_expected,

  // reads of the walk, which needs every macro, and read-out of a stale slot under a write
  output logic                              read_free,
  input  logic                              walk_read,
  input  logic [SRC_W-1:0]                  walk_source,
  input  logic                              walk_row,
  output logic [SLOT_MACROS-1:0][63:0]      slot_rows,
  output logic                              readout_valid,
  output logic [PLANE_W-1:0]                readout_bank,
  output logic [PAGE_W-1:0]                 readout_page,

  // release with its slot entry
  output logic                              release_valid,
  output logic [PLANE_W-1:0]                release_bank,
  output logic [SRC_W-1:0]                  release_source,
  output logic [SEQ_W-1:0]                  release_seq,
  output logic [PAGE_W-1:0]                 release_page,
  output logic [LEN_W-1:0]                  release_len
);

  localparam int MACRO_W = WINDOW_W - 2;
  localparam int ENTRY_W = 32;
  localparam int SPARE_W = ENTRY_W - PLANE_W - PAGE_W - LEN_W;

  // write register
  logic                    write_valid;
  logic                    write_forced;
  logic [MACRO_W-1:0]      write_macro;
  logic [6:0]              write_address;
  logic                    write_half;
  logic [ENTRY_W-1:0]      write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_forced <= 1'b0;
    end else begin
      write_valid <= write;
      write_forced <= write && write_stale;
    end
  end

  // Slot k of a source lies in macro k mod (WINDOW/4), at row {source, top bit of k}, in the half
  // given by the bit below the top.
  always_ff @(posedge clk) begin
    if (write) begin
      write_macro <= write_slot[MACRO_W-1:0];
      write_address <= {write_source, write_slot[WINDOW_W-1]};
      write_half <= write_slot[WINDOW_W-2];
      write_entry <= {write_bank, write_page, write_len, SPARE_W'(0)};
    end
  end

  // release address stage
  // The grant is registered as it stands and the source's expected number, already advanced, is
  // read back here, which keeps that read out of the arbiter's cycle. A release granted to the
  // source under classification takes its number from the classification instead, because that
  // arrival may have moved the expected number in the same edge.
  logic                    address_valid;
  logic [SRC_W-1:0]        address_source;
  logic [WINDOW_W-1:0]     address_slot;
  logic [SEQ_W-1:0]        address_seq;
  logic [PLANE_W-1:0]      address_bank;
  logic                    address_own;
  logic [SEQ_W-1:0]        address_own_seq;

  always_ff @(posedge clk) begin
    if (!rst_n)
      address_valid <= 1'b0;
    else
      address_valid <= |grant;
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      address_select <= grant;
      address_bank <= grant_bank;
      address_own <= grant_own;
      address_own_seq <= own_expected;
    end
  end

  always_comb begin
    address_source = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (address_select[s])
        address_source = address_source | SRC_W'(s);
    end
  end

  assign address_seq = address_own ? address_own_seq : address_expected - 1'b1;
  assign address_slot = address_seq[WINDOW_W-1:0];

  // slot macros
  // A stale slot is read at the edge that writes the new frame over it, which returns the old row.
  // The release has the read port otherwise, and the walk reads a row of every macro in a cycle
  // that neither of them uses.
  logic [SLOT_MACROS-1:0]  read_release;
  logic [SLOT_MACROS-1:0]  read_forced;
  logic [SLOT_MACROS-1:0][6:0] read_address;
  logic [63:0]             write_mask;

  assign write_mask = write_half ? {{ENTRY_W{1'b1}}, {ENTRY_W{1'b0}}} : {{ENTRY_W{1'b0}}, {ENTRY_W{1'b1}}};
  assign read_free = !address_valid && !write_forced;

  for (genvar m = 0; m < SLOT_MACROS; m++) begin : g_slot
    assign read_release[m] = address_valid && address_slot[MACRO_W-1:0] == MACRO_W'(m);
    assign read_forced[m] = write_forced && write_macro == MACRO_W'(m);

    always_comb begin
      if (read_forced[m])
        read_address[m] = write_address;
      else if (read_release[m])
        read_address[m] = {address_source, address_slot[WINDOW_W-1]};
      else
        read_address[m] = {walk_source, walk_row};
    end

    fsa_regfile_128x64 u_slot (
      .clk   (clk),
      .wen   (write_valid && write_macro == MACRO_W'(m)),
      .waddr (write_address),
      .wdata ({write_entry, write_entry}),
      .wmask (write_mask),
      .ren   (read_release[m] || read_forced[m] || walk_read),
      .raddr (read_address[m]),
      .rdata (slot_rows[m])
    );
  end

  // read-out stage
  logic [MACRO_W-1:0]      readout_macro;
  logic                    readout_half;
  logic [63:0]             readout_row;
  logic [ENTRY_W-1:0]      readout_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      readout_valid <= 1'b0;
    else
      readout_valid <= write_forced;
  end

  always_ff @(posedge clk) begin
    if (write_forced) begin
      readout_macro <= write_macro;
      readout_half <= write_half;
    end
  end

  assign readout_row = slot_rows[readout_macro];
  assign readout_entry = readout_half ? readout_row[63:32] : readout_row[31:0];
  assign {readout_bank, readout_page} = readout_entry[ENTRY_W-1 -: PLANE_W+PAGE_W];

  // data stage
  logic [MACRO_W-1:0]      data_macro;
  logic                    data_half;
  logic [63:0]             data_row;
  logic [ENTRY_W-1:0]      data_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= address_valid;
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      release_source <= address_source;
      release_seq <= address_seq;
      release_bank <= address_bank;
      data_macro <= address_slot[MACRO_W-1:0];
      data_half <= address_slot[WINDOW_W-2];
    end
  end

  assign data_row = slot_rows[data_macro];
  assign data_entry = data_half ? data_row[63:32] : data_row[31:0];
  assign release_page = data_entry[ENTRY_W-PLANE_W-1 -: PAGE_W];
  assign release_len = data_entry[ENTRY_W-PLANE_W-PAGE_W-1 -: LEN_W];

  // invariants
  read_port_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (read_release & read_forced) == '0 && !(walk_read && !read_free));
  readout_spare_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    readout_valid |-> readout_entry[SPARE_W-1:0] == '0);
  bank_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_valid |-> data_entry[ENTRY_W-1 -: PLANE_W] == release_bank && data_entry[SPARE_W-1:0] == '0);

endmodule
