// ============================================================================
// rta_tb_link_manager.sv : sideband link manager of one hop
// ============================================================================

module rta_tb_link_manager
  import rta_tb_pkg::*;
#(
  parameter string NAME = "host"
) (
  input  logic             clk_sb,
  input  logic             rst_sb_n,
  input  manager_control_t control,
  output manager_status_t  status,

  output logic             in_valid  = 0,
  output logic [31:0]      in_data   = '0,
  input  logic             in_ready,

  input  logic             out_valid,
  input  logic [31:0]      out_data,
  output logic             out_ready = 0,

  output logic             far_reset = 1,
  output logic             init_hold = 1
);

  // ---------------------------------------------------------------- statistics
  int          init_requests = 0;
  int          peer_messages = 0;
  bit          peer_state    = 0;
  int          messages_sent = 0;

  // The retrain state that the adapter has been told, from the last
  // HOP_STATE taken since LINK_INIT_DONE, which the adapter ignores in init.
  bit          initialized   = 0;
  bit          reported      = 0;

  logic [31:0] queue [$];
  int          init_step    = 0;
  int          release_step = 0;
  bit          retraining   = 0;
  int          fillers      = 0;

  always_comb begin
    status.init_requests = init_requests;
    status.peer_messages = peer_messages;
    status.peer_state    = peer_state;
    status.messages_sent = messages_sent;
    status.reported      = reported;
  end

  function automatic void send(logic [31:0] message);
    queue.push_back(message);
  endfunction

  function automatic logic [31:0] hop_state(bit retrain);
    return {OP_HOP_STATE, 23'h0, retrain};
  endfunction

  // Messages that the adapter must ignore: an unknown opcode, the current
  // hop state again, and LINK_INIT_DONE outside init. A LINK_INIT_DONE that
  // waits through a core reset would end the adapter's init before the far
  // end and channel are reset, so hold_done sends an unknown opcode instead.
  function automatic logic [31:0] filler(int index);
    case (index % 3)
      0:       return {8'h47, 24'h00A5C3};
      1:       return hop_state(retraining);
      default: return control.hold_done ? {8'h47, 24'h005A3C} : {OP_INIT_DONE, 24'h0};
    endcase
  endfunction

  // ---------------------------------------------------------------- message from the adapter
  function automatic void take(logic [31:0] message);
    case (message[31:24])
      OP_INIT_REQ: begin
        if (message[23:0] != 0)
          fail($sformatf("%s link manager: LINK_INIT_REQ with argument %h", NAME, message[23:0]));
        init_requests++;
        initialized  = 0;
        reported     = 0;
        init_step    = 1;
        release_step = 0;
      end
      OP_PEER_STATE: begin
        if (message[23:1] != 0)
          fail($sformatf("%s link manager: PEER_STATE with argument %h", NAME, message[23:0]));
        peer_messages++;
        peer_state = message[0];
      end
      default:
        fail($sformatf("%s link manager: unknown message %h from the adapter", NAME, message));
    endcase
  endfunction

  always @(posedge clk_sb) begin
    if (!rst_sb_n) begin

      // Messages in the adapter's FIFOs are lost, so the hop state is sent
      // again. It is held on the port through the reset, so that it is
      // present in the first cycle after the pin rises.
      retraining = control.retraining;
      queue.delete();
      queue.push_back(hop_state(retraining));
      in_valid  <= 1;
      in_data   <= queue[0];
      out_ready <= 0;

    end else begin

      // inbound port
      if (in_valid && in_ready) begin
        messages_sent++;
        if (queue[0][31:24] == OP_HOP_STATE && initialized) reported = queue[0][0];
        if (queue[0][31:24] == OP_INIT_DONE) begin
          initialized  = 1;
          release_step = 1;
          if (retraining) queue.push_back(hop_state(1));
        end
        void'(queue.pop_front());
      end

      // state reports and fillers asked for by the test
      if (control.retraining != retraining) begin
        retraining = control.retraining;
        send(hop_state(retraining));
      end
      while (fillers < control.fillers) begin
        send(filler(fillers));
        fillers++;
      end
      in_valid <= queue.size() != 0;
      in_data  <= queue.size() != 0 ? queue[0] : 32'h0;

      // outbound port
      if (control.enable && out_valid && out_ready) take(out_data);
      if (control.enable && !out_valid && out_data != 0)
        fail($sformatf("%s link manager: sideband data %h while valid is low", NAME, out_data));
      out_ready <= control.enable && !control.out_stall;

      // Link initialization: hold the far end in reset until every beat that
      // it sent before can have reached the adapter, answer, and let the far
      // end send two cycles after the answer has been taken. The far end's
      // receiver is reset for as long, so the adapter's own old beats die
      // there too.
      if (init_step != 0) begin
        far_reset <= 1;
        init_hold <= 1;
        if (init_step <= control.drain_cycles || control.hold_answer) begin
          init_step++;
        end else begin
          init_step = 0;
          far_reset <= 0;
          send({OP_INIT_DONE, 24'h0});
        end
      end
      if (release_step != 0) begin
        release_step++;
        if (release_step > 2) begin
          release_step = 0;
          init_hold <= 0;
        end
      end
    end
  end

endmodule
