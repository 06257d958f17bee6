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
  int          stale_sent    = 0;
  int          streamed      = 0;

  // The retrain state that the adapter has been told, from the last
  // HOP_STATE taken since LINK_INIT_DONE, which the adapter ignores in init.
  bit          initialized   = 0;
  bit          reported      = 0;

  // ---------------------------------------------------------------- request numbers
  // The number of the last request taken, which the next one must follow,
  // the request whose initialization is under way and the last one answered.
  logic [7:0]  last_request  = '0;
  logic [7:0]  pending       = '0;
  logic [7:0]  answered      = '0;

  // Each message waits with a mark that says whether it answers the request
  // under way, which lets the far end go once the adapter has taken it.
  logic [31:0] queue  [$];
  bit          answer [$];
  int          init_step    = 0;
  int          release_step = 0;
  bit          retraining   = 0;
  int          fillers      = 0;
  int          answers      = 0;

  // With control.stream, the current hop state is offered on the port in
  // every cycle in which no other message waits, so that a port that opens
  // at any edge takes one. The adapter ignores it as a repeat or in init.
  bit          in_streamed  = 0;

  always_comb begin
    status.init_requests = init_requests;
    status.peer_messages = peer_messages;
    status.peer_state    = peer_state;
    status.messages_sent = messages_sent;
    status.reported      = reported;
    status.last_request  = last_request;
    status.stale_sent    = stale_sent;
    status.streamed      = streamed;
  end

  function automatic void send(logic [31:0] message, bit answers_request = 0);
    queue.push_back(message);
    answer.push_back(answers_request);
  endfunction

  function automatic logic [31:0] hop_state(bit retrain);
    return {OP_HOP_STATE, 23'h0, retrain};
  endfunction

  function automatic logic [31:0] init_done(logic [7:0] number);
    return {OP_INIT_DONE, 16'h0, number};
  endfunction

  // Messages that the adapter must ignore: an unknown opcode, the current
  // hop state again, and LINK_INIT_DONE for the request answered last, which
  // the adapter discards once a newer request has left and ignores outside
  // init.
  function automatic logic [31:0] filler(int index);
    case (index % 3)
      0:       return {8'h47, 24'h00A5C3};
      1:       return hop_state(retraining);
      default: return init_done(answered);
    endcase
  endfunction

  // The answer to the request under way, sent now as if the drain had ended.
  function automatic void answer_now();
    init_step = 0;
    far_reset <= 0;
    answered  = pending;
    send(init_done(pending), 1);
  endfunction

  // ---------------------------------------------------------------- message from the adapter
  // With stale_answers, a request that comes while the one before is still
  // under way finds the answer to that one already on its way.
  function automatic void take(logic [31:0] message);
    case (message[31:24])
      OP_INIT_REQ: begin
        if (message[23:8] != 0)
          fail($sformatf("%s link manager: LINK_INIT_REQ with argument %h", NAME, message[23:0]));
        if (message[7:0] != last_request + 8'd1)
          fail($sformatf("%s link manager: LINK_INIT_REQ number %0d after %0d", NAME, message[7:0], last_request));
        if (init_step != 0 && control.stale_answers) begin
          send(init_done(pending));
          stale_sent++;
        end
        init_requests++;
        last_request = message[7:0];
        pending      = message[7:0];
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
      // present in the first cycle after the pin rises. The request numbers
      // restart, so an initialization under way is dropped unanswered and
      // only a request taken after the reset is answered.
      retraining = control.retraining;
      queue.delete();
      answer.delete();
      send(hop_state(retraining));
      in_valid     <= 1;
      in_data      <= queue[0];
      in_streamed   = 0;
      out_ready    <= 0;
      init_step     = 0;
      last_request  = '0;

    end else begin

      // inbound port
      if (in_valid && in_ready && in_streamed) begin
        streamed++;
        if (initialized) reported = in_data[0];
      end else if (in_valid && in_ready) begin
        messages_sent++;
        if (queue[0][31:24] == OP_HOP_STATE && initialized) reported = queue[0][0];
        if (answer[0]) begin
          initialized  = 1;
          release_step = 1;
          if (retraining) send(hop_state(1));
        end
        void'(queue.pop_front());
        void'(answer.pop_front());
      end

      // state reports, fillers and answers asked for by the test
      if (control.retraining != retraining) begin
        retraining = control.retraining;
        send(hop_state(retraining));
      end
      while (fillers < control.fillers) begin
        send(filler(fillers));
        fillers++;
      end
      while (answers < control.answers) begin
        if (init_step != 0) begin
          answer_now();
        end else begin
          send(init_done(last_request));
          stale_sent++;
        end
        answers++;
      end
      in_streamed = queue.size() == 0 && control.stream;
      in_valid   <= queue.size() != 0 || in_streamed;
      in_data    <= queue.size() != 0 ? queue[0] : in_streamed ? hop_state(retraining) : 32'h0;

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
        if (init_step <= control.drain_cycles || control.hold_answer) init_step++;
        else answer_now();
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
