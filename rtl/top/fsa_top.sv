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

  localparam int REORDER = PLANES;

  // resets
  logic                                reset_sync_n;
  logic                                top_rst_n;
  logic [PLANES-1:0]                   bank_rst_n;
  logic                                reorder_rst_n;

  // timebase
  logic                                tick;
  logic [TIME_W-1:0]                   now;
  logic                                timebase_from_ts;
  logic                                reorder_tick;

  // bank to reorder
  logic [PLANES-1:0]                   arr_valid;
  logic [SRC_W-1:0]                    arr_src [PLANES];
  logic [SEQ_W-1:0]                    arr_seq [PLANES];
  logic [PAGE_W-1:0]                   arr_page [PLANES];
  logic [LEN_W-1:0]                    arr_len [PLANES];
  logic [PLANES-1:0]                   arr_restart;

  // reorder to bank
  logic [PLANES-1:0]                   rel_valid;
  logic [PLANES-1:0]                   rel_drop;
  logic [PAGE_W-1:0]                   rel_page [PLANES];
  logic [LEN_W-1:0]                    rel_len [PLANES];
  logic [PLANES-1:0]                   rel_credit;
  logic [PAGE_W-1:0]                   rel_drop_page [PLANES];

  // read buses and order
  logic [PLANES-1:0]                   rd_avail;
  logic [PLANES-1:0]                   rd_pop;
  logic [PLANES-1:0]                   rd_valid;
  logic [ROW_W-1:0]                    rd_data [PLANES];
  logic [PLANES-1:0]                   rd_err;
  logic                                ord_valid;
  logic [1:0]                          ord_bank;
  logic [SRC_W-1:0]                    ord_src;
  logic [SEQ_W-1:0]                    ord_seq;
  logic [LEN_W-1:0]                    ord_len;
  logic [PLANES-1:0]                   ord_credit;
  logic                                ord_hold;

  // configuration
  logic                                cfg_request;
  logic [1:0]                          cfg_kind;
  logic [CFG_ADDR_W-1:0]               cfg_address;
  logic [CFG_DATA_W-1:0]               cfg_data;
  logic                                cfg_done;
  logic [CFG_DATA_W-1:0]               cfg_result;
  logic                                spray_settled;
  logic [PLANES-1:0]                   plane_enable;
  logic [TIME_W-1:0]                   flowlet_gap;
  logic [3:0]                          backlog_shift;
  logic [PLANES:0]                     part_valid;
  logic                                part_write;
  logic [CFG_INDEX_W-1:0]              part_index;
  logic [CFG_DATA_W-1:0]               part_wdata;
  logic [PLANES:0]                     part_ack;
  logic [PLANES:0][CFG_DATA_W-1:0]     part_rdata;
  logic [PLANES-1:0][BANK_EVENTS-1:0]  bank_event;
  logic [REORDER_EVENTS-1:0]           reorder_event;

  // core reset, then one register per partition
  fsa_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= reset_sync_n;
    bank_rst_n <= {PLANES{top_rst_n}};
    reorder_rst_n <= top_rst_n;
  end

  // timebase
  fsa_timebase u_timebase (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .ts_clk      (ts_clk),
    .ts_rst_n    (ts_rst_n),
    .tick        (tick),
    .now         (now),
    .from_ts_clk (timebase_from_ts)
  );

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      reorder_tick <= 1'b0;
    end else begin
      reorder_tick <= tick;
    end
  end

  // spray engine
  fsa_spray u_spray (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .dsc_valid     (tm_dsc_valid),
    .dsc_ready     (tm_dsc_ready),
    .dsc_kind      (tm_dsc_kind),
    .dsc_hash      (tm_dsc_hash),
    .dsc_dest      (tm_dsc_dest),
    .dsc_len       (tm_dsc_len),
    .dsc_tag       (tm_dsc_tag),
    .spr_valid     (tm_spr_valid),
    .spr_kind      (tm_spr_kind),
    .spr_plane     (tm_spr_plane),
    .spr_seq       (tm_spr_seq),
    .spr_restart   (tm_spr_restart),
    .spr_tag       (tm_spr_tag),
    .backlog       ({tm_backlog3, tm_backlog2, tm_backlog1, tm_backlog0}),
    .now           (now),
    .plane_enable  (plane_enable),
    .flowlet_gap   (flowlet_gap),
    .backlog_shift (backlog_shift),
    .cfg_request   (cfg_request),
    .cfg_kind      (cfg_kind),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .cfg_done      (cfg_done),
    .cfg_result    (cfg_result),
    .settled       (spray_settled)
  );

  // configuration decode
  fsa_config u_config (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .request          (cfg_request),
    .kind             (cfg_kind),
    .address          (cfg_address),
    .write_data       (cfg_data),
    .done             (cfg_done),
    .result           (cfg_result),
    .spray_settled    (spray_settled),
    .plane_enable     (plane_enable),
    .flowlet_gap      (flowlet_gap),
    .backlog_shift    (backlog_shift),
    .timebase_from_ts (timebase_from_ts),
    .part_valid       (part_valid),
    .part_write       (part_write),
    .part_index       (part_index),
    .part_wdata       (part_wdata),
    .part_ack         (part_ack),
    .part_rdata       (part_rdata),
    .bank_event       (bank_event),
    .reorder_event    (reorder_event),
    .irq              (tm_irq)
  );

  // egress merge
  fsa_merge u_merge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .rd_avail   (rd_avail),
    .rd_pop     (rd_pop),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_err     (rd_err),
    .ord_valid  (ord_valid),
    .ord_bank   (ord_bank),
    .ord_src    (ord_src),
    .ord_seq    (ord_seq),
    .ord_len    (ord_len),
    .ord_credit (ord_credit),
    .ord_hold   (ord_hold),
    .eg_valid   (tm_eg_valid),
    .eg_ready   (tm_eg_ready),
    .eg_data    (tm_eg_data),
    .eg_first   (tm_eg_first),
    .eg_last    (tm_eg_last),
    .eg_src     (tm_eg_src),
    .eg_seq     (tm_eg_seq),
    .eg_len     (tm_eg_len),
    .eg_err     (tm_eg_err)
  );

  // bank 0
  fsa_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2]),
    .pl_valid        (pl0_valid),
    .pl_first        (pl0_first),
    .pl_last         (pl0_last),
    .pl_data         (pl0_data),
    .pl_src          (pl0_src),
    .pl_seq          (pl0_seq),
    .pl_len          (pl0_len),
    .pl_restart      (pl0_restart),
    .pl_ready        (pl0_ready),
    .pl_credit       (pl0_credit),
    .arr_valid       (arr_valid[0]),
    .arr_src         (arr_src[0]),
    .arr_seq         (arr_seq[0]),
    .arr_page        (arr_page[0]),
    .arr_len         (arr_len[0]),
    .arr_restart     (arr_restart[0]),
    .rel_valid       (rel_valid[0]),
    .rel_page        (rel_page[0]),
    .rel_len         (rel_len[0]),
    .rel_credit      (rel_credit[0]),
    .rel_drop        (rel_drop[0]),
    .rel_drop_page   (rel_drop_page[0]),
    .rd_avail        (rd_avail[0]),
    .rd_pop          (rd_pop[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .rd_err          (rd_err[0]),
    .cfg_valid       (part_valid[0]),
    .cfg_write       (part_write),
    .cfg_addr        (part_index),
    .cfg_wdata       (part_wdata),
    .cfg_ack         (part_ack[0]),
    .cfg_rdata       (part_rdata[0]),
    .cfg_event       (bank_event[0])
  );

  // bank 1
  fsa_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .pl_valid        (pl1_valid),
    .pl_first        (pl1_first),
    .pl_last         (pl1_last),
    .pl_data         (pl1_data),
    .pl_src          (pl1_src),
    .pl_seq          (pl1_seq),
    .pl_len          (pl1_len),
    .pl_restart      (pl1_restart),
    .pl_ready        (pl1_ready),
    .pl_credit       (pl1_credit),
    .arr_valid       (arr_valid[1]),
    .arr_src         (arr_src[1]),
    .arr_seq         (arr_seq[1]),
    .arr_page        (arr_page[1]),
    .arr_len         (arr_len[1]),
    .arr_restart     (arr_restart[1]),
    .rel_valid       (rel_valid[1]),
    .rel_page        (rel_page[1]),
    .rel_len         (rel_len[1]),
    .rel_credit      (rel_credit[1]),
    .rel_drop        (rel_drop[1]),
    .rel_drop_page   (rel_drop_page[1]),
    .rd_avail        (rd_avail[1]),
    .rd_pop          (rd_pop[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .rd_err          (rd_err[1]),
    .cfg_valid       (part_valid[1]),
    .cfg_write       (part_write),
    .cfg_addr        (part_index),
    .cfg_wdata       (part_wdata),
    .cfg_ack         (part_ack[1]),
    .cfg_rdata       (part_rdata[1]),
    .cfg_event       (bank_event[1])
  );

  // bank 2
  fsa_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4]),
    .scan_out        (scan_out[4]),
    .pl_valid        (pl2_valid),
    .pl_first        (pl2_first),
    .pl_last         (pl2_last),
    .pl_data         (pl2_data),
    .pl_src          (pl2_src),
    .pl_seq          (pl2_seq),
    .pl_len          (pl2_len),
    .pl_restart      (pl2_restart),
    .pl_ready        (pl2_ready),
    .pl_credit       (pl2_credit),
    .arr_valid       (arr_valid[2]),
    .arr_src         (arr_src[2]),
    .arr_seq         (arr_seq[2]),
    .arr_page        (arr_page[2]),
    .arr_len         (arr_len[2]),
    .arr_restart     (arr_restart[2]),
    .rel_valid       (rel_valid[2]),
    .rel_page        (rel_page[2]),
    .rel_len         (rel_len[2]),
    .rel_credit      (rel_credit[2]),
    .rel_drop        (rel_drop[2]),
    .rel_drop_page   (rel_drop_page[2]),
    .rd_avail        (rd_avail[2]),
    .rd_pop          (rd_pop[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .rd_err          (rd_err[2]),
    .cfg_valid       (part_valid[2]),
    .cfg_write       (part_write),
    .cfg_addr        (part_index),
    .cfg_wdata       (part_wdata),
    .cfg_ack         (part_ack[2]),
    .cfg_rdata       (part_rdata[2]),
    .cfg_event       (bank_event[2])
  );

  // bank 3
  fsa_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5]),
    .scan_out        (scan_out[5]),
    .pl_valid        (pl3_valid),
    .pl_first        (pl3_first),
    .pl_last         (pl3_last),
    .pl_data         (pl3_data),
    .pl_src          (pl3_src),
    .pl_seq          (pl3_seq),
    .pl_len          (pl3_len),
    .pl_restart      (pl3_restart),
    .pl_ready        (pl3_ready),
    .pl_credit       (pl3_credit),
    .arr_valid       (arr_valid[3]),
    .arr_src         (arr_src[3]),
    .arr_seq         (arr_seq[3]),
    .arr_page        (arr_page[3]),
    .arr_len         (arr_len[3]),
    .arr_restart     (arr_restart[3]),
    .rel_valid       (rel_valid[3]),
    .rel_page        (rel_page[3]),
    .rel_len         (rel_len[3]),
    .rel_credit      (rel_credit[3]),
    .rel_drop        (rel_drop[3]),
    .rel_drop_page   (rel_drop_page[3]),
    .rd_avail        (rd_avail[3]),
    .rd_pop          (rd_pop[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .rd_err          (rd_err[3]),
    .cfg_valid       (part_valid[3]),
    .cfg_write       (part_write),
    .cfg_addr        (part_index),
    .cfg_wdata       (part_wdata),
    .cfg_ack         (part_ack[3]),
    .cfg_rdata       (part_rdata[3]),
    .cfg_event       (bank_event[3])
  );

  // reorder engine
  fsa_reorder u_reorder (
    .clk              (clk),
    .rst_n            (reorder_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6]),
    .scan_out         (scan_out[6]),
    .arr0_valid       (arr_valid[0]),
    .arr0_src         (arr_src[0]),
    .arr0_seq         (arr_seq[0]),
    .arr0_page        (arr_page[0]),
    .arr0_len         (arr_len[0]),
    .arr0_restart     (arr_restart[0]),
    .arr1_valid       (arr_valid[1]),
    .arr1_src         (arr_src[1]),
    .arr1_seq         (arr_seq[1]),
    .arr1_page        (arr_page[1]),
    .arr1_len         (arr_len[1]),
    .arr1_restart     (arr_restart[1]),
    .arr2_valid       (arr_valid[2]),
    .arr2_src         (arr_src[2]),
    .arr2_seq         (arr_seq[2]),
    .arr2_page        (arr_page[2]),
    .arr2_len         (arr_len[2]),
    .arr2_restart     (arr_restart[2]),
    .arr3_valid       (arr_valid[3]),
    .arr3_src         (arr_src[3]),
    .arr3_seq         (arr_seq[3]),
    .arr3_page        (arr_page[3]),
    .arr3_len         (arr_len[3]),
    .arr3_restart     (arr_restart[3]),
    .rel0_valid       (rel_valid[0]),
    .rel0_page        (rel_page[0]),
    .rel0_len         (rel_len[0]),
    .rel0_credit      (rel_credit[0]),
    .rel0_drop        (rel_drop[0]),
    .rel0_drop_page   (rel_drop_page[0]),
    .rel1_valid       (rel_valid[1]),
    .rel1_page        (rel_page[1]),
    .rel1_len         (rel_len[1]),
    .rel1_credit      (rel_credit[1]),
    .rel1_drop        (rel_drop[1]),
    .rel1_drop_page   (rel_drop_page[1]),
    .rel2_valid       (rel_valid[2]),
    .rel2_page        (rel_page[2]),
    .rel2_len         (rel_len[2]),
    .rel2_credit      (rel_credit[2]),
    .rel2_drop        (rel_drop[2]),
    .rel2_drop_page   (rel_drop_page[2]),
    .rel3_valid       (rel_valid[3]),
    .rel3_page        (rel_page[3]),
    .rel3_len         (rel_len[3]),
    .rel3_credit      (rel_credit[3]),
    .rel3_drop        (rel_drop[3]),
    .rel3_drop_page   (rel_drop_page[3]),
    .ord_valid        (ord_valid),
    .ord_bank         (ord_bank),
    .ord_src          (ord_src),
    .ord_seq          (ord_seq),
    .ord_len          (ord_len),
    .ord_credit       (ord_credit),
    .ord_hold         (ord_hold),
    .cfg_valid        (part_valid[REORDER]),
    .cfg_write        (part_write),
    .cfg_addr         (part_index),
    .cfg_wdata        (part_wdata),
    .cfg_tick         (reorder_tick),
    .cfg_ack          (part_ack[REORDER]),
    .cfg_rdata        (part_rdata[REORDER]),
    .cfg_event        (reorder_event)
  );

  // chains 0 and 1 are the top's own, stitched after synthesis
  assign scan_out[1:0] = 2'b00;

endmodule
