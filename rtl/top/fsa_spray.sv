module fsa_spray
  import fsa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // descriptors
  input  logic                             dsc_valid,
  output logic                             dsc_ready,
  input  logic [1:0]                       dsc_kind,
  input  logic [HASH_W-1:0]                dsc_hash,
  input  logic [SRC_W-1:0]                 dsc_dest,
  input  logic [LEN_W-1:0]                 dsc_len,
  input  logic [TAG_W-1:0]                 dsc_tag,

  // results
  output logic                             spr_valid,
  output logic [1:0]                       spr_kind,
  output logic [PLANE_W-1:0]               spr_plane,
  output logic [SEQ_W-1:0]                 spr_seq,
  output logic                             spr_restart,
  output logic [TAG_W-1:0]                 spr_tag,

  // plane state
  input  logic [PLANES-1:0][BACKLOG_W-1:0] backlog,
  input  logic [TIME_W-1:0]                now,
  input  logic [PLANES-1:0]                plane_enable,
  input  logic [TIME_W-1:0]                flowlet_gap,
  input  logic [3:0]                       backlog_shift,

  // configuration packets
  output logic                             cfg_request,
  output logic [1:0]                       cfg_kind,
  output logic [CFG_ADDR_W-1:0]            cfg_address,
  output logic [CFG_DATA_W-1:0]            cfg_data,
  input  logic                             cfg_done,
  input  logic [CFG_DATA_W-1:0]            cfg_result,
  output logic                             settled
);

  localparam int TABLE_ADDR_W = 7;
  localparam int ENTRY_W = 16;
  localparam int ENTRIES = 4;

  // intake
  logic                        ready;
  logic                        accept;
  logic                        drained;
  logic                        cfg_waiting;
  logic                        clearing;
  logic [TABLE_ADDR_W-1:0]     clear_row;
  logic                        intake_frame;
  logic [1:0]                  intake_kind;
  logic [FLOWLET_W-1:0]        intake_hash;
  logic [SRC_W-1:0]            intake_dest;
  logic [LEN_W-1:0]            intake_len;
  logic [TAG_W-1:0]            intake_tag;
  logic                        stall;

  // table sweep
  logic [5:0]                  sweep_wait;
  logic [TABLE_ADDR_W-1:0]     sweep_row;
  logic                        sweep_issue;
  logic                        sweep_lookup;
  logic [ENTRIES-1:0]          sweep_busy;
  logic [TIME_W-1:0]           sweep_bound;
  logic                        sweep_bound_wraps;
  logic [ENTRIES-1:0]          sweep_expired;
  logic                        sweep_choice;
  logic [ENTRIES-1:0]          sweep_choice_mask;
  logic                        sweep_write;
  logic [ENTRIES-1:0]          sweep_write_mask;

  // table read stage
  logic                        lookup_valid;
  logic [FLOWLET_W-1:0]        lookup_flowlet;
  logic [SRC_W-1:0]            lookup_dest;
  logic [LEN_W-1:0]            lookup_len;
  logic [TAG_W-1:0]            lookup_tag;
  logic [TIME_W-1:0]           lookup_time;
  logic                        lookup_hit_choice;
  logic                        lookup_hit_write;
  logic                        lookup_hit_written;
  logic [63:0]                 table_row;
  logic [ENTRY_W-1:0]          table_entry;
  logic                        entry_valid;
  logic [PLANE_W-1:0]          entry_plane;
  logic [TIME_W-1:0]           entry_time;
  logic [TIME_W-1:0]           entry_age;
  logic [TIME_W-1:0]           previous_age;
  logic [SEQ_W-1:0]            sequence_now;
  logic                        restart_now;

  // choice stage
  logic                        choice_valid;
  logic [FLOWLET_W-1:0]        choice_flowlet;
  logic [TAG_W-1:0]            choice_tag;
  logic [TIME_W-1:0]           choice_time;
  logic [SEQ_W-1:0]            choice_seq;
  logic                        choice_restart;
  logic                        choice_move_fixed;
  logic [PLANE_W-1:0]          choice_entry_plane;
  logic                        choice_hit_previous;
  logic                        choice_expired_previous;
  logic [PLANE_W-1:0]          chosen_plane;

  // table write stage and the write after it
  logic                        write_valid;
  logic [FLOWLET_W-1:0]        write_flowlet;
  logic [PLANE_W-1:0]          write_plane;
  logic [TIME_W-1:0]           write_time;
  logic [PLANE_W-1:0]          written_plane;
  logic [TIME_W-1:0]           written_time;

  // sequence numbers per destination
  logic [SEQ_W-1:0]            sequence_counter [SOURCES];
  logic [SOURCES-1:0]          first_pass;

  logic [PLANES-1:0][BACKLOG_W-1:0] backlog_sample;
  logic                        table_wen;
  logic [TABLE_ADDR_W-1:0]     table_waddr;
  logic [63:0]                 table_wdata;
  logic [63:0]                 table_wmask;

  // descriptor handshake
  // a configuration packet is taken into the intake register and waits there, with ready low,
  // until every earlier result has left, so ready never depends on the offered kind. Ready also
  // falls with the reset itself, so that no descriptor is taken at the edge that clears the
  // pipeline.
  assign drained = !intake_frame && !lookup_valid && !choice_valid;
  assign dsc_ready = ready && !stall && rst_n;
  assign accept = dsc_valid && dsc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      clearing <= 1'b1;
      clear_row <= '0;
      intake_frame <= 1'b0;
      cfg_waiting <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == '1) begin
          clearing <= 1'b0;
          ready <= 1'b1;
        end
      end else if (accept && dsc_kind != KIND_FRAME) begin
        ready <= 1'b0;
      end else if (cfg_done) begin
        ready <= 1'b1;
      end
      intake_frame <= accept && dsc_kind == KIND_FRAME;
      if (accept && dsc_kind != KIND_FRAME) begin
        cfg_waiting <= 1'b1;
      end else if (drained) begin
        cfg_waiting <= 1'b0;
      end
      cfg_request <= cfg_waiting && drained;
    end
  end

  // the fields hold until the next acceptance, so configuration reads them while busy
  always_ff @(posedge clk) begin
    if (accept) begin
      intake_kind <= dsc_kind;
      intake_hash <= dsc_hash[FLOWLET_W-1:0];
      intake_dest <= dsc_dest;
      intake_len <= dsc_len;
      intake_tag <= dsc_tag;
    end
  end

  assign cfg_kind = intake_kind;
  assign cfg_address = intake_hash[CFG_ADDR_W-1:0];
  assign cfg_data = intake_tag;

  // table sweep
  // entry times are 13 bits and wrap after 8,192 ticks, so the rows are swept in turn and
  // entries idle for the gap are cleared. A row is due 32 cycles after the last one and takes the
  // next cycle with no frame in the intake stage. When the 62nd cycle will hold a frame too,
  // tm_dsc_ready is dropped for one cycle to make one, so a row is swept at least every 64 cycles.
  assign sweep_issue = !clearing && !intake_frame && sweep_wait[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_wait <= '0;
      sweep_row <= '0;
      stall <= 1'b0;
      sweep_lookup <= 1'b0;
      sweep_choice <= 1'b0;
      sweep_write <= 1'b0;
    end else begin
      if (clearing || sweep_issue) begin
        sweep_wait <= '0;
      end else if (sweep_wait != '1) begin
        sweep_wait <= sweep_wait + 1'b1;
      end
      stall <= sweep_wait == 6'd61 && !sweep_issue && accept && dsc_kind == KIND_FRAME;
      sweep_lookup <= sweep_issue;
      sweep_choice <= sweep_lookup;
      sweep_write <= sweep_choice;
      if (sweep_write) begin
        sweep_row <= sweep_row + 1'b1;
      end
    end
  end

  // entries that frames ahead of the sweep will still write are left alone
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      sweep_busy[k] <= (lookup_valid && lookup_flowlet == {sweep_row, 2'(k)})
                       || (choice_valid && choice_flowlet == {sweep_row, 2'(k)})
                       || (write_valid && write_flowlet == {sweep_row, 2'(k)});
    end
  end

  // an entry is young when its time lies in the gap ending at lookup_time, which is bounded a
  // cycle ahead so that the read data meets comparators alone
  always_ff @(posedge clk) begin
    {sweep_bound_wraps, sweep_bound} <= {1'b0, now} - {1'b0, flowlet_gap};
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      logic [TIME_W-1:0] entry_stamp;
      logic after_bound;
      logic not_later;
      entry_stamp = table_row[ENTRY_W * k +: TIME_W];
      after_bound = entry_stamp > sweep_bound;
      not_later = entry_stamp <= lookup_time;
      sweep_expired[k] = table_row[ENTRY_W * k + ENTRY_W - 1] && !sweep_busy[k]
                         && !(sweep_bound_wraps ? after_bound || not_later : after_bound && not_later);
    end
  end

  always_ff @(posedge clk) begin
    sweep_choice_mask <= sweep_expired;
    sweep_write_mask <= sweep_choice_mask;
  end

  // flowlet table
  always_comb begin
    table_wen = clearing || write_valid || (sweep_write && |sweep_write_mask);
    table_wdata = {ENTRIES{1'b1, write_plane, write_time}};
    table_waddr = write_flowlet[FLOWLET_W-1:2];
    table_wmask = 64'(16'hFFFF) << (ENTRY_W * write_flowlet[1:0]);
    if (clearing) begin
      table_wdata = '0;
      table_waddr = clear_row;
      table_wmask = '1;
    end else if (sweep_write) begin
      table_wdata = '0;
      table_waddr = sweep_row;
      for (int k = 0; k < ENTRIES; k++) begin
        table_wmask[ENTRY_W * k +: ENTRY_W] = {sweep_write_mask[k], 15'd0};
      end
    end
  end

  fsa_regfile_128x64 u_flowlet_table (
    .clk   (clk),
    .wen   (table_wen),
    .waddr (table_waddr),
    .wdata (table_wdata),
    .wmask (table_wmask),
    .ren   (intake_frame || sweep_issue),
    .raddr (intake_frame ? intake_hash[FLOWLET_W-1:2] : sweep_row),
    .rdata (table_row)
  );

  // entry of the flowlet, newer writes first
  // the matches are found a stage early against the entries that will then be in the choice,
  // write and written stages.
  always_ff @(posedge clk) begin
    lookup_hit_choice <= lookup_valid && lookup_flowlet == intake_hash;
    lookup_hit_write <= choice_valid && choice_flowlet == intake_hash;
    lookup_hit_written <= write_valid && write_flowlet == intake_hash;
  end

  assign table_entry = table_row[ENTRY_W * lookup_flowlet[1:0] +: ENTRY_W];

  always_comb begin
    if (lookup_hit_write) begin
      entry_valid = 1'b1;
      entry_plane = write_plane;
      entry_time = write_time;
    end else if (lookup_hit_written) begin
      entry_valid = 1'b1;
      entry_plane = written_plane;
      entry_time = written_time;
    end else begin
      entry_valid = table_entry[15];
      entry_plane = table_entry[14:13];
      entry_time = table_entry[12:0];
    end
  end

  assign entry_age = lookup_time - entry_time;
  assign previous_age = lookup_time - choice_time;

  // sequence number and restart flag
  assign sequence_now = sequence_counter[lookup_dest];
  assign restart_now = first_pass[lookup_dest] && sequence_now < SEQ_W'(RESTART_SPAN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < SOURCES; d++) begin
        sequence_counter[d] <= '0;
      end
      first_pass <= '1;
    end else if (lookup_valid) begin
      sequence_counter[lookup_dest] <= sequence_now + 1'b1;
      if (sequence_now == '1) begin
        first_pass[lookup_dest] <= 1'b0;
      end
    end
  end

  // pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      choice_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      lookup_valid <= intake_frame;
      choice_valid <= lookup_valid;
      write_valid <= choice_valid;
    end
  end

  // pipeline fields
  always_ff @(posedge clk) begin
    lookup_flowlet <= intake_hash[FLOWLET_W-1:0];
    lookup_dest <= intake_dest;
    lookup_len <= intake_len;
    lookup_tag <= intake_tag;
    lookup_time <= now;

    choice_flowlet <= lookup_flowlet;
    choice_tag <= lookup_tag;
    choice_time <= lookup_time;
    choice_seq <= sequence_now;
    choice_restart <= restart_now;
    choice_move_fixed <= !entry_valid || !plane_enable[entry_plane] || entry_age >= flowlet_gap;
    choice_entry_plane <= entry_plane;
    choice_hit_previous <= lookup_hit_choice;
    choice_expired_previous <= previous_age >= flowlet_gap;

    write_flowlet <= choice_flowlet;
    write_plane <= chosen_plane;
    write_time <= choice_time;

    written_plane <= write_plane;
    written_time <= write_time;
  end

  // plane choice, a loop of one cycle
  always_ff @(posedge clk) begin
    backlog_sample <= backlog;
  end

  fsa_plane_cost u_plane_cost (
    .clk              (clk),
    .rst_n            (rst_n),
    .plane_enable     (plane_enable),
    .backlog_shift    (backlog_shift),
    .backlog          (backlog_sample),
    .next_length      (lookup_len),
    .next_choose      (lookup_valid),
    .choose           (choice_valid),
    .move_fixed       (choice_move_fixed),
    .entry_plane      (choice_entry_plane),
    .hit_previous     (choice_hit_previous),
    .expired_previous (choice_expired_previous),
    .plane            (chosen_plane),
    .settled          (settled)
  );

  // results in descriptor order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spr_valid <= 1'b0;
      spr_kind <= KIND_FRAME;
      spr_plane <= '0;
      spr_seq <= '0;
      spr_restart <= 1'b0;
      spr_tag <= '0;
    end else begin
      spr_valid <= choice_valid || cfg_done;
      spr_kind <= choice_valid ? KIND_FRAME : intake_kind;
      spr_plane <= choice_valid ? chosen_plane : '0;
      spr_seq <= choice_valid ? choice_seq : '0;
      spr_restart <= choice_valid && choice_restart;
      spr_tag <= choice_valid ? choice_tag : cfg_result;
    end
  end

endmodule
