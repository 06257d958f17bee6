// ============================================================================
// rta_sb_fifo.sv : four-entry Gray-pointer clock-crossing FIFO
// ============================================================================

module rta_sb_fifo #(
  parameter int WIDTH = 32
) (
  // ---------------------------------------------------------------- write side
  input  logic             wr_clk,
  input  logic             wr_hold,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  // ---------------------------------------------------------------- read side
  input  logic             rd_clk,
  input  logic             rd_hold,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] storage [4];
  logic [2:0]       wr_binary;
  logic [2:0]       wr_gray;
  logic [2:0]       wr_binary_next;
  logic [2:0]       rd_gray_at_wr;
  logic [2:0]       rd_gray_synced;
  logic [1:0]       wr_settle;
  logic             full;
  logic             write;
  logic [2:0]       rd_binary;
  logic [2:0]       rd_gray;
  logic [2:0]       rd_binary_next;
  logic [2:0]       wr_gray_at_rd;
  logic [2:0]       wr_gray_synced;
  logic [1:0]       rd_settle;
  logic             empty;
  logic             read;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // full when the pointers differ in the two top Gray bits only
  assign rd_gray_at_wr  = wr_settle[1] ? rd_gray_synced : 3'd0;
  assign full           = (wr_gray == {~rd_gray_at_wr[2:1], rd_gray_at_wr[0]});
  assign wr_ready       = ~wr_hold & ~full;
  assign write          = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage has no reset; an entry is read only after its write is visible
  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[wr_binary[1:0]] <= wr_data;
    end
  end

  rta_sync #(
    .WIDTH (3)
  ) u_sync_rd_pointer (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  // The synchronizer has no reset, so its output reads zero for two cycles
  // after this side is released, as if both of its stages had been reset.
  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_settle <= 2'b00;
    end else begin
      wr_settle <= {wr_settle[0], 1'b1};
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign wr_gray_at_rd  = rd_settle[1] ? wr_gray_synced : 3'd0;
  assign empty          = (rd_gray == wr_gray_at_rd);
  assign rd_valid       = ~rd_hold & ~empty;
  assign read           = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + 3'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (read) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Storage is not reset, so the data is forced low while nothing is valid
  // to keep the reader independent of the start state.
  assign rd_data = rd_valid ? storage[rd_binary[1:0]] : '0;

  rta_sync #(
    .WIDTH (3)
  ) u_sync_wr_pointer (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_settle <= 2'b00;
    end else begin
      rd_settle <= {rd_settle[0], 1'b1};
    end
  end

endmodule
