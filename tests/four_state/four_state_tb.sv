// ============================================================================
// four_state_tb.sv : no unknown output after the minimum resets
// ============================================================================
//
// Each reset pin is held low for one cycle of its own clock, the minimum of
// the Interface specification, Section 6.1, and is then released for good.
// Every output is checked at each falling edge of clk_core from the first
// clk_core edge at which the core domain is in reset, the 32nd after
// rst_core_n is sampled low, to the end of the run.

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF    = 0.4706;
  localparam realtime SB_HALF      = 2.5;
  localparam realtime SB_OFFSET    = 1.3;
  localparam int      CORE_ENTRY   = 32;
  localparam int      IDLE_CYCLES  = 500;
  localparam int      LINK_CYCLES  = 1500;

  // The first request after a sideband reset carries number 1, and the
  // outbound ports are always ready, so it has left long before the answer.
  localparam logic [31:0] HOP_UP         = 32'h0100_0000;
  localparam logic [31:0] LINK_INIT_DONE = 32'h0200_0001;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_sb   = 1'b0;

  // clk_cfg toggles at each clk_core rising edge, in the same time step.
  initial forever begin
    #(CORE_HALF);
    clk_core = 1'b1;
    clk_cfg  = ~clk_cfg;
    #(CORE_HALF);
    clk_core = 1'b0;
  end

  initial begin
    #(SB_OFFSET);
    forever begin
      #(SB_HALF);
      clk_sb = ~clk_sb;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_core_n        = 1'b0;
  logic         rst_cfg_n         = 1'b0;
  logic         rst_sb_n          = 1'b0;
  logic         sb_host_in_valid  = 1'b0;
  logic [31:0]  sb_host_in_data   = '0;
  logic         sb_opt_in_valid   = 1'b0;
  logic [31:0]  sb_opt_in_data    = '0;
  logic         axil_awvalid      = 1'b0;
  logic [11:0]  axil_awaddr       = '0;
  logic         axil_wvalid       = 1'b0;
  logic [31:0]  axil_wdata        = '0;
  logic [3:0]   axil_wstrb        = '0;
  logic         axil_arvalid      = 1'b0;
  logic [11:0]  axil_araddr       = '0;

  wire          host_tx_valid;
  wire          host_tx_start;
  wire  [255:0] host_tx_data;
  wire          opt_tx_valid;
  wire          opt_tx_start;
  wire  [255:0] opt_tx_data;
  wire          sb_host_in_ready;
  wire          sb_host_out_valid;
  wire  [31:0]  sb_host_out_data;
  wire          sb_opt_in_ready;
  wire          sb_opt_out_valid;
  wire  [31:0]  sb_opt_out_data;
  wire          axil_awready;
  wire          axil_wready;
  wire          axil_bvalid;
  wire  [1:0]   axil_bresp;
  wire          axil_arready;
  wire          axil_rvalid;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire  [11:0]  scan_out;

  // The link receivers stay idle and the response channels always ready.
  rta dut (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .clk_sb            (clk_sb),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_sb_n          (rst_sb_n),
    .host_rx_valid     (1'b0),
    .host_rx_start     (1'b0),
    .host_rx_data      ('0),
    .host_tx_valid     (host_tx_valid),
    .host_tx_start     (host_tx_start),
    .host_tx_data      (host_tx_data),
    .opt_rx_valid      (1'b0),
    .opt_rx_start      (1'b0),
    .opt_rx_data       ('0),
    .opt_tx_valid      (opt_tx_valid),
    .opt_tx_start      (opt_tx_start),
    .opt_tx_data       (opt_tx_data),
    .sb_host_in_valid  (sb_host_in_valid),
    .sb_host_in_ready  (sb_host_in_ready),
    .sb_host_in_data   (sb_host_in_data),
    .sb_host_out_valid (sb_host_out_valid),
    .sb_host_out_ready (1'b1),
    .sb_host_out_data  (sb_host_out_data),
    .sb_opt_in_valid   (sb_opt_in_valid),
    .sb_opt_in_ready   (sb_opt_in_ready),
    .sb_opt_in_data    (sb_opt_in_data),
    .sb_opt_out_valid  (sb_opt_out_valid),
    .sb_opt_out_ready  (1'b1),
    .sb_opt_out_data   (sb_opt_out_data),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (1'b1),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (1'b1),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int  failures = 0;
  int  reported [string];
  bit  checking = 1'b0;
  bit  read_done = 1'b0;
  int  checked_cycles = 0;

  // Only the first cycle of each failing rule is printed.
  function automatic void expect_that(bit holds, string rule);
    if (!holds) begin
      if (!reported.exists(rule)) begin
        $display("FAIL %s from %0.1f ns", rule, $realtime);
        reported[rule] = 1;
      end
      failures++;
    end
  endfunction

  function automatic void check_known(logic [255:0] value, string name);
    expect_that(!$isunknown(value), {name, " is known"});
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      check_known(host_tx_valid,     "host_tx_valid");
      check_known(host_tx_start,     "host_tx_start");
      check_known(host_tx_data,      "host_tx_data");
      check_known(opt_tx_valid,      "opt_tx_valid");
      check_known(opt_tx_start,      "opt_tx_start");
      check_known(opt_tx_data,       "opt_tx_data");
      check_known(sb_host_in_ready,  "sb_host_in_ready");
      check_known(sb_host_out_valid, "sb_host_out_valid");
      check_known(sb_host_out_data,  "sb_host_out_data");
      check_known(sb_opt_in_ready,   "sb_opt_in_ready");
      check_known(sb_opt_out_valid,  "sb_opt_out_valid");
      check_known(sb_opt_out_data,   "sb_opt_out_data");
      check_known(axil_awready,      "axil_awready");
      check_known(axil_wready,       "axil_wready");
      check_known(axil_bvalid,       "axil_bvalid");
      check_known(axil_bresp,        "axil_bresp");
      check_known(axil_arready,      "axil_arready");
      check_known(axil_rvalid,       "axil_rvalid");
      check_known(axil_rdata,        "axil_rdata");
      check_known(axil_rresp,        "axil_rresp");
      check_known(scan_out,          "scan_out");

      // data held at zero while it carries nothing
      expect_that(host_tx_valid !== 1'b0 || host_tx_data === '0, "host_tx_data is zero while host_tx_valid is low");
      expect_that(opt_tx_valid !== 1'b0 || opt_tx_data === '0, "opt_tx_data is zero while opt_tx_valid is low");
      expect_that(sb_host_out_valid !== 1'b0 || sb_host_out_data === '0,
                  "sb_host_out_data is zero while sb_host_out_valid is low");
      expect_that(sb_opt_out_valid !== 1'b0 || sb_opt_out_data === '0,
                  "sb_opt_out_data is zero while sb_opt_out_valid is low");
      expect_that(read_done || axil_rdata === '0, "axil_rdata is zero after rst_cfg_n until a read");
      expect_that(scan_out === '0, "scan_out is zero while scan_en is low");
      checked_cycles++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each reset pin is low from time zero, is sampled low at the first rising
  // edge of its own clock, and rises at the falling edge that follows.
  initial begin
    @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  end

  initial begin
    @(posedge clk_sb);
    @(negedge clk_sb);
    rst_sb_n = 1'b1;
  end

  task automatic axil_read(logic [11:0] address);
    @(negedge clk_cfg);
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    do @(posedge clk_cfg); while (axil_arready !== 1'b1);
    @(negedge clk_cfg);
    axil_arvalid = 1'b0;
    read_done    = 1'b1;
    do @(posedge clk_cfg); while (axil_rvalid !== 1'b1);
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    axil_awaddr  = address;
    axil_awvalid = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1'b1;
    do @(posedge clk_cfg); while (axil_awready !== 1'b1);
    @(negedge clk_cfg);
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    do @(posedge clk_cfg); while (axil_bvalid !== 1'b1);
  endtask

  task automatic sideband_send(bit host, logic [31:0] data);
    @(negedge clk_sb);
    if (host) begin
      sb_host_in_valid = 1'b1;
      sb_host_in_data  = data;
      do @(posedge clk_sb); while (sb_host_in_ready !== 1'b1);
      @(negedge clk_sb);
      sb_host_in_valid = 1'b0;
      sb_host_in_data  = '0;
    end else begin
      sb_opt_in_valid = 1'b1;
      sb_opt_in_data  = data;
      do @(posedge clk_sb); while (sb_opt_in_ready !== 1'b1);
      @(negedge clk_sb);
      sb_opt_in_valid = 1'b0;
      sb_opt_in_data  = '0;
    end
  endtask

  // Checking starts at the first clk_core edge at which the core domain is in
  // reset: rst_core_n is sampled low at the first rising edge, e0, and the
  // core domain is in reset at e32. Until then the outputs that the core
  // domain drives are unknown. The other two reset pins have risen before e32.
  // Idle cycles come first. Then a few register reads and a write, and each
  // link manager reports its hop up and initialized, after which the
  // transmitters send flits, so that data paths carry values as well.
  initial begin
    @(posedge clk_core);
    repeat (CORE_ENTRY) @(posedge clk_core);
    if (!(rst_core_n && rst_cfg_n && rst_sb_n)) begin
      $error("four_state: FAIL (a reset pin is still low at the first checked edge)");
      $finish;
    end
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    fork
      begin
        axil_read(12'h000);
        axil_write(12'h004, 32'h0000_0040);
        axil_read(12'h004);
        axil_read(12'h008);
        axil_read(12'h040);
      end
      begin
        sideband_send(1'b1, HOP_UP);
        sideband_send(1'b1, LINK_INIT_DONE);
      end
      begin
        sideband_send(1'b0, HOP_UP);
        sideband_send(1'b0, LINK_INIT_DONE);
      end
    join
    repeat (LINK_CYCLES) @(posedge clk_core);

    $display("checked %0d clk_core cycles, to %0.1f ns", checked_cycles, $realtime);
    if (failures == 0) begin
      $display("four_state: PASS");
    end else begin
      $error("four_state: FAIL (%0d)", failures);
    end
    $finish;
  end

  // A hung handshake ends the run as a failure.
  initial begin
    #(20us);
    $error("four_state: FAIL (time-out)");
    $finish;
  end

endmodule
