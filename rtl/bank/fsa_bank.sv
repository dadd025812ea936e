module fsa_bank
  import fsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out,

  // plane link
  input  logic                   pl_valid,
  input  logic                   pl_first,
  input  logic                   pl_last,
  input  logic [BEAT_W-1:0]      pl_data,
  input  logic [SRC_W-1:0]       pl_src,
  input  logic [SEQ_W-1:0]       pl_seq,
  input  logic [LEN_W-1:0]       pl_len,
  input  logic                   pl_restart,
  output logic                   pl_ready,
  output logic                   pl_credit,

  // arrivals to reorder
  output logic                   arr_valid,
  output logic [SRC_W-1:0]       arr_src,
  output logic [SEQ_W-1:0]       arr_seq,
  output logic [PAGE_W-1:0]      arr_page,
  output logic [LEN_W-1:0]       arr_len,
  output logic                   arr_restart,

  // release and drop commands
  input  logic                   rel_valid,
  input  logic                   rel_drop,
  input  logic [PAGE_W-1:0]      rel_page,
  input  logic [LEN_W-1:0]       rel_len,
  output logic                   rel_credit,

  // read bus to merge
  output logic                   rd_avail,
  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [ROW_W-1:0]       rd_data,
  output logic                   rd_err,

  // configuration
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [CFG_INDEX_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0]  cfg_wdata,
  output logic                   cfg_ack,
  output logic [CFG_DATA_W-1:0]  cfg_rdata,
  output logic [BANK_EVENTS-1:0] cfg_event
);

endmodule
