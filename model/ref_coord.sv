// ============================================================================
// ref_coord.sv : hop states, retrain reports and link initialization
// ============================================================================
module ref_coord (
  input  logic            clock,
  input  logic            core_reset,
  input  logic            fifo_held,

  input  logic [1:0]      inbound_valid,
  input  logic [1:0][31:0] inbound_data,
  input  logic [1:0]      outbound_ready,
  output logic [1:0]      outbound_valid,
  output logic [1:0][31:0] outbound_data,

  output logic [1:0][1:0] hop_state,
  output logic [1:0]      retrain_end
);

  localparam logic [1:0] HOP_INIT    = 2'd0;
  localparam logic [1:0] HOP_UP      = 2'd1;
  localparam logic [1:0] HOP_RETRAIN = 2'd2;

  localparam logic [7:0] OP_HOP_STATE      = 8'h01;
  localparam logic [7:0] OP_LINK_INIT_DONE = 8'h02;
  localparam logic [7:0] OP_PEER_STATE     = 8'h81;
  localparam logic [7:0] OP_LINK_INIT_REQ  = 8'h82;

  logic [1:0] init_pending = 2'b11;
  logic [1:0] peer_pending = 2'b00;

  logic [1:0][1:0] next_state;
  logic [1:0]      retrain_start;
  logic [1:0]      peer_wanted;
  logic [1:0]      init_wanted;

  initial hop_state = '0;

  // ---------------------------------------------------------------- inbound messages
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      next_state[side]    = hop_state[side];
      retrain_start[side] = 1'b0;
      retrain_end[side]   = 1'b0;
      if (inbound_valid[side]) begin
        case (inbound_data[side][31:24])
          OP_HOP_STATE: begin
            if (hop_state[side] == HOP_UP && inbound_data[side][0]) begin
              next_state[side]    = HOP_RETRAIN;
              retrain_start[side] = 1'b1;
            end else if (hop_state[side] == HOP_RETRAIN && !inbound_data[side][0]) begin
              next_state[side]  = HOP_UP;
              retrain_end[side] = 1'b1;
            end
          end
          OP_LINK_INIT_DONE: begin
            if (hop_state[side] == HOP_INIT)
              next_state[side] = HOP_UP;
          end
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------- outbound messages
  // A PEER_STATE message carries the other hop's state as it stands after this
  // cycle, so a report decided together with a state change carries the new state.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      peer_wanted[side]    = peer_pending[side] || retrain_start[1 - side] || retrain_end[1 - side];
      init_wanted[side]    = init_pending[side];
      outbound_valid[side] = outbound_ready[side] && (init_wanted[side] || peer_wanted[side]);
      if (init_wanted[side])
        outbound_data[side] = {OP_LINK_INIT_REQ, 24'h0};
      else
        outbound_data[side] = {OP_PEER_STATE, 23'h0, next_state[1 - side] == HOP_RETRAIN};
    end
  end

  // ---------------------------------------------------------------- state
  always @(posedge clock) begin
    if (core_reset) begin
      hop_state    <= {HOP_INIT, HOP_INIT};
      init_pending <= 2'b11;
      peer_pending <= 2'b00;
    end else begin
      hop_state <= next_state;
      for (int side = 0; side < 2; side++) begin
        if (fifo_held) begin
          peer_pending[side] <= 1'b1;
          init_pending[side] <= init_pending[side] || next_state[side] == HOP_INIT;
        end else begin
          init_pending[side] <= init_wanted[side] && !outbound_ready[side];
          peer_pending[side] <= peer_wanted[side] && !(outbound_ready[side] && !init_wanted[side]);
        end
      end
    end
  end

endmodule
