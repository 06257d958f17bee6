// ============================================================================
// rta_rxbuf.sv : 16-flit receive buffer and credit limit
// ============================================================================

module rta_rxbuf
  import rta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  xfer_t                wr,

  input  logic                 rd_en,
  input  logic [3:0]           rd_slot,
  input  logic [2:0]           rd_beat,
  output logic [BEAT_BITS-1:0] rd_data,
  input  logic                 rd_done,

  output buf_status_t          status,
  output logic [7:0]           limit
);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [4:0] count;
  logic [3:0] head;
  logic [3:0] wr_slot;
  logic [3:0] wr_beats;

  logic       full;
  logic       wr_en;
  logic       commit;
  logic       overflow;
  logic       drop;
  logic       restart_beat;

  assign full         = count[4];
  assign wr_en        = wr.beat_valid & ~full;
  assign commit       = wr.verdict_valid & wr.keep & ~full;
  assign overflow     = wr.verdict_valid & wr.keep & full;
  assign drop         = wr.verdict_valid & ~commit;

  // A cut flit's verdict arrives with beat 0 of the flit that cut it.
  assign restart_beat = wr_en & (wr.beat_index == 3'd0) & ~wr.keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end else if (commit & ~rd_done) begin
      count <= count + 5'd1;
    end else if (rd_done & ~commit) begin
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
    end else if (rd_done) begin
      head <= head + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_slot <= 4'd0;
    end else if (commit) begin
      wr_slot <= wr_slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_beats <= 4'd0;
    end else if (wr.verdict_valid) begin
      wr_beats <= {3'd0, restart_beat};
    end else if (wr_en) begin
      wr_beats <= {1'b0, wr.beat_index} + 4'd1;
    end
  end

  assign status.count        = count;
  assign status.head         = head;
  assign status.wr_slot      = wr_slot;
  assign status.wr_beats     = wr_beats;
  assign status.verdict_keep = commit;
  assign status.verdict_drop = drop;

  // ==========================================================================
  // Credit limit
  // ==========================================================================

  logic [7:0] verdict_frees;

  assign verdict_frees = wr.verdict_valid ? wr.free_now + {7'd0, overflow} : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= 8'(BUF_SLOTS);
    end else begin
      limit <= limit + verdict_frees + {7'd0, rd_done};
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [6:0] wr_addr;
  logic [6:0] rd_addr;

  assign wr_addr = {wr_slot, wr.beat_index};
  assign rd_addr = {rd_slot, rd_beat};

  rta_regfile_128x64 u_bank0 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr.data[63:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[63:0])
  );

  rta_regfile_128x64 u_bank1 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr.data[127:64]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[127:64])
  );

  rta_regfile_128x64 u_bank2 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr.data[191:128]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[191:128])
  );

  rta_regfile_128x64 u_bank3 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr.data[255:192]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[255:192])
  );

endmodule
