`ifndef SCAN_DUT
`define SCAN_DUT fsa_bank
`endif
`ifndef SCAN_WIDTH
`define SCAN_WIDTH 1
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_WIDTH;
  localparam int MARKER_BITS = 32;
  localparam int WALK_BITS = 32;
  localparam int ALTERNATE_BITS = 32;
  localparam int ERROR_LIMIT = 5;
  localparam realtime PERIOD = 10ns;

  logic              clk = 1'b0;
  logic              ts_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TIMEBASE
  `SCAN_DUT u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .ts_clk   (ts_clk),
    .ts_rst_n (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // both clocks at 100 MHz and in phase
  always #(PERIOD / 2) begin
    clk = !clk;
    ts_clk = !ts_clk;
  end

  string level;
  int    length [CHAINS];
  int    inversions [CHAINS];
  bit    pattern [CHAINS][$];
  int    longest;
  int    cycles;

  // chain settings
  function automatic string read_settings();
    if (!$value$plusargs("level=%s", level)) begin
      return "no +level";
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        return $sformatf("no expected length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions[chain])) begin
        return $sformatf("no expected inversion count for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        return $sformatf("chain %0d has an expected length of %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    return "";
  endfunction

  // Each chain gets a marker from its own LFSR, a walking one, an alternating run and LFSR bits
  // after that, longer than the longest chain. The marker locates the pattern at scan_out, so the
  // length and polarity are measured and not only compared.
  function automatic void make_patterns();
    int total;
    total = longest + MARKER_BITS + WALK_BITS + ALTERNATE_BITS + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'hace1_0000 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain] = {};
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        bit value;
        if (bit_index >= MARKER_BITS && bit_index < MARKER_BITS + WALK_BITS) begin
          value = (bit_index - MARKER_BITS) == WALK_BITS / 2;
        end else if (bit_index >= MARKER_BITS + WALK_BITS && bit_index < MARKER_BITS + WALK_BITS + ALTERNATE_BITS) begin
          value = bit_index[0];
        end else begin
          value = lfsr[31];
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain].push_back(value);
      end
    end
    cycles = longest + total;
  endfunction

  int          measured [CHAINS];
  int          polarity [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  logic [MARKER_BITS-1:0] window [CHAINS];
  logic [MARKER_BITS-1:0] marker [CHAINS];

  // marker search and comparison at one cycle
  task automatic observe(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      seen = scan_out[chain];
      window[chain] = {window[chain][MARKER_BITS-2:0], seen};
      if (measured[chain] < 0 && cycle >= MARKER_BITS - 1) begin
        if (window[chain] === marker[chain]) begin
          measured[chain] = cycle - MARKER_BITS + 1;
          polarity[chain] = 0;
        end else if (window[chain] === ~marker[chain]) begin
          measured[chain] = cycle - MARKER_BITS + 1;
          polarity[chain] = 1;
        end
      end
      if (cycle >= length[chain] && cycle - length[chain] < pattern[chain].size()) begin
        logic expected;
        expected = pattern[chain][cycle - length[chain]] ^ inversions[chain][0];
        if (seen !== expected) begin
          if (mismatches[chain] < ERROR_LIMIT) begin
            $display("error: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, seen, expected);
          end
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  string failure;

  initial begin
    failure = read_settings();
    if (failure != "") begin
      $display("SCAN FAIL: %s", failure);
      $finish;
    end
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
        marker[chain][MARKER_BITS - 1 - bit_index] = pattern[chain][bit_index] ^ inversions[chain][0];
      end
      window[chain] = 'x;
      measured[chain] = -1;
      polarity[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan: %s, %0d chains, longest %0d flops, %0d shift cycles", level, CHAINS, longest, cycles);

    // reset in functional mode, then shift
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observe(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
    end

    // the marker is matched in the expected polarity, so a wrong one shows as its complement
    for (int chain = 0; chain < CHAINS; chain++) begin
      string problem;
      problem = "";
      if (measured[chain] >= 0) begin
        $display("FIGURE scan_chain_%s_%0d_length %0d", level, chain, measured[chain]);
      end
      if (measured[chain] < 0) begin
        problem = $sformatf("chain %0d pattern never seen at scan_out", chain);
      end else if (measured[chain] != length[chain]) begin
        problem = $sformatf("chain %0d is %0d flops long, expected %0d", chain, measured[chain], length[chain]);
      end else if (polarity[chain] != 0) begin
        problem = $sformatf("chain %0d has the wrong polarity", chain);
      end else if (mismatches[chain] != 0) begin
        problem = $sformatf("chain %0d has %0d mismatches from cycle %0d", chain, mismatches[chain], first_mismatch[chain]);
      end
      if (problem != "") begin
        $display("error: %s", problem);
        if (failure == "") begin
          failure = problem;
        end
      end
    end
    if (failure == "") begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %s", failure);
    end
    $finish;
  end

endmodule
