module fsa_plane_cost
  import fsa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // settings
  input  logic [PLANES-1:0]               plane_enable,
  input  logic [3:0]                      backlog_shift,
  input  logic [PLANES-1:0][BACKLOG_W-1:0] backlog,

  // descriptor in the choice stage
  input  logic [LEN_W-1:0]                next_length,
  input  logic                            next_choose,
  input  logic                            choose,
  input  logic                            move_fixed,
  input  logic [PLANE_W-1:0]              entry_plane,
  input  logic                            hit_previous,
  input  logic                            expired_previous,

  output logic [PLANE_W-1:0]              plane,
  output logic                            settled
);

  localparam int TERM_W = BACKLOG_W + 15;
  localparam int MARGIN_W = TERM_W + 1;
  localparam int SUM_W = MARGIN_W + 1;
  // 2^17 below the top of the count, which covers the two frames still counted after a plane
  // reaches the limit and the least that has not been subtracted yet
  localparam logic [COUNT_W:0] COUNT_LIMIT = (COUNT_W + 1)'((1 << COUNT_W) - (1 << 17));

  logic [PLANES-1:0][TERM_W-1:0]      backlog_term;
  logic signed [MARGIN_W-1:0]         margin [PLANES][PLANES];
  logic [PLANES-1:0][COUNT_W-1:0]     count;
  logic                               beats [PLANES][PLANES];
  logic [PLANES-1:0]                  winner;
  logic [PLANES-1:0]                  previous_select;
  logic [PLANES-1:0]                  keep_select;
  logic [PLANES-1:0]                  select;
  logic                               move;

  logic [1:0]                         phase;
  logic [1:0][COUNT_W-1:0]            pair_least;
  logic [1:0]                         pair_enabled;
  logic [PLANES-1:0]                  sampled_enable;
  logic [COUNT_W-1:0]                 least;
  logic [COUNT_W-1:0]                 offset;
  logic                               apply;
  logic signed [COUNT_W+1:0]          growth;
  logic [PLANES-1:0]                  over;
  logic [PLANES-1:0]                  stop;
  logic [PLANES-1:0]                  stop_next;
  logic [PLANES-1:0]                  counting;
  logic signed [COUNT_W+1:0]          grown [PLANES];
  logic [2:0]                         quiet;

  // backlog terms, two stages ahead of the choice
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      backlog_term[p] <= TERM_W'(backlog[p]) << backlog_shift;
    end
    for (int p = 0; p < PLANES; p++) begin
      for (int q = p + 1; q < PLANES; q++) begin
        margin[p][q] <= $signed({1'b0, backlog_term[q]}) - $signed({1'b0, backlog_term[p]});
      end
    end
  end

  // pairwise comparison: p beats q when its cost is not larger
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int q = 0; q < PLANES; q++) begin
        beats[p][q] = 1'b0;
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      for (int q = p + 1; q < PLANES; q++) begin
        logic signed [SUM_W-1:0] difference;
        difference = $signed(SUM_W'(count[q])) - $signed(SUM_W'(count[p])) + SUM_W'(margin[p][q]);
        beats[p][q] = !difference[SUM_W-1];
        beats[q][p] = difference[SUM_W-1];
      end
    end
  end

  // least cost among enabled planes, ties to the lowest
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      winner[p] = plane_enable[p];
      for (int q = 0; q < PLANES; q++) begin
        if (q != p && plane_enable[q] && !beats[p][q]) begin
          winner[p] = 1'b0;
        end
      end
    end
    if (plane_enable == '0) begin
      winner = 4'b0001;
    end
  end

  // flowlet stays unless idle, new or on a disabled plane
  always_comb begin
    if (hit_previous) begin
      move = expired_previous || |(previous_select & ~plane_enable);
      keep_select = previous_select;
    end else begin
      move = move_fixed;
      keep_select = 4'b0001 << entry_plane;
    end
    select = move ? winner : keep_select;
    plane = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (select[p]) begin
        plane = PLANE_W'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      previous_select <= select;
    end
  end

  // planes at the limit above the least enabled count
  // the flags are taken at each choice and used by the next one, so a frame is tested against the
  // counts from before the previous frame and the test stays out of the loop.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      over[p] = plane_enable == '0;
    end
    for (int p = 0; p < PLANES; p++) begin
      for (int q = p + 1; q < PLANES; q++) begin
        logic signed [COUNT_W+1:0] difference;
        difference = $signed({2'b0, count[p]}) - $signed({2'b0, count[q]});
        if (plane_enable[p] && plane_enable[q] && difference >= $signed({1'b0, COUNT_LIMIT})) begin
          over[p] = 1'b1;
        end
        if (plane_enable[p] && plane_enable[q] && -difference >= $signed({1'b0, COUNT_LIMIT})) begin
          over[q] = 1'b1;
        end
      end
    end
  end

  // the enable of each count is registered with the next choose, so that the select from the
  // loop still meets a single gate
  assign stop_next = choose ? over : stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= '0;
      counting <= '0;
    end else begin
      stop <= stop_next;
      counting <= {PLANES{next_choose}} & ~stop_next;
    end
  end

  // byte counts, brought back by the least enabled count
  // a stopped plane keeps its count as if it were not chosen
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      grown[p] = $signed({2'b0, count[p]}) + growth;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        logic [COUNT_W:0] kept;
        logic [COUNT_W-1:0] kept_value;
        kept = {1'b0, count[p]} - {1'b0, offset};
        if ((apply && !sampled_enable[p]) || kept[COUNT_W]) begin
          kept_value = '0;
        end else begin
          kept_value = kept[COUNT_W-1:0];
        end
        count[p] <= (counting[p] && select[p]) ? grown[p][COUNT_W-1:0] : kept_value;
      end
    end
  end

  // renormalization: sample, reduce, prepare, apply
  // the apply step uses the enables that were sampled with the counts, so that a write landing
  // inside the period changes nothing until the next one.
  // the growth of the chosen count is prepared a cycle ahead from the next length, so that the
  // choice stage adds only one operand to a count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      pair_least <= '0;
      pair_enabled <= '0;
      sampled_enable <= '0;
      least <= '0;
      offset <= '0;
      apply <= 1'b0;
      growth <= '0;
    end else begin
      phase <= phase + 2'd1;
      apply <= 1'b0;
      offset <= '0;
      growth <= $signed({2'b0, COUNT_W'(next_length)});
      case (phase)
        2'd0: begin
          sampled_enable <= plane_enable;
          for (int pair = 0; pair < 2; pair++) begin
            logic low_enabled;
            logic high_enabled;
            low_enabled = plane_enable[2 * pair];
            high_enabled = plane_enable[2 * pair + 1];
            pair_enabled[pair] <= low_enabled || high_enabled;
            if (!high_enabled || (low_enabled && count[2 * pair] <= count[2 * pair + 1])) begin
              pair_least[pair] <= count[2 * pair];
            end else begin
              pair_least[pair] <= count[2 * pair + 1];
            end
          end
        end
        2'd1: begin
          if (!(|pair_enabled)) begin
            least <= '0;
          end else if (!pair_enabled[1] || (pair_enabled[0] && pair_least[0] <= pair_least[1])) begin
            least <= pair_least[0];
          end else begin
            least <= pair_least[1];
          end
        end
        2'd2: begin
          apply <= |pair_enabled;
          offset <= least;
          growth <= $signed({2'b0, COUNT_W'(next_length)}) - $signed({2'b0, least});
        end
        default: begin
        end
      endcase
    end
  end

  // counts unchanged long enough for a full renormalization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 3'd0;
    end else if (choose) begin
      quiet <= 3'd0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  assign settled = quiet == 3'd7;

  for (genvar p = 0; p < PLANES; p++) begin : headroom
    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      counting[p] && select[p] |-> grown[p][COUNT_W+1:COUNT_W] == 2'b00);
  end

endmodule
