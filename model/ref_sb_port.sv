// ============================================================================
// ref_sb_port.sv : sideband port side, request number and output register
// ============================================================================
module ref_sb_port (
  input  logic        clock,
  input  logic        sb_reset,
  input  logic        side_reset,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_keep,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        head_take
);

  localparam logic [7:0] OP_LINK_INIT_DONE = 8'h02;
  localparam logic [7:0] OP_LINK_INIT_REQ  = 8'h82;

  logic [7:0]  number  = 8'h00;
  logic        live    = 1'b0;
  logic        full    = 1'b0;
  logic [31:0] message = '0;
  logic        taken;

  // ---------------------------------------------------------------- inbound filter
  // Only the answer to the live request reaches the FIFO. Any other
  // LINK_INIT_DONE is taken at the port and dropped.
  assign in_keep = in_valid && !(in_data[31:24] == OP_LINK_INIT_DONE && !(live && in_data[7:0] == number));

  // ---------------------------------------------------------------- output register
  assign out_valid = full;
  assign out_data  = full ? message : 32'h0;
  assign taken     = full && out_ready;
  assign head_take = !full || taken;

  always @(posedge clock) begin
    if (side_reset) begin
      full    <= 1'b0;
      message <= '0;
    end else if (head_take) begin
      full    <= head_valid;
      message <= !head_valid ? 32'h0 :
                 head_data[31:24] == OP_LINK_INIT_REQ ? {head_data[31:8], number + 8'd1} : head_data;
    end
  end

  // ---------------------------------------------------------------- request number
  // A request that leaves while the side is in reset sets the number but is
  // not live.
  always @(posedge clock) begin
    if (sb_reset) begin
      number <= 8'h00;
      live   <= 1'b0;
    end else if (taken && message[31:24] == OP_LINK_INIT_REQ) begin
      number <= message[7:0];
      live   <= !side_reset;
    end else if (side_reset) begin
      live   <= 1'b0;
    end
  end

endmodule
