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
  input  logic [PAGE_W-1:0]      rel_page,
  input  logic [LEN_W-1:0]       rel_len,
  output logic                   rel_credit,
  input  logic                   rel_drop,
  input  logic [PAGE_W-1:0]      rel_drop_page,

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

  logic                   reset_n;

  logic                   link_valid;
  logic                   link_first;
  logic                   link_last;
  logic [BEAT_W-1:0]      link_data;
  logic [SRC_W-1:0]       link_src;
  logic [SEQ_W-1:0]       link_seq;
  logic [LEN_W-1:0]       link_len;
  logic                   link_restart;

  logic                   release_valid;
  logic [PAGE_W-1:0]      release_page;
  logic [LEN_W-1:0]       release_len;
  logic                   drop_valid;
  logic [PAGE_W-1:0]      drop_first;

  logic                   pop;

  logic                   config_valid;
  logic                   config_write;
  logic [CFG_INDEX_W-1:0] config_index;
  logic [CFG_DATA_W-1:0]  config_data;

  logic                   next_valid;
  logic [PAGE_W-1:0]      next_page;
  logic                   page_take;
  logic                   chain_write;
  logic [PAGE_W-1:0]      chain_page;
  logic [PAGE_W-1:0]      chain_next;
  logic                   chain_end;
  logic [PAGE_W-1:0]      chain_end_page;
  logic [7:0]             free_count;

  logic                   write_pending;
  logic                   write_urgent;
  logic [ROW_ADDR_W-1:0]  write_address;
  logic [ROW_W-1:0]       write_data;
  logic [LANES*8-1:0]     write_check;
  logic                   write_now;
  logic [1:0]             inject;

  logic                   command_valid;
  logic [PAGE_W-1:0]      command_page;
  logic [7:0]             command_count;
  logic [1:0]             command_tail;
  logic                   command_take;

  logic                   read_want;
  logic                   read_space;
  logic                   read_request;
  logic                   read_now;
  logic [ROW_ADDR_W-1:0]  read_address;
  logic [3:1]             read_slots;
  logic [PAGE_W-1:0]      link_page;
  logic [PAGE_W-1:0]      link_next;
  logic                   read_return;
  logic [PAGE_W-1:0]      read_return_page;
  logic [PAGE_W-1:0]      drop_page;
  logic [PAGE_W-1:0]      drop_next;
  logic                   drop_return;
  logic [PAGE_W-1:0]      drop_return_page;
  logic                   return_valid;
  logic [PAGE_W-1:0]      return_page;

  logic                   macro_enable;
  logic [ROW_ADDR_W-1:0]  macro_address;
  logic [ROW_W-1:0]       macro_data;
  logic [LANES*8-1:0]     macro_check;

  // chains are stitched after synthesis
  assign scan_out = 1'b0;

  // input registers
  // The link opens with pl_ready, a cycle after the bank's own reset ends.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      release_valid <= 1'b0;
      drop_valid <= 1'b0;
      pop <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      link_valid <= pl_valid && pl_ready;
      release_valid <= rel_valid;
      drop_valid <= rel_drop;
      pop <= rd_pop;
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_first <= pl_first;
    link_last <= pl_last;
    link_data <= pl_data;
    link_src <= pl_src;
    link_seq <= pl_seq;
    link_len <= pl_len;
    link_restart <= pl_restart;
    release_page <= rel_page;
    release_len <= rel_len;
    drop_first <= rel_drop_page;
    config_write <= cfg_write;
    config_index <= cfg_addr;
    config_data <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      pl_ready <= 1'b0;
    else
      pl_ready <= 1'b1;
  end

  // link receiver and row assembly
  fsa_bank_assembly u_assembly (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .link_valid    (link_valid),
    .link_first    (link_first),
    .link_last     (link_last),
    .link_data     (link_data),
    .link_src      (link_src),
    .link_seq      (link_seq),
    .link_len      (link_len),
    .link_restart  (link_restart),
    .next_valid    (next_valid),
    .next_page     (next_page),
    .page_take     (page_take),
    .chain_write   (chain_write),
    .chain_page    (chain_page),
    .chain_next    (chain_next),
    .chain_end     (chain_end),
    .chain_end_page (chain_end_page),
    .write_pending (write_pending),
    .write_urgent  (write_urgent),
    .write_address (write_address),
    .write_data    (write_data),
    .write_check   (write_check),
    .write_now     (write_now),
    .inject        (inject),
    .arr_valid     (arr_valid),
    .arr_src       (arr_src),
    .arr_seq       (arr_seq),
    .arr_page      (arr_page),
    .arr_len       (arr_len),
    .arr_restart   (arr_restart)
  );

  // free map and credits
  fsa_bank_page_map u_page_map (
    .clk          (clk),
    .reset_n      (reset_n),
    .take         (page_take),
    .next_valid   (next_valid),
    .next_page    (next_page),
    .return_valid (return_valid),
    .return_page  (return_page),
    .free_count   (free_count),
    .credit       (pl_credit)
  );

  fsa_bank_link_table u_link_table (
    .clk          (clk),
    .reset_n      (reset_n),
    .write_enable (chain_write | chain_end),
    .write_page   (chain_end ? chain_end_page : chain_page),
    .write_next   (chain_end ? chain_end_page : chain_next),
    .read_page    (link_page),
    .read_next    (link_next),
    .drop_page    (drop_page),
    .drop_next    (drop_next)
  );

  // release commands
  fsa_bank_release_queue u_release_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (release_valid),
    .push_page  (release_page),
    .push_len   (release_len),
    .take       (command_take),
    .head_valid (command_valid),
    .head_page  (command_page),
    .head_count (command_count),
    .head_tail  (command_tail),
    .credit     (rel_credit)
  );

  fsa_bank_sequencer u_sequencer (
    .clk           (clk),
    .reset_n       (reset_n),
    .command_valid (command_valid),
    .command_page  (command_page),
    .command_count (command_count),
    .command_tail  (command_tail),
    .command_take  (command_take),
    .read_want     (read_want),
    .read_address  (read_address),
    .read_slots    (read_slots),
    .read_now      (read_now),
    .link_page     (link_page),
    .link_next     (link_next),
    .return_valid  (read_return),
    .return_page   (read_return_page)
  );

  // drop commands, walked apart from the reads so a stalled read fifo never holds them
  fsa_bank_drop_walker u_drop_walker (
    .clk          (clk),
    .reset_n      (reset_n),
    .push         (drop_valid),
    .push_page    (drop_first),
    .link_page    (drop_page),
    .link_next    (drop_next),
    .return_busy  (read_return),
    .return_valid (drop_return),
    .return_page  (drop_return_page)
  );

  // one page return per cycle, the sequencer's first
  assign return_valid = read_return | drop_return;
  assign return_page = read_return ? read_return_page : drop_return_page;

  // one macro access per cycle, a row write or a row read
  assign read_request = read_want & read_space;
  assign write_now = write_pending & (write_urgent | ~read_request);
  assign read_now = read_request & ~write_now;
  assign macro_enable = write_now | read_now;
  assign macro_address = write_now ? write_address : read_address;

  fsa_sram_256x128 u_data0 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (write_now),
    .addr  (macro_address),
    .wdata (write_data[127:0]),
    .rdata (macro_data[127:0])
  );

  fsa_sram_256x128 u_data1 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (write_now),
    .addr  (macro_address),
    .wdata (write_data[255:128]),
    .rdata (macro_data[255:128])
  );

  fsa_sram_256x128 u_data2 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (write_now),
    .addr  (macro_address),
    .wdata (write_data[383:256]),
    .rdata (macro_data[383:256])
  );

  fsa_sram_256x128 u_data3 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (write_now),
    .addr  (macro_address),
    .wdata (write_data[511:384]),
    .rdata (macro_data[511:384])
  );

  fsa_sram_256x64 u_check (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (write_now),
    .addr  (macro_address),
    .wdata (write_check),
    .rdata (macro_check)
  );

  // ecc decode and read fifo
  fsa_bank_read_pipe u_read_pipe (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .read_now    (read_now),
    .read_slots  (read_slots),
    .read_space  (read_space),
    .macro_data  (macro_data),
    .macro_check (macro_check),
    .pop         (pop),
    .rd_avail    (rd_avail),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_err      (rd_err),
    .event_pulse (cfg_event)
  );

  fsa_bank_config u_config (
    .clk         (clk),
    .reset_n     (reset_n),
    .request     (config_valid),
    .write       (config_write),
    .index       (config_index),
    .write_data  (config_data),
    .event_pulse (cfg_event),
    .row_written (write_now),
    .free_count  (free_count),
    .inject      (inject),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );

endmodule
