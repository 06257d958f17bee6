// ============================================================================
// rta_tb.sv : top-level testbench of the adapter
// ============================================================================

module rta_tb;

  // The design's own setting, which the bench may not pass to it. The model
  // takes the same value, so a difference shows as a mismatch at the ports.
  localparam int STAGING_ENTRIES = 6;

  // ---------------------------------------------------------------- inputs of both
  logic           clk_core;
  logic           clk_cfg;
  logic           clk_sb;
  logic           rst_core_n;
  logic           rst_cfg_n;
  logic           rst_sb_n;
  logic           host_rx_valid;
  logic           host_rx_start;
  logic [255:0]   host_rx_data;
  logic           opt_rx_valid;
  logic           opt_rx_start;
  logic [255:0]   opt_rx_data;
  logic           sb_host_in_valid;
  logic [31:0]    sb_host_in_data;
  logic           sb_host_out_ready;
  logic           sb_opt_in_valid;
  logic [31:0]    sb_opt_in_data;
  logic           sb_opt_out_ready;
  logic           axil_awvalid;
  logic [11:0]    axil_awaddr;
  logic           axil_wvalid;
  logic [31:0]    axil_wdata;
  logic [3:0]     axil_wstrb;
  logic           axil_bready;
  logic           axil_arvalid;
  logic [11:0]    axil_araddr;
  logic           axil_rready;
  logic           scan_en;
  logic [11:0]    scan_in;

  // ---------------------------------------------------------------- outputs of the adapter
  logic           dut_host_tx_valid;
  logic           dut_host_tx_start;
  logic [255:0]   dut_host_tx_data;
  logic           dut_opt_tx_valid;
  logic           dut_opt_tx_start;
  logic [255:0]   dut_opt_tx_data;
  logic           dut_sb_host_in_ready;
  logic           dut_sb_host_out_valid;
  logic [31:0]    dut_sb_host_out_data;
  logic           dut_sb_opt_in_ready;
  logic           dut_sb_opt_out_valid;
  logic [31:0]    dut_sb_opt_out_data;
  logic           dut_axil_awready;
  logic           dut_axil_wready;
  logic           dut_axil_bvalid;
  logic [1:0]     dut_axil_bresp;
  logic           dut_axil_arready;
  logic           dut_axil_rvalid;
  logic [31:0]    dut_axil_rdata;
  logic [1:0]     dut_axil_rresp;
  logic [11:0]    dut_scan_out;

  // ---------------------------------------------------------------- outputs of the reference model
  logic           model_host_tx_valid;
  logic           model_host_tx_start;
  logic [255:0]   model_host_tx_data;
  logic           model_opt_tx_valid;
  logic           model_opt_tx_start;
  logic [255:0]   model_opt_tx_data;
  logic           model_sb_host_in_ready;
  logic           model_sb_host_out_valid;
  logic [31:0]    model_sb_host_out_data;
  logic           model_sb_opt_in_ready;
  logic           model_sb_opt_out_valid;
  logic [31:0]    model_sb_opt_out_data;
  logic           model_axil_awready;
  logic           model_axil_wready;
  logic           model_axil_bvalid;
  logic [1:0]     model_axil_bresp;
  logic           model_axil_arready;
  logic           model_axil_rvalid;
  logic [31:0]    model_axil_rdata;
  logic [1:0]     model_axil_rresp;
  logic [11:0]    model_scan_out;

  rta dut (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .clk_sb            (clk_sb),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_sb_n          (rst_sb_n),
    .host_rx_valid     (host_rx_valid),
    .host_rx_start     (host_rx_start),
    .host_rx_data      (host_rx_data),
    .opt_rx_valid      (opt_rx_valid),
    .opt_rx_start      (opt_rx_start),
    .opt_rx_data       (opt_rx_data),
    .sb_host_in_valid  (sb_host_in_valid),
    .sb_host_in_data   (sb_host_in_data),
    .sb_host_out_ready (sb_host_out_ready),
    .sb_opt_in_valid   (sb_opt_in_valid),
    .sb_opt_in_data    (sb_opt_in_data),
    .sb_opt_out_ready  (sb_opt_out_ready),
    .axil_awvalid      (axil_awvalid),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bready       (axil_bready),
    .axil_arvalid      (axil_arvalid),
    .axil_araddr       (axil_araddr),
    .axil_rready       (axil_rready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .host_tx_valid     (dut_host_tx_valid),
    .host_tx_start     (dut_host_tx_start),
    .host_tx_data      (dut_host_tx_data),
    .opt_tx_valid      (dut_opt_tx_valid),
    .opt_tx_start      (dut_opt_tx_start),
    .opt_tx_data       (dut_opt_tx_data),
    .sb_host_in_ready  (dut_sb_host_in_ready),
    .sb_host_out_valid (dut_sb_host_out_valid),
    .sb_host_out_data  (dut_sb_host_out_data),
    .sb_opt_in_ready   (dut_sb_opt_in_ready),
    .sb_opt_out_valid  (dut_sb_opt_out_valid),
    .sb_opt_out_data   (dut_sb_opt_out_data),
    .axil_awready      (dut_axil_awready),
    .axil_wready       (dut_axil_wready),
    .axil_bvalid       (dut_axil_bvalid),
    .axil_bresp        (dut_axil_bresp),
    .axil_arready      (dut_axil_arready),
    .axil_rvalid       (dut_axil_rvalid),
    .axil_rdata        (dut_axil_rdata),
    .axil_rresp        (dut_axil_rresp),
    .scan_out          (dut_scan_out)
  );

  rta_ref #(.STAGING_ENTRIES(STAGING_ENTRIES)) model (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .clk_sb            (clk_sb),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_sb_n          (rst_sb_n),
    .host_rx_valid     (host_rx_valid),
    .host_rx_start     (host_rx_start),
    .host_rx_data      (host_rx_data),
    .opt_rx_valid      (opt_rx_valid),
    .opt_rx_start      (opt_rx_start),
    .opt_rx_data       (opt_rx_data),
    .sb_host_in_valid  (sb_host_in_valid),
    .sb_host_in_data   (sb_host_in_data),
    .sb_host_out_ready (sb_host_out_ready),
    .sb_opt_in_valid   (sb_opt_in_valid),
    .sb_opt_in_data    (sb_opt_in_data),
    .sb_opt_out_ready  (sb_opt_out_ready),
    .axil_awvalid      (axil_awvalid),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bready       (axil_bready),
    .axil_arvalid      (axil_arvalid),
    .axil_araddr       (axil_araddr),
    .axil_rready       (axil_rready),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .host_tx_valid     (model_host_tx_valid),
    .host_tx_start     (model_host_tx_start),
    .host_tx_data      (model_host_tx_data),
    .opt_tx_valid      (model_opt_tx_valid),
    .opt_tx_start      (model_opt_tx_start),
    .opt_tx_data       (model_opt_tx_data),
    .sb_host_in_ready  (model_sb_host_in_ready),
    .sb_host_out_valid (model_sb_host_out_valid),
    .sb_host_out_data  (model_sb_host_out_data),
    .sb_opt_in_ready   (model_sb_opt_in_ready),
    .sb_opt_out_valid  (model_sb_opt_out_valid),
    .sb_opt_out_data   (model_sb_opt_out_data),
    .axil_awready      (model_axil_awready),
    .axil_wready       (model_axil_wready),
    .axil_bvalid       (model_axil_bvalid),
    .axil_bresp        (model_axil_bresp),
    .axil_arready      (model_axil_arready),
    .axil_rvalid       (model_axil_rvalid),
    .axil_rdata        (model_axil_rdata),
    .axil_rresp        (model_axil_rresp),
    .scan_out          (model_scan_out)
  );

  rta_tb_env #(.STAGING_ENTRIES(STAGING_ENTRIES)) env (
    .clk_core                (clk_core),
    .clk_cfg                 (clk_cfg),
    .clk_sb                  (clk_sb),
    .rst_core_n              (rst_core_n),
    .rst_cfg_n               (rst_cfg_n),
    .rst_sb_n                (rst_sb_n),
    .host_rx_valid           (host_rx_valid),
    .host_rx_start           (host_rx_start),
    .host_rx_data            (host_rx_data),
    .opt_rx_valid            (opt_rx_valid),
    .opt_rx_start            (opt_rx_start),
    .opt_rx_data             (opt_rx_data),
    .sb_host_in_valid        (sb_host_in_valid),
    .sb_host_in_data         (sb_host_in_data),
    .sb_host_out_ready       (sb_host_out_ready),
    .sb_opt_in_valid         (sb_opt_in_valid),
    .sb_opt_in_data          (sb_opt_in_data),
    .sb_opt_out_ready        (sb_opt_out_ready),
    .axil_awvalid            (axil_awvalid),
    .axil_awaddr             (axil_awaddr),
    .axil_wvalid             (axil_wvalid),
    .axil_wdata              (axil_wdata),
    .axil_wstrb              (axil_wstrb),
    .axil_bready             (axil_bready),
    .axil_arvalid            (axil_arvalid),
    .axil_araddr             (axil_araddr),
    .axil_rready             (axil_rready),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .dut_host_tx_valid       (dut_host_tx_valid),
    .dut_host_tx_start       (dut_host_tx_start),
    .dut_host_tx_data        (dut_host_tx_data),
    .dut_opt_tx_valid        (dut_opt_tx_valid),
    .dut_opt_tx_start        (dut_opt_tx_start),
    .dut_opt_tx_data         (dut_opt_tx_data),
    .dut_sb_host_in_ready    (dut_sb_host_in_ready),
    .dut_sb_host_out_valid   (dut_sb_host_out_valid),
    .dut_sb_host_out_data    (dut_sb_host_out_data),
    .dut_sb_opt_in_ready     (dut_sb_opt_in_ready),
    .dut_sb_opt_out_valid    (dut_sb_opt_out_valid),
    .dut_sb_opt_out_data     (dut_sb_opt_out_data),
    .dut_axil_awready        (dut_axil_awready),
    .dut_axil_wready         (dut_axil_wready),
    .dut_axil_bvalid         (dut_axil_bvalid),
    .dut_axil_bresp          (dut_axil_bresp),
    .dut_axil_arready        (dut_axil_arready),
    .dut_axil_rvalid         (dut_axil_rvalid),
    .dut_axil_rdata          (dut_axil_rdata),
    .dut_axil_rresp          (dut_axil_rresp),
    .dut_scan_out            (dut_scan_out),
    .model_host_tx_valid     (model_host_tx_valid),
    .model_host_tx_start     (model_host_tx_start),
    .model_host_tx_data      (model_host_tx_data),
    .model_opt_tx_valid      (model_opt_tx_valid),
    .model_opt_tx_start      (model_opt_tx_start),
    .model_opt_tx_data       (model_opt_tx_data),
    .model_sb_host_in_ready  (model_sb_host_in_ready),
    .model_sb_host_out_valid (model_sb_host_out_valid),
    .model_sb_host_out_data  (model_sb_host_out_data),
    .model_sb_opt_in_ready   (model_sb_opt_in_ready),
    .model_sb_opt_out_valid  (model_sb_opt_out_valid),
    .model_sb_opt_out_data   (model_sb_opt_out_data),
    .model_axil_awready      (model_axil_awready),
    .model_axil_wready       (model_axil_wready),
    .model_axil_bvalid       (model_axil_bvalid),
    .model_axil_bresp        (model_axil_bresp),
    .model_axil_arready      (model_axil_arready),
    .model_axil_rvalid       (model_axil_rvalid),
    .model_axil_rdata        (model_axil_rdata),
    .model_axil_rresp        (model_axil_rresp),
    .model_scan_out          (model_scan_out)
  );

endmodule
