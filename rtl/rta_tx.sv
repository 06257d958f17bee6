// ============================================================================
// rta_tx.sv : flit transmitter with replay buffer
// ============================================================================

module rta_tx
  import rta_pkg::*;
#(
  parameter int STAGING_ENTRIES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [7:0]           timeout,
  input  tx_control_t          control,
  input  far_info_t            far_info,
  input  ack_state_t           ack_state,
  output logic                 nak_sent,
  input  logic [7:0]           adv_limit,

  input  buf_status_t          buf_status,
  output logic                 rd_en,
  output logic [3:0]           rd_slot,
  output logic [2:0]           rd_beat,
  input  logic [BEAT_BITS-1:0] rd_data,
  output logic                 rd_done,

  output logic                 tx_valid,
  output logic                 tx_start,
  output logic [BEAT_BITS-1:0] tx_data,

  output logic [5:0]           unacked,
  output logic                 ev_sent,
  output logic                 ev_replay,
  output logic                 ev_timeout,
  output logic                 ev_nak_sent
);

  // ==========================================================================
  // Replay control
  // ==========================================================================

  logic       grant_new;
  logic       grant_replay;
  logic       grant_credit;
  logic       replay_active;
  logic       window_open;
  logic [7:0] new_seq;
  logic [7:0] replay_seq;

  rta_tx_replay u_replay (
    .clk           (clk),
    .rst           (rst),
    .timeout       (timeout),
    .hold          (control.hold),
    .replay_all    (control.replay_all),
    .far_valid     (far_info.valid),
    .far_ack       (far_info.ack),
    .far_nak       (far_info.nak),
    .grant_new     (grant_new),
    .grant_replay  (grant_replay),
    .replay_active (replay_active),
    .window_open   (window_open),
    .new_seq       (new_seq),
    .replay_seq    (replay_seq),
    .unacked       (unacked),
    .ev_replay     (ev_replay),
    .ev_timeout    (ev_timeout)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic       granted_new;
  logic       granted_any;
  logic       fill;
  logic       dirty;
  logic [7:0] trailer_ack;
  logic       trailer_nak;
  logic [7:0] status_limit;

  rta_tx_status u_status (
    .clk           (clk),
    .rst           (rst),
    .ack_state     (ack_state),
    .adv_limit     (adv_limit),
    .nak_received  (far_info.valid & far_info.nak),
    .hold          (control.hold),
    .freeze_limit  (control.freeze_limit),
    .refresh       (control.refresh),
    .flit_started  (granted_any),
    .fill          (fill),
    .dirty         (dirty),
    .trailer_ack   (trailer_ack),
    .trailer_nak   (trailer_nak),
    .status_limit  (status_limit),
    .nak_sent      (nak_sent)
  );

  assign ev_nak_sent = nak_sent;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic       flit_waiting;
  logic [1:0] header_type;
  logic [7:0] header_seq;
  logic [7:0] header_tcount;

  // a flit whose verdict is at the buffer this cycle counts as waiting
  assign flit_waiting = (buf_status.count != 5'd0) | buf_status.verdict_keep;

  rta_tx_arbiter u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .far_valid     (far_info.valid),
    .far_limit_in  (far_info.limit),
    .hold          (control.hold),
    .replay_active (replay_active),
    .window_open   (window_open),
    .flit_waiting  (flit_waiting),
    .dirty         (dirty),
    .new_seq       (new_seq),
    .replay_seq    (replay_seq),
    .grant_new     (grant_new),
    .grant_replay  (grant_replay),
    .grant_credit  (grant_credit),
    .granted_new   (granted_new),
    .granted_any   (granted_any),
    .header_type   (header_type),
    .header_seq    (header_seq),
    .header_tcount (header_tcount)
  );

  assign ev_sent = granted_new;

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic                                      mux_new_now;
  logic                                      mux_new_next;
  logic                                      mux_new_after;
  logic [STAGING_ENTRIES-1:0]                first_entry;
  logic [STAGING_ENTRIES-1:0][BEAT_BITS-1:0] entry_data;

  rta_tx_staging #(
    .STAGING_ENTRIES (STAGING_ENTRIES)
  ) u_staging (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .buffer_full   (buf_status.count[4]),
    .wr_slot       (buf_status.wr_slot),
    .wr_beats      (buf_status.wr_beats),
    .verdict_drop  (buf_status.verdict_drop),
    .rd_en         (rd_en),
    .rd_slot       (rd_slot),
    .rd_beat       (rd_beat),
    .rd_done       (rd_done),
    .rd_data       (rd_data),
    .grant_new     (grant_new),
    .mux_new_now   (mux_new_now),
    .mux_new_next  (mux_new_next),
    .mux_new_after (mux_new_after),
    .first_entry   (first_entry),
    .entry_data    (entry_data)
  );

  // ==========================================================================
  // Beat mux and output
  // ==========================================================================

  logic                 replay_lo_enable;
  logic                 replay_lo_write;
  logic [7:0]           replay_lo_addr;
  logic                 replay_hi_enable;
  logic                 replay_hi_write;
  logic [7:0]           replay_hi_addr;
  logic [BEAT_BITS-1:0] replay_wr_data;
  logic [BEAT_BITS-1:0] replay_rd_data;

  rta_tx_output #(
    .STAGING_ENTRIES (STAGING_ENTRIES)
  ) u_output (
    .clk              (clk),
    .rst              (rst),
    .grant_new        (grant_new),
    .grant_replay     (grant_replay),
    .grant_credit     (grant_credit),
    .new_index        (new_seq[4:0]),
    .replay_index     (replay_seq[4:0]),
    .first_entry      (first_entry),
    .entry_data       (entry_data),
    .mux_new_now      (mux_new_now),
    .mux_new_next     (mux_new_next),
    .mux_new_after    (mux_new_after),
    .replay_lo_enable (replay_lo_enable),
    .replay_lo_write  (replay_lo_write),
    .replay_lo_addr   (replay_lo_addr),
    .replay_hi_enable (replay_hi_enable),
    .replay_hi_write  (replay_hi_write),
    .replay_hi_addr   (replay_hi_addr),
    .replay_wr_data   (replay_wr_data),
    .replay_rd_data   (replay_rd_data),
    .header_type      (header_type),
    .header_seq       (header_seq),
    .header_tcount    (header_tcount),
    .trailer_ack      (trailer_ack),
    .trailer_nak      (trailer_nak),
    .status_limit     (status_limit),
    .fill             (fill),
    .tx_valid         (tx_valid),
    .tx_start         (tx_start),
    .tx_data          (tx_data)
  );

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  // The macro clocks stop between accesses.
  logic replay_lo_clk;
  logic replay_hi_clk;

  rta_clock_gate u_gate_replay_lo (
    .clk       (clk),
    .enable    (replay_lo_enable),
    .scan_en   (scan_en),
    .gated_clk (replay_lo_clk)
  );

  rta_clock_gate u_gate_replay_hi (
    .clk       (clk),
    .enable    (replay_hi_enable),
    .scan_en   (scan_en),
    .gated_clk (replay_hi_clk)
  );

  rta_sram_256x128 u_replay_lo (
    .clk     (replay_lo_clk),
    .enable  (replay_lo_enable),
    .wr_en   (replay_lo_write),
    .addr    (replay_lo_addr),
    .wr_data (replay_wr_data[127:0]),
    .rd_data (replay_rd_data[127:0])
  );

  rta_sram_256x128 u_replay_hi (
    .clk     (replay_hi_clk),
    .enable  (replay_hi_enable),
    .wr_en   (replay_hi_write),
    .addr    (replay_hi_addr),
    .wr_data (replay_wr_data[255:128]),
    .rd_data (replay_rd_data[255:128])
  );

endmodule
