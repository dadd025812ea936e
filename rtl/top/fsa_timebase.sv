module fsa_timebase
  import fsa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ts_clk,
  input  logic              ts_rst_n,
  output logic              tick,
  output logic [TIME_W-1:0] now,
  output logic              from_ts_clk
);

  localparam int IDLE_LIMIT = 16;
  localparam int FALLBACK_PERIOD = 17;

  logic       ts_reset_n;
  logic       toggle;
  logic       toggle_synced;
  logic       toggle_seen;
  logic       edge_seen;
  logic [4:0] idle_cycles;
  logic       fallback;
  logic [4:0] phase;
  logic       fallback_tick;

  // timebase domain
  fsa_reset_sync u_ts_reset_sync (
    .clk         (ts_clk),
    .async_rst_n (ts_rst_n),
    .sync_rst_n  (ts_reset_n)
  );

  always_ff @(posedge ts_clk) begin
    if (!ts_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // crossing into the core clock
  fsa_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk      (clk),
    .async_in (toggle),
    .sync_out (toggle_synced)
  );

  assign edge_seen = toggle_synced ^ toggle_seen;

  // fallback after 16 cycles without an edge
  assign fallback = idle_cycles == 5'(IDLE_LIMIT);
  assign fallback_tick = fallback && (phase == 5'd0 || phase == 5'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      idle_cycles <= 5'd0;
      phase <= 5'd0;
      tick <= 1'b0;
      now <= '0;
      from_ts_clk <= 1'b1;
    end else begin
      toggle_seen <= toggle_synced;

      if (edge_seen) begin
        idle_cycles <= 5'd0;
      end else if (!fallback) begin
        idle_cycles <= idle_cycles + 5'd1;
      end

      if (!fallback || edge_seen || phase == 5'(FALLBACK_PERIOD - 1)) begin
        phase <= 5'd0;
      end else begin
        phase <= phase + 5'd1;
      end

      tick <= edge_seen || fallback_tick;
      from_ts_clk <= !fallback || edge_seen;

      if (tick) begin
        now <= now + 1'b1;
      end
    end
  end

endmodule
