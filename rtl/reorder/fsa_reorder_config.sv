module fsa_reorder_config
  import fsa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          request,
  input  logic                          write,
  input  logic [CFG_INDEX_W-1:0]        index,
  input  logic [CFG_DATA_W-1:0]         data,

  // events of this cycle
  input  logic [3:0]                    drops,
  input  logic                          skip,
  input  logic [SEQ_W:0]                skips,
  input  logic                          restart,

  output logic [15:0]                   timeout,
  output logic                          ack,
  output logic [CFG_DATA_W-1:0]         read_data,
  output logic [REORDER_EVENTS-1:0]     events
);

  localparam logic [CFG_INDEX_W-1:0] REORDER_TIMEOUT = 4'd0;
  localparam logic [CFG_INDEX_W-1:0] DROP_COUNT = 4'd1;
  localparam logic [CFG_INDEX_W-1:0] SKIP_COUNT = 4'd2;
  localparam logic [CFG_INDEX_W-1:0] RESTART_COUNT = 4'd3;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;

  logic [15:0]             timeout_field;
  logic [CFG_DATA_W-1:0]   drop_count;
  logic [CFG_DATA_W-1:0]   skip_count;
  logic [CFG_DATA_W-1:0]   restart_count;
  logic [CFG_DATA_W-1:0]   drop_step;
  logic [CFG_DATA_W-1:0]   skip_step;
  logic [CFG_DATA_W-1:0]   restart_step;
  logic [CFG_DATA_W-1:0]   value;

  assign drop_step = CFG_DATA_W'(drops);
  assign skip_step = skip ? CFG_DATA_W'(skips) : '0;
  assign restart_step = CFG_DATA_W'(restart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_field <= TIMEOUT_RESET;
      timeout <= TIMEOUT_RESET;
      drop_count <= '0;
      skip_count <= '0;
      restart_count <= '0;
    end else begin
      if (request && write && index == REORDER_TIMEOUT) begin
        timeout_field <= data[15:0];
        timeout <= (data[15:0] == '0) ? 16'd1 : data[15:0];
      end
      // a write clears a counter, and the events of that cycle are counted
      drop_count <= (request && write && index == DROP_COUNT) ? drop_step : drop_count + drop_step;
      skip_count <= (request && write && index == SKIP_COUNT) ? skip_step : skip_count + skip_step;
      restart_count <= (request && write && index == RESTART_COUNT) ? restart_step : restart_count + restart_step;
    end
  end

  always_comb begin
    case (index)
      REORDER_TIMEOUT: value = CFG_DATA_W'(timeout_field);
      DROP_COUNT:      value = drop_count;
      SKIP_COUNT:      value = skip_count;
      RESTART_COUNT:   value = restart_count;
      default:         value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      read_data <= '0;
      events <= '0;
    end else begin
      ack <= request;
      read_data <= (request && !write) ? value : '0;
      events <= {restart, skip, drops != '0};
    end
  end

endmodule
