// ============================================================================
// rta_tb_port_monitor.sv : link port monitor and flit recorder
// ============================================================================

module rta_tb_port_monitor
  import rta_tb_pkg::*;
#(
  parameter string NAME  = "",
  parameter bit    CHECK = 0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         valid,
  input  logic         start,
  input  logic [255:0] data,

  output logic         done       = 0,
  output flit_record_t record     = '0,
  output longint       last_valid = 0
);

  longint       cycle   = 0;
  bit           armed   = 0;
  bit           open    = 0;
  int           beat    = 0;
  flit_record_t current = '0;

  // Every sample is of the cycle before the edge. Once enabled, the monitor
  // starts at the first cycle without a beat, so that a flit already under
  // way is not taken for a framing error.
  always @(posedge clk) begin
    cycle++;
    done <= 0;
    if (valid) last_valid <= cycle - 1;
    if (!enable) armed = 0;
    else if (!valid) armed = 1;

    if (!armed) begin
      open = 0;
    end else begin
      if (CHECK) begin
        if (!valid && data != 0)
          fail($sformatf("%s: data %h while valid is low, cycle %0d", NAME, data, cycle - 1));
        if (valid && start && open)
          fail($sformatf("%s: flit cut short at beat %0d, cycle %0d", NAME, beat, cycle - 1));
        if (valid && !start && !open)
          fail($sformatf("%s: beat outside a flit, cycle %0d", NAME, cycle - 1));
        if (!valid && open)
          fail($sformatf("%s: gap after beat %0d of a flit, cycle %0d", NAME, beat - 1, cycle - 1));
      end

      if (valid && start) begin
        open                 = 1;
        beat                 = 0;
        current              = '0;
        current.start        = cycle - 1;
        current.kind         = data[1:0];
        current.seq          = data[15:8];
        current.tcount       = data[23:16];
        current.header_limit = data[31:24];
      end
      if (valid && open) begin
        if (beat == 7) begin
          current.finish = cycle - 1;
          current.ack    = data[192 +: 8];
          current.nak    = data[200];
          current.limit  = data[208 +: 8];
          record <= current;
          done   <= 1;
          open    = 0;
        end
        beat++;
      end
    end
  end

endmodule
