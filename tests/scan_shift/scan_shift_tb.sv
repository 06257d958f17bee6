// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 12;
  localparam int      MARGIN = 16;
  localparam realtime PERIOD = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        clk_sb   = 1'b0;
  logic        scan_en  = 1'b0;
  logic [11:0] scan_in  = '0;
  wire  [11:0] scan_out;

  // All three clocks run in phase at the shift rate.
  always begin
    #(PERIOD / 2);
    clk_core = ~clk_core;
    clk_cfg  = ~clk_cfg;
    clk_sb   = ~clk_sb;
  end

  rta dut (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .clk_sb            (clk_sb),
    .rst_core_n        (1'b0),
    .rst_cfg_n         (1'b0),
    .rst_sb_n          (1'b0),
    .host_rx_valid     (1'b0),
    .host_rx_start     (1'b0),
    .host_rx_data      ('0),
    .host_tx_valid     (),
    .host_tx_start     (),
    .host_tx_data      (),
    .opt_rx_valid      (1'b0),
    .opt_rx_start      (1'b0),
    .opt_rx_data       ('0),
    .opt_tx_valid      (),
    .opt_tx_start      (),
    .opt_tx_data       (),
    .sb_host_in_valid  (1'b0),
    .sb_host_in_ready  (),
    .sb_host_in_data   ('0),
    .sb_host_out_valid (),
    .sb_host_out_ready (1'b0),
    .sb_host_out_data  (),
    .sb_opt_in_valid   (1'b0),
    .sb_opt_in_ready   (),
    .sb_opt_in_data    ('0),
    .sb_opt_out_valid  (),
    .sb_opt_out_ready  (1'b0),
    .sb_opt_out_data   (),
    .axil_awvalid      (1'b0),
    .axil_awready      (),
    .axil_awaddr       ('0),
    .axil_wvalid       (1'b0),
    .axil_wready       (),
    .axil_wdata        ('0),
    .axil_wstrb        ('0),
    .axil_bvalid       (),
    .axil_bready       (1'b0),
    .axil_bresp        (),
    .axil_arvalid      (1'b0),
    .axil_arready      (),
    .axil_araddr       ('0),
    .axil_rvalid       (),
    .axil_rready       (1'b0),
    .axil_rdata        (),
    .axil_rresp        (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Traced chains
  // ==========================================================================

  int traced_length    [CHAINS];
  int traced_inverted  [CHAINS];
  int stitched_length  [CHAINS];
  int longest;

  // The stitch report's lengths also set the pattern size, so that a chain
  // that the trace lost is still shifted through.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("stitched_%0d=%%d", chain), stitched_length[chain])) begin
        stitched_length[chain] = -1;
      end
      if (stitched_length[chain] > longest) begin
        longest = stitched_length[chain];
      end
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), traced_length[chain])) begin
        traced_length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), traced_inverted[chain])) begin
        traced_inverted[chain] = 0;
      end
      if (traced_length[chain] > longest) begin
        longest = traced_length[chain];
      end
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets, in turn: a flush of zeros, a single one in zeros, an
  // alternating pattern, a pseudo-random pattern, and a fill that leaves a
  // one at scan_out for the functional-mode check. Each part is longer than
  // the longest chain by the margin.
  logic        sent [CHAINS][$];
  logic        seen [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int          part;
  int          one_cycle;

  function automatic logic pattern_bit(int chain, int cycle);
    case (cycle / part)
      0:       return 1'b0;
      1:       return cycle == one_cycle;
      2:       return cycle[0];
      3: begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        return lfsr[chain][0];
      end
      default: return traced_inverted[chain] == 0;
    endcase
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int failures = 0;

  task automatic functional_mode_check(string when);
    scan_en = 1'b0;
    #1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (scan_out !== 12'b0) begin
        $display("FAIL scan_out is %b with scan_en low (%s, cycle %0d)", scan_out, when, cycle);
        failures++;
      end
      @(negedge clk_core);
    end
  endtask

  initial begin
    int total;

    #1;
    part      = longest + MARGIN;
    one_cycle = part;
    total     = 5 * part;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F3D);
    end

    @(negedge clk_core);
    functional_mode_check("before shifting");

    scan_en = 1'b1;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern_bit(chain, cycle);
        sent[chain].push_back(scan_in[chain]);
      end
    end
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].push_back(scan_out[chain]);
    end

    check_chains(total);
    functional_mode_check("after shifting");

    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $error("scan_shift: FAIL (%0d)", failures);
    end
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_chains(int total);
    $display("chain  length    seen  polarity      seen    bits  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    inverted;
      int    observed_length;
      int    observed_inverted;
      int    compared;
      int    mismatches;
      string problem;

      // length and polarity as the single one shows them
      length            = traced_length[chain];
      inverted          = traced_inverted[chain];
      observed_length   = -1;
      observed_inverted = -1;
      if (!$isunknown(seen[chain][one_cycle])) begin
        observed_inverted = seen[chain][one_cycle];
        for (int cycle = one_cycle + 1; cycle < 2 * part; cycle++) begin
          if (seen[chain][cycle] !== seen[chain][one_cycle]) begin
            observed_length = cycle - one_cycle;
            break;
          end
        end
      end

      // every bit sent must leave the chain after exactly its length
      compared   = 0;
      mismatches = 0;
      if (length >= 0) begin
        for (int cycle = 0; cycle < total && cycle + length <= total; cycle++) begin
          compared++;
          if (seen[chain][cycle + length] !== (sent[chain][cycle] ^ inverted[0])) begin
            mismatches++;
          end
        end
      end

      problem = "";
      if (observed_inverted < 0) begin
        problem = "scan_out unknown after the flush";
      end else if (observed_length < 0) begin
        problem = "the single one never left the chain";
      end else if (length < 0) begin
        problem = $sformatf("no traced length, and the stitch report gives %0d", stitched_length[chain]);
      end else if (observed_length != length || observed_inverted != inverted) begin
        problem = "observed length or polarity differs from the trace";
      end else if (mismatches != 0) begin
        problem = "bits differ";
      end

      $display("%5d  %6d  %6d  %8s  %8s  %6d  %10d  %s", chain, length, observed_length,
               inverted ? "inverted" : "true",
               observed_inverted < 0 ? "unknown" : observed_inverted ? "inverted" : "true",
               compared, mismatches, problem == "" ? "pass" : $sformatf("FAIL chain %0d %s", chain, problem));
      if (problem != "") begin
        failures++;
      end
    end
  endtask

endmodule
