// ============================================================================
// rta_regs.sv : AXI4-Lite registers and event counters
// ============================================================================

module rta_regs
  import rta_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core,
  input  logic [2:0]   core_reset_soon,
  input  logic         rst_cfg,

  // ---------------------------------------------------------------- AXI4-Lite, clk_cfg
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

  // ---------------------------------------------------------------- status, clk_core
  input  hop_state_t   host_hop,
  input  hop_state_t   opt_hop,
  input  logic [4:0]   h2o_count,
  input  logic [4:0]   o2h_count,
  input  logic [5:0]   tx_host_unacked,
  input  logic [5:0]   tx_opt_unacked,
  input  side_events_t host_events,
  input  side_events_t opt_events,

  // ---------------------------------------------------------------- control, clk_cfg
  output logic [7:0]   ctrl_timeout
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // word addresses, byte address bits 11:2
  localparam logic [9:0]  WORD_ID      = 10'h000;
  localparam logic [9:0]  WORD_CTRL    = 10'h001;
  localparam logic [9:0]  WORD_STATUS  = 10'h002;
  localparam logic [9:0]  WORD_CLEAR   = 10'h003;
  localparam logic [5:0]  WORD_COUNTER = 6'h01;

  localparam logic [31:0] ID_VALUE     = 32'h52544131;
  localparam logic [7:0]  TIMEOUT_INIT = 8'h1F;
  localparam int          COUNTERS     = 16;

  // ==========================================================================
  // Core reset seen from clk_cfg
  // ==========================================================================

  // An access accepted at a clk_cfg edge reaches the core domain at the
  // next two clk_core edges. The port therefore closes for a clk_cfg cycle
  // if the core domain is in reset at the edge that ends it or at either of
  // the two after, which the core reset pipeline shows at the edge that
  // starts it. At the end of a reset this opens at the first clk_cfg edge at
  // which the core domain runs.
  logic core_reset_near;
  logic port_reset;

  always_ff @(posedge clk_cfg) begin
    core_reset_near <= |core_reset_soon;
  end

  assign port_reset = rst_cfg | core_reset_near;

  // ==========================================================================
  // Write channels
  // ==========================================================================

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic        perform;
  logic        clear_hit;
  logic [15:0] clear;
  logic        unused_write_bits;

  assign axil_awready      = ~port_reset & ~aw_held & ~axil_bvalid;
  assign axil_wready       = ~port_reset & ~w_held & ~axil_bvalid;
  assign axil_bresp        = 2'b00;
  assign perform           = aw_held & w_held;
  assign unused_write_bits = ^{axil_awaddr[1:0], axil_wdata[31:16], axil_wstrb[3:2]};

  // only the two low byte lanes hold writable bits
  always_ff @(posedge clk_cfg) begin
    if (axil_awvalid && axil_awready) begin
      aw_word <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata[15:0];
      w_strb <= axil_wstrb[1:0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_held <= 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        w_held <= 1'b1;
      end
      if (perform) begin
        aw_held     <= 1'b0;
        w_held      <= 1'b0;
        axil_bvalid <= 1'b1;
      end
      if (axil_bvalid && axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // CTRL and COUNT_CLEAR
  // ==========================================================================

  // CTRL bit 8 (RESERVE) has no flop in this revision and reads zero.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      ctrl_timeout <= TIMEOUT_INIT;
    end else if (perform && aw_word == WORD_CTRL && w_strb[0]) begin
      ctrl_timeout <= w_data[7:0];
    end
  end

  // The clear is decoded from the held write, so it zeroes the counters at
  // both clk_core edges of the clk_cfg cycle that performs the write.
  assign clear_hit   = perform & (aw_word == WORD_CLEAR);
  assign clear[7:0]  = (clear_hit & w_strb[0]) ? w_data[7:0] : 8'd0;
  assign clear[15:8] = (clear_hit & w_strb[1]) ? w_data[15:8] : 8'd0;

  // ==========================================================================
  // Event counters, clk_core
  // ==========================================================================

  // The index order differs from the bit order of side_events_t, so every
  // strobe is mapped by name.
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  assign counter_event[0]  = host_events.flit_kept;
  assign counter_event[1]  = host_events.crc_error;
  assign counter_event[2]  = host_events.discarded;
  assign counter_event[3]  = host_events.nak_received;
  assign counter_event[4]  = host_events.nak_sent;
  assign counter_event[5]  = host_events.replay_started;
  assign counter_event[6]  = host_events.replay_timeout;
  assign counter_event[7]  = host_events.flit_sent;
  assign counter_event[8]  = opt_events.flit_kept;
  assign counter_event[9]  = opt_events.crc_error;
  assign counter_event[10] = opt_events.discarded;
  assign counter_event[11] = opt_events.nak_received;
  assign counter_event[12] = opt_events.nak_sent;
  assign counter_event[13] = opt_events.replay_started;
  assign counter_event[14] = opt_events.replay_timeout;
  assign counter_event[15] = opt_events.flit_sent;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    rta_regs_counter u_counter (
      .clk          (clk_core),
      .rst          (rst_core),
      .clear        (clear[index]),
      .event_strobe (counter_event[index]),
      .count        (counter[index])
    );
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_held;
  logic [9:0]  ar_word;
  logic [31:0] read_value;
  logic        unused_read_bits;

  assign axil_arready     = ~port_reset & ~ar_held & ~axil_rvalid;
  assign axil_rresp       = 2'b00;
  assign unused_read_bits = ^axil_araddr[1:0];

  always_comb begin
    read_value = '0;
    case (ar_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value[7:0] = ctrl_timeout;
      end
      WORD_STATUS: begin
        read_value[1:0]   = host_hop;
        read_value[3:2]   = opt_hop;
        read_value[8:4]   = h2o_count;
        read_value[13:9]  = o2h_count;
        read_value[19:14] = tx_host_unacked;
        read_value[25:20] = tx_opt_unacked;
      end
      default: begin
        if (ar_word[9:4] == WORD_COUNTER) begin
          read_value = counter[ar_word[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (axil_arvalid && axil_arready) begin
      ar_word <= axil_araddr[11:2];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      ar_held     <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata  <= '0;
    end else begin
      if (axil_arvalid && axil_arready) begin
        ar_held <= 1'b1;
      end
      if (ar_held) begin
        ar_held     <= 1'b0;
        axil_rvalid <= 1'b1;
        axil_rdata  <= read_value;
      end
      if (axil_rvalid && axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
