module fsa_config
  import fsa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // packets from the descriptor intake, held until done
  input  logic                                request,
  input  logic [1:0]                          kind,
  input  logic [CFG_ADDR_W-1:0]               address,
  input  logic [CFG_DATA_W-1:0]               write_data,
  output logic                                done,
  output logic [CFG_DATA_W-1:0]               result,
  input  logic                                spray_settled,

  // top registers
  output logic [PLANES-1:0]                   plane_enable,
  output logic [TIME_W-1:0]                   flowlet_gap,
  output logic [3:0]                          backlog_shift,
  input  logic                                timebase_from_ts,

  // partition bus, banks then the reorder engine
  output logic [PLANES:0]                     part_valid,
  output logic                                part_write,
  output logic [CFG_INDEX_W-1:0]              part_index,
  output logic [CFG_DATA_W-1:0]               part_wdata,
  input  logic [PLANES:0]                     part_ack,
  input  logic [PLANES:0][CFG_DATA_W-1:0]     part_rdata,
  input  logic [PLANES-1:0][BANK_EVENTS-1:0]  bank_event,
  input  logic [REORDER_EVENTS-1:0]           reorder_event,

  output logic                                irq
);

  localparam logic [2:0] PLANE_ENABLE = 3'd0;
  localparam logic [2:0] FLOWLET_GAP = 3'd1;
  localparam logic [2:0] BACKLOG_SHIFT = 3'd2;
  localparam logic [2:0] IRQ_STATUS = 3'd3;
  localparam logic [2:0] IRQ_MASK = 3'd4;
  localparam logic [2:0] TIMEBASE_STATUS = 3'd5;
  localparam int IRQ_W = 5;
  // a larger gap is stored as this limit, which keeps the gap plus one sweep of the flowlet
  // table under the wrap of its 13-bit entry times
  localparam logic [TIME_W-1:0] GAP_LIMIT = TIME_W'(7168);

  logic                    is_write;
  logic                    is_read;
  logic                    top_hit;
  logic [PLANES:0]         part_hit;
  logic                    top_waiting;
  logic                    part_waiting;
  logic                    top_access;
  logic                    top_write;
  logic                    ack_seen;
  logic [CFG_DATA_W-1:0]   ack_data;
  logic [CFG_DATA_W-1:0]   ack_data_seen;
  logic [IRQ_W-1:0]        event_seen;
  logic [IRQ_W-1:0]        irq_status;
  logic [IRQ_W-1:0]        irq_mask;
  logic [IRQ_W-1:0]        irq_clear;
  logic [CFG_DATA_W-1:0]   top_value;

  // address decode
  assign is_write = kind == KIND_WRITE;
  assign is_read = kind == KIND_READ;
  assign top_hit = (is_write || is_read) && address[7:3] == 5'd0 && address[2:0] <= TIMEBASE_STATUS;

  always_comb begin
    for (int b = 0; b < PLANES; b++) begin
      part_hit[b] = (is_write || is_read) && address[7:6] == 2'b01 && address[5:4] == 2'(b);
    end
    part_hit[PLANES] = (is_write || is_read) && address[7:4] == 4'h8;
  end

  // partition requests and answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
      ack_seen <= 1'b0;
    end else begin
      part_valid <= request ? part_hit : '0;
      ack_seen <= |part_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      part_write <= is_write;
      part_index <= address[CFG_INDEX_W-1:0];
      part_wdata <= write_data;
    end
  end

  always_comb begin
    ack_data = '0;
    for (int p = 0; p <= PLANES; p++) begin
      ack_data = ack_data | (part_rdata[p] & {CFG_DATA_W{part_ack[p]}});
    end
  end

  always_ff @(posedge clk) begin
    ack_data_seen <= ack_data;
  end

  // top registers wait for the plane counts to settle
  assign top_access = top_waiting && spray_settled;
  assign top_write = top_access && is_write;

  always_comb begin
    top_value = '0;
    case (address[2:0])
      PLANE_ENABLE:    top_value[PLANES-1:0] = plane_enable;
      FLOWLET_GAP:     top_value[TIME_W-1:0] = flowlet_gap;
      BACKLOG_SHIFT:   top_value[3:0] = backlog_shift;
      IRQ_STATUS:      top_value[IRQ_W-1:0] = irq_status;
      IRQ_MASK:        top_value[IRQ_W-1:0] = irq_mask;
      TIMEBASE_STATUS: top_value[0] = timebase_from_ts;
      default:         top_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_waiting <= 1'b0;
      part_waiting <= 1'b0;
      done <= 1'b0;
      result <= '0;
    end else begin
      done <= 1'b0;
      if (request) begin
        if (top_hit) begin
          top_waiting <= 1'b1;
        end else if (|part_hit) begin
          part_waiting <= 1'b1;
        end else begin
          done <= 1'b1;
          result <= is_write ? write_data : '0;
        end
      end
      if (top_access) begin
        top_waiting <= 1'b0;
        done <= 1'b1;
        result <= is_write ? write_data : top_value;
      end
      if (part_waiting && ack_seen) begin
        part_waiting <= 1'b0;
        done <= 1'b1;
        result <= is_write ? write_data : ack_data_seen;
      end
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_enable <= '1;
      flowlet_gap <= TIME_W'(64);
      backlog_shift <= 4'd6;
      irq_mask <= '0;
    end else if (top_write) begin
      case (address[2:0])
        PLANE_ENABLE:  plane_enable <= write_data[PLANES-1:0];
        FLOWLET_GAP:   flowlet_gap <= write_data[TIME_W-1:0] > GAP_LIMIT ? GAP_LIMIT : write_data[TIME_W-1:0];
        BACKLOG_SHIFT: backlog_shift <= write_data[3:0];
        IRQ_MASK:      irq_mask <= write_data[IRQ_W-1:0];
        default:       ;
      endcase
    end
  end

  // interrupt status, an event wins over a clearing write
  always_comb begin
    irq_clear = '0;
    if (top_write && address[2:0] == IRQ_STATUS) begin
      irq_clear = write_data[IRQ_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      event_seen[0] <= reorder_event[0];
      event_seen[1] <= reorder_event[1];
      event_seen[2] <= reorder_event[2];
      event_seen[3] <= bank_event[0][0] || bank_event[1][0] || bank_event[2][0] || bank_event[3][0];
      event_seen[4] <= bank_event[0][1] || bank_event[1][1] || bank_event[2][1] || bank_event[3][1];
      irq_status <= (irq_status & ~irq_clear) | event_seen;
      irq <= |(irq_status & irq_mask);
    end
  end

endmodule
