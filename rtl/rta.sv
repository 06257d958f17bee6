// ============================================================================
// rta.sv : die-to-die retimer adapter, top level
// ============================================================================

module rta
  import rta_pkg::*;
#(
  parameter int STAGING_ENTRIES = 6
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_sb,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_sb_n,

  // ---------------------------------------------------------------- host link, west
  input  logic         host_rx_valid,
  input  logic         host_rx_start,
  input  logic [255:0] host_rx_data,
  output logic         host_tx_valid,
  output logic         host_tx_start,
  output logic [255:0] host_tx_data,

  // ---------------------------------------------------------------- optical link, east
  input  logic         opt_rx_valid,
  input  logic         opt_rx_start,
  input  logic [255:0] opt_rx_data,
  output logic         opt_tx_valid,
  output logic         opt_tx_start,
  output logic [255:0] opt_tx_data,

  // ---------------------------------------------------------------- sideband, host side
  input  logic         sb_host_in_valid,
  output logic         sb_host_in_ready,
  input  logic [31:0]  sb_host_in_data,
  output logic         sb_host_out_valid,
  input  logic         sb_host_out_ready,
  output logic [31:0]  sb_host_out_data,

  // ---------------------------------------------------------------- sideband, optical side
  input  logic         sb_opt_in_valid,
  output logic         sb_opt_in_ready,
  input  logic [31:0]  sb_opt_in_data,
  output logic         sb_opt_out_valid,
  input  logic         sb_opt_out_ready,
  output logic [31:0]  sb_opt_out_data,

  // ---------------------------------------------------------------- AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // ---------------------------------------------------------------- scan
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

  // ==========================================================================
  // Reset trees
  // ==========================================================================

  localparam int CORE_RESET_STAGES = 32;

  logic                         rst_core;
  logic [CORE_RESET_STAGES-2:0] core_reset_ahead;
  logic                         core_reset_pending;
  logic [2:0]                   core_reset_soon;
  logic                         rst_cfg;
  logic                         rst_sb;

  // The core reset is 32 edges behind its pin so that the sideband sides
  // can close their ports before the core domain enters reset. They are
  // asked from the pin register on, and the request covers every reset that
  // the pipeline holds.
  rta_reset #(
    .STAGES (CORE_RESET_STAGES)
  ) u_reset_core (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .ahead     (core_reset_ahead),
    .rst       (rst_core)
  );

  assign core_reset_pending = rst_core | (|core_reset_ahead);

  // Stages 29 to 27, sampled at a clk_cfg edge, decide the core reset at the
  // second, third and fourth clk_core edges after it.
  assign core_reset_soon = core_reset_ahead[CORE_RESET_STAGES-3:CORE_RESET_STAGES-5];

  rta_reset u_reset_cfg (
    .clk       (clk_cfg),
    .rst_n_pin (rst_cfg_n),
    .ahead     (),
    .rst       (rst_cfg)
  );

  rta_reset u_reset_sb (
    .clk       (clk_sb),
    .rst_n_pin (rst_sb_n),
    .ahead     (),
    .rst       (rst_sb)
  );

  // ==========================================================================
  // Bundles between units
  // ==========================================================================

  // host to optical
  xfer_t        h2o_rx_out;
  xfer_t        h2o_buf_in;
  buf_status_t  h2o_status;
  logic [7:0]   h2o_limit;
  logic [7:0]   h2o_limit_west;
  logic         h2o_rd_en;
  logic [3:0]   h2o_rd_slot;
  logic [2:0]   h2o_rd_beat;
  logic [255:0] h2o_rd_data;
  logic         h2o_rd_done;

  // optical to host
  xfer_t        o2h_rx_out;
  xfer_t        o2h_buf_in;
  buf_status_t  o2h_status;
  logic [7:0]   o2h_limit;
  logic [7:0]   o2h_limit_east;
  logic         o2h_rd_en;
  logic [3:0]   o2h_rd_slot;
  logic [2:0]   o2h_rd_beat;
  logic [255:0] o2h_rd_data;
  logic         o2h_rd_done;

  // receiver to transmitter, same side
  far_info_t    host_far_info;
  far_info_t    opt_far_info;
  ack_state_t   host_ack_state;
  ack_state_t   opt_ack_state;
  logic         host_nak_sent;
  logic         opt_nak_sent;

  // coordinator
  hop_state_t   host_hop;
  hop_state_t   opt_hop;
  tx_control_t  tx_host_control;
  tx_control_t  tx_opt_control;

  // registers
  logic [7:0]   ctrl_timeout;
  side_events_t host_events;
  side_events_t opt_events;
  logic [5:0]   tx_host_unacked;
  logic [5:0]   tx_opt_unacked;

  // ==========================================================================
  // West band: host receiver and transmitter, optical-to-host buffer
  // ==========================================================================

  rta_rx u_rx_host (
    .clk         (clk_core),
    .rst         (rst_core),
    .hop_init    (host_hop == HOP_INIT),
    .rx_valid    (host_rx_valid),
    .rx_start    (host_rx_start),
    .rx_data     (host_rx_data),
    .to_buf      (h2o_rx_out),
    .far_info    (host_far_info),
    .ack_state   (host_ack_state),
    .nak_sent    (host_nak_sent),
    .ev_kept     (host_events.flit_kept),
    .ev_crc_error(host_events.crc_error),
    .ev_discarded(host_events.discarded),
    .ev_nak_rcvd (host_events.nak_received)
  );

  rta_tx #(
    .STAGING_ENTRIES (STAGING_ENTRIES)
  ) u_tx_host (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .timeout      (ctrl_timeout),
    .control      (tx_host_control),
    .far_info     (host_far_info),
    .ack_state    (host_ack_state),
    .nak_sent     (host_nak_sent),
    .adv_limit    (h2o_limit_west),
    .buf_status   (o2h_status),
    .rd_en        (o2h_rd_en),
    .rd_slot      (o2h_rd_slot),
    .rd_beat      (o2h_rd_beat),
    .rd_data      (o2h_rd_data),
    .rd_done      (o2h_rd_done),
    .tx_valid     (host_tx_valid),
    .tx_start     (host_tx_start),
    .tx_data      (host_tx_data),
    .unacked      (tx_host_unacked),
    .ev_sent      (host_events.flit_sent),
    .ev_replay    (host_events.replay_started),
    .ev_timeout   (host_events.replay_timeout),
    .ev_nak_sent  (host_events.nak_sent)
  );

  rta_rxbuf u_rxbuf_o2h (
    .clk       (clk_core),
    .rst       (rst_core),
    .wr        (o2h_buf_in),
    .rd_en     (o2h_rd_en),
    .rd_slot   (o2h_rd_slot),
    .rd_beat   (o2h_rd_beat),
    .rd_data   (o2h_rd_data),
    .rd_done   (o2h_rd_done),
    .status    (o2h_status),
    .limit     (o2h_limit)
  );

  // ==========================================================================
  // Middle: transfer stages and credit limits along the strip
  // ==========================================================================

  rta_xfer u_xfer_h2o (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .in      (h2o_rx_out),
    .out     (h2o_buf_in)
  );

  rta_xfer u_xfer_o2h (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .in      (o2h_rx_out),
    .out     (o2h_buf_in)
  );

  // host-to-optical buffer credits go back west to the host transmitter
  rta_limit_pipe u_limit_h2o (
    .clk (clk_core),
    .rst (rst_core),
    .in  (h2o_limit),
    .out (h2o_limit_west)
  );

  // optical-to-host buffer credits go east to the optical transmitter
  rta_limit_pipe u_limit_o2h (
    .clk (clk_core),
    .rst (rst_core),
    .in  (o2h_limit),
    .out (o2h_limit_east)
  );

  // ==========================================================================
  // East band: optical receiver and transmitter, host-to-optical buffer
  // ==========================================================================

  rta_rx u_rx_opt (
    .clk         (clk_core),
    .rst         (rst_core),
    .hop_init    (opt_hop == HOP_INIT),
    .rx_valid    (opt_rx_valid),
    .rx_start    (opt_rx_start),
    .rx_data     (opt_rx_data),
    .to_buf      (o2h_rx_out),
    .far_info    (opt_far_info),
    .ack_state   (opt_ack_state),
    .nak_sent    (opt_nak_sent),
    .ev_kept     (opt_events.flit_kept),
    .ev_crc_error(opt_events.crc_error),
    .ev_discarded(opt_events.discarded),
    .ev_nak_rcvd (opt_events.nak_received)
  );

  rta_tx #(
    .STAGING_ENTRIES (STAGING_ENTRIES)
  ) u_tx_opt (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .timeout      (ctrl_timeout),
    .control      (tx_opt_control),
    .far_info     (opt_far_info),
    .ack_state    (opt_ack_state),
    .nak_sent     (opt_nak_sent),
    .adv_limit    (o2h_limit_east),
    .buf_status   (h2o_status),
    .rd_en        (h2o_rd_en),
    .rd_slot      (h2o_rd_slot),
    .rd_beat      (h2o_rd_beat),
    .rd_data      (h2o_rd_data),
    .rd_done      (h2o_rd_done),
    .tx_valid     (opt_tx_valid),
    .tx_start     (opt_tx_start),
    .tx_data      (opt_tx_data),
    .unacked      (tx_opt_unacked),
    .ev_sent      (opt_events.flit_sent),
    .ev_replay    (opt_events.replay_started),
    .ev_timeout   (opt_events.replay_timeout),
    .ev_nak_sent  (opt_events.nak_sent)
  );

  rta_rxbuf u_rxbuf_h2o (
    .clk       (clk_core),
    .rst       (rst_core),
    .wr        (h2o_buf_in),
    .rd_en     (h2o_rd_en),
    .rd_slot   (h2o_rd_slot),
    .rd_beat   (h2o_rd_beat),
    .rd_data   (h2o_rd_data),
    .rd_done   (h2o_rd_done),
    .status    (h2o_status),
    .limit     (h2o_limit)
  );

  // ==========================================================================
  // Link-state coordinator, sideband and registers
  // ==========================================================================

  logic host_sb_active;
  logic host_hop_report;
  logic host_hop_retrain;
  logic host_init_done;
  logic host_out_room;
  logic host_send_init_req;
  logic host_send_peer_state;
  logic host_peer_retrain;

  logic opt_sb_active;
  logic opt_hop_report;
  logic opt_hop_retrain;
  logic opt_init_done;
  logic opt_out_room;
  logic opt_send_init_req;
  logic opt_send_peer_state;
  logic opt_peer_retrain;

  rta_coord u_coord (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .host_sb_active       (host_sb_active),
    .host_hop_report      (host_hop_report),
    .host_hop_retrain     (host_hop_retrain),
    .host_init_done       (host_init_done),
    .host_out_room        (host_out_room),
    .host_send_init_req   (host_send_init_req),
    .host_send_peer_state (host_send_peer_state),
    .host_peer_retrain    (host_peer_retrain),
    .opt_sb_active        (opt_sb_active),
    .opt_hop_report       (opt_hop_report),
    .opt_hop_retrain      (opt_hop_retrain),
    .opt_init_done        (opt_init_done),
    .opt_out_room         (opt_out_room),
    .opt_send_init_req    (opt_send_init_req),
    .opt_send_peer_state  (opt_send_peer_state),
    .opt_peer_retrain     (opt_peer_retrain),
    .host_hop             (host_hop),
    .opt_hop              (opt_hop),
    .tx_host_control      (tx_host_control),
    .tx_opt_control       (tx_opt_control)
  );

  rta_sb u_sb_host (
    .clk_core           (clk_core),
    .clk_sb             (clk_sb),
    .rst_core           (rst_core),
    .core_reset_pending (core_reset_pending),
    .rst_sb             (rst_sb),
    .sb_in_valid        (sb_host_in_valid),
    .sb_in_ready        (sb_host_in_ready),
    .sb_in_data         (sb_host_in_data),
    .sb_out_valid       (sb_host_out_valid),
    .sb_out_ready       (sb_host_out_ready),
    .sb_out_data        (sb_host_out_data),
    .active             (host_sb_active),
    .hop_report         (host_hop_report),
    .hop_retrain        (host_hop_retrain),
    .init_done          (host_init_done),
    .out_room           (host_out_room),
    .send_init_req      (host_send_init_req),
    .send_peer_state    (host_send_peer_state),
    .peer_retrain       (host_peer_retrain)
  );

  rta_sb u_sb_opt (
    .clk_core           (clk_core),
    .clk_sb             (clk_sb),
    .rst_core           (rst_core),
    .core_reset_pending (core_reset_pending),
    .rst_sb             (rst_sb),
    .sb_in_valid        (sb_opt_in_valid),
    .sb_in_ready        (sb_opt_in_ready),
    .sb_in_data         (sb_opt_in_data),
    .sb_out_valid       (sb_opt_out_valid),
    .sb_out_ready       (sb_opt_out_ready),
    .sb_out_data        (sb_opt_out_data),
    .active             (opt_sb_active),
    .hop_report         (opt_hop_report),
    .hop_retrain        (opt_hop_retrain),
    .init_done          (opt_init_done),
    .out_room           (opt_out_room),
    .send_init_req      (opt_send_init_req),
    .send_peer_state    (opt_send_peer_state),
    .peer_retrain       (opt_peer_retrain)
  );

  rta_regs u_regs (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core        (rst_core),
    .core_reset_soon (core_reset_soon),
    .rst_cfg         (rst_cfg),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .host_hop        (host_hop),
    .opt_hop         (opt_hop),
    .h2o_count       (h2o_status.count),
    .o2h_count       (o2h_status.count),
    .tx_host_unacked (tx_host_unacked),
    .tx_opt_unacked  (tx_opt_unacked),
    .host_events     (host_events),
    .opt_events      (opt_events),
    .ctrl_timeout    (ctrl_timeout)
  );

endmodule
