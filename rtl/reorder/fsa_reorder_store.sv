module fsa_reorder_store
  import fsa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // slot write from classification
  input  logic                              write,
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

  // restart walk
  input  logic                              walk_read,
  input  logic [SRC_W-1:0]                  walk_source,
  input  logic                              walk_row,
  output logic [SLOT_MACROS-1:0][63:0]      slot_rows,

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
  logic [MACRO_W-1:0]      write_macro;
  logic [6:0]              write_address;
  logic                    write_half;
  logic [ENTRY_W-1:0]      write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write;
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
  logic [6:0]              read_address;
  logic [SLOT_MACROS-1:0]  read_enable;
  logic [63:0]             write_mask;

  assign read_address = walk_read ? {walk_source, walk_row} : {address_source, address_slot[WINDOW_W-1]};
  assign write_mask = write_half ? {{ENTRY_W{1'b1}}, {ENTRY_W{1'b0}}} : {{ENTRY_W{1'b0}}, {ENTRY_W{1'b1}}};

  for (genvar m = 0; m < SLOT_MACROS; m++) begin : g_slot
    assign read_enable[m] = walk_read || (address_valid && address_slot[MACRO_W-1:0] == MACRO_W'(m));

    fsa_regfile_128x64 u_slot (
      .clk   (clk),
      .wen   (write_valid && write_macro == MACRO_W'(m)),
      .waddr (write_address),
      .wdata ({write_entry, write_entry}),
      .wmask (write_mask),
      .ren   (read_enable[m]),
      .raddr (read_address),
      .rdata (slot_rows[m])
    );
  end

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
    !(walk_read && address_valid));
  bank_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_valid |-> data_entry[ENTRY_W-1 -: PLANE_W] == release_bank && data_entry[SPARE_W-1:0] == '0);

endmodule
