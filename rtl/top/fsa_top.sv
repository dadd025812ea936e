module fsa_top
  import fsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ts_clk,
  input  logic                   ts_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // descriptors and configuration packets
  input  logic                    tm_dsc_valid,
  output logic                    tm_dsc_ready,
  input  logic [1:0]              tm_dsc_kind,
  input  logic [HASH_W-1:0]       tm_dsc_hash,
  input  logic [SRC_W-1:0]        tm_dsc_dest,
  input  logic [LEN_W-1:0]        tm_dsc_len,
  input  logic [TAG_W-1:0]        tm_dsc_tag,

  // spray results and read data
  output logic                    tm_spr_valid,
  output logic [1:0]              tm_spr_kind,
  output logic [PLANE_W-1:0]      tm_spr_plane,
  output logic [SEQ_W-1:0]        tm_spr_seq,
  output logic                    tm_spr_restart,
  output logic [TAG_W-1:0]        tm_spr_tag,

  // plane backlog
  input  logic [BACKLOG_W-1:0]    tm_backlog0,
  input  logic [BACKLOG_W-1:0]    tm_backlog1,
  input  logic [BACKLOG_W-1:0]    tm_backlog2,
  input  logic [BACKLOG_W-1:0]    tm_backlog3,

  // egress frames
  output logic                    tm_eg_valid,
  input  logic                    tm_eg_ready,
  output logic [ROW_W-1:0]        tm_eg_data,
  output logic                    tm_eg_first,
  output logic                    tm_eg_last,
  output logic [SRC_W-1:0]        tm_eg_src,
  output logic [SEQ_W-1:0]        tm_eg_seq,
  output logic [LEN_W-1:0]        tm_eg_len,
  output logic                    tm_eg_err,

  // interrupt
  output logic                    tm_irq,

  // plane link 0
  input  logic                    pl0_valid,
  input  logic                    pl0_first,
  input  logic                    pl0_last,
  input  logic [BEAT_W-1:0]       pl0_data,
  input  logic [SRC_W-1:0]        pl0_src,
  input  logic [SEQ_W-1:0]        pl0_seq,
  input  logic [LEN_W-1:0]        pl0_len,
  input  logic                    pl0_restart,
  output logic                    pl0_credit,
  output logic                    pl0_ready,

  // plane link 1
  input  logic                    pl1_valid,
  input  logic                    pl1_first,
  input  logic                    pl1_last,
  input  logic [BEAT_W-1:0]       pl1_data,
  input  logic [SRC_W-1:0]        pl1_src,
  input  logic [SEQ_W-1:0]        pl1_seq,
  input  logic [LEN_W-1:0]        pl1_len,
  input  logic                    pl1_restart,
  output logic                    pl1_credit,
  output logic                    pl1_ready,

  // plane link 2
  input  logic                    pl2_valid,
  input  logic                    pl2_first,
  input  logic                    pl2_last,
  input  logic [BEAT_W-1:0]       pl2_data,
  input  logic [SRC_W-1:0]        pl2_src,
  input  logic [SEQ_W-1:0]        pl2_seq,
  input  logic [LEN_W-1:0]        pl2_len,
  input  logic                    pl2_restart,
  output logic                    pl2_credit,
  output logic                    pl2_ready,

  // plane link 3
  input  logic                    pl3_valid,
  input  logic                    pl3_first,
  input  logic                    pl3_last,
  input  logic [BEAT_W-1:0]       pl3_data,
  input  logic [SRC_W-1:0]        pl3_src,
  input  logic [SEQ_W-1:0]        pl3_seq,
  input  logic [LEN_W-1:0]        pl3_len,
  input  logic                    pl3_restart,
  output logic                    pl3_credit,
  output logic                    pl3_ready
);

endmodule
