module fsa_reorder
  import fsa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_in,
  output logic                      scan_out,

  // arrivals from banks
  input  logic                      arr0_valid,
  input  logic [SRC_W-1:0]          arr0_src,
  input  logic [SEQ_W-1:0]          arr0_seq,
  input  logic [PAGE_W-1:0]         arr0_page,
  input  logic [LEN_W-1:0]          arr0_len,
  input  logic                      arr0_restart,
  input  logic                      arr1_valid,
  input  logic [SRC_W-1:0]          arr1_src,
  input  logic [SEQ_W-1:0]          arr1_seq,
  input  logic [PAGE_W-1:0]         arr1_page,
  input  logic [LEN_W-1:0]          arr1_len,
  input  logic                      arr1_restart,
  input  logic                      arr2_valid,
  input  logic [SRC_W-1:0]          arr2_src,
  input  logic [SEQ_W-1:0]          arr2_seq,
  input  logic [PAGE_W-1:0]         arr2_page,
  input  logic [LEN_W-1:0]          arr2_len,
  input  logic                      arr2_restart,
  input  logic                      arr3_valid,
  input  logic [SRC_W-1:0]          arr3_src,
  input  logic [SEQ_W-1:0]          arr3_seq,
  input  logic [PAGE_W-1:0]         arr3_page,
  input  logic [LEN_W-1:0]          arr3_len,
  input  logic                      arr3_restart,

  // release and drop commands to banks
  output logic                      rel0_valid,
  output logic                      rel0_drop,
  output logic [PAGE_W-1:0]         rel0_page,
  output logic [LEN_W-1:0]          rel0_len,
  input  logic                      rel0_credit,
  output logic                      rel1_valid,
  output logic                      rel1_drop,
  output logic [PAGE_W-1:0]         rel1_page,
  output logic [LEN_W-1:0]          rel1_len,
  input  logic                      rel1_credit,
  output logic                      rel2_valid,
  output logic                      rel2_drop,
  output logic [PAGE_W-1:0]         rel2_page,
  output logic [LEN_W-1:0]          rel2_len,
  input  logic                      rel2_credit,
  output logic                      rel3_valid,
  output logic                      rel3_drop,
  output logic [PAGE_W-1:0]         rel3_page,
  output logic [LEN_W-1:0]          rel3_len,
  input  logic                      rel3_credit,

  // release order to merge
  output logic                      ord_valid,
  output logic [1:0]                ord_bank,
  output logic [SRC_W-1:0]          ord_src,
  output logic [SEQ_W-1:0]          ord_seq,
  output logic [LEN_W-1:0]          ord_len,
  input  logic [PLANES-1:0]         ord_credit,
  input  logic                      ord_hold,

  // configuration
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [CFG_INDEX_W-1:0]    cfg_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_wdata,
  input  logic                      cfg_tick,
  output logic                      cfg_ack,
  output logic [CFG_DATA_W-1:0]     cfg_rdata,
  output logic [REORDER_EVENTS-1:0] cfg_event
);

endmodule
