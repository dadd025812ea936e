module fsa_bank_config
  import fsa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   request,
  input  logic                   write,
  input  logic [CFG_INDEX_W-1:0] index,
  input  logic [CFG_DATA_W-1:0]  write_data,

  input  logic [BANK_EVENTS-1:0] event_pulse,
  input  logic                   row_written,
  input  logic [7:0]             free_count,
  output logic [1:0]             inject,

  output logic                   cfg_ack,
  output logic [CFG_DATA_W-1:0]  cfg_rdata
);

  localparam logic [CFG_INDEX_W-1:0] ECC_INJECT = 4'd0;
  localparam logic [CFG_INDEX_W-1:0] ECC_CORRECTED = 4'd1;
  localparam logic [CFG_INDEX_W-1:0] ECC_UNCORRECTABLE = 4'd2;
  localparam logic [CFG_INDEX_W-1:0] FREE_PAGES = 4'd3;

  logic                  write_inject;
  logic                  write_corrected;
  logic                  write_uncorrectable;
  logic [CFG_DATA_W-1:0] corrected_count;
  logic [CFG_DATA_W-1:0] uncorrectable_count;
  logic [CFG_DATA_W-1:0] read_value;
  logic [BANK_EVENTS-1:0] event_seen;

  assign write_inject = request & write & (index == ECC_INJECT);
  assign write_corrected = request & write & (index == ECC_CORRECTED);
  assign write_uncorrectable = request & write & (index == ECC_UNCORRECTABLE);

  // the event output register drives its port alone, so events are
  // counted from a copy one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n)
      event_seen <= '0;
    else
      event_seen <= event_pulse;
  end

  // a write clears the counter and keeps the event of its own cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (write_inject)
        inject <= write_data[1:0];
      else if (row_written)
        inject <= '0;

      if (write_corrected)
        corrected_count <= CFG_DATA_W'(event_seen[0]);
      else
        corrected_count <= corrected_count + CFG_DATA_W'(event_seen[0]);

      if (write_uncorrectable)
        uncorrectable_count <= CFG_DATA_W'(event_seen[1]);
      else
        uncorrectable_count <= uncorrectable_count + CFG_DATA_W'(event_seen[1]);
    end
  end

  always_comb begin
    case (index)
      ECC_INJECT:        read_value = CFG_DATA_W'(inject);
      ECC_CORRECTED:     read_value = corrected_count;
      ECC_UNCORRECTABLE: read_value = uncorrectable_count;
      FREE_PAGES:        read_value = CFG_DATA_W'(free_count);
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= (request & ~write) ? read_value : '0;
    end
  end

endmodule
