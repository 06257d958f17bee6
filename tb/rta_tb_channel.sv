// ============================================================================
// rta_tb_channel.sv : link channel with delay and error injection
// ============================================================================

module rta_tb_channel
  import rta_tb_pkg::*;
#(
  parameter string NAME  = "",
  parameter int    DELAY = 46
) (
  input  logic             clk,
  input  channel_control_t control,
  output channel_status_t  status,

  input  logic         in_valid,
  input  logic         in_start,
  input  logic [255:0] in_data,

  output logic         out_valid    = 0,
  output logic         out_start    = 0,
  output logic [255:0] out_data     = '0,
  output logic         out_injected = 0,
  output logic         out_cut      = 0
);

  localparam int CORRUPT_BEAT = 3;
  localparam int CORRUPT_BIT  = 77;

  // ---------------------------------------------------------------- statistics
  int  flits   = 0;
  int  dropped = 0;
  int  damaged = 0;

  // ---------------------------------------------------------------- requests done
  int  drop_payload    = 0;
  int  drop_credit     = 0;
  int  drop_nak        = 0;
  int  corrupt_payload = 0;
  int  corrupt_credit  = 0;
  int  retype_credit   = 0;
  int  cuts            = 0;
  int  gaps            = 0;
  int  strays          = 0;

  typedef struct {
    longint exit;
    bit     start;
    beat_t  data;
    bit     damaged;
    int     flit;
  } entry_t;

  entry_t queue [$];
  longint cycle     = 0;
  longint last_exit = 0;

  bit     in_open   = 0;
  int     in_beat   = 0;
  int     in_flit   = 0;
  bit     in_drop   = 0;
  bit     in_damage = 0;
  bit     in_retype = 0;
  bit     in_cut    = 0;
  bit     in_gap    = 0;

  bit     out_open    = 0;
  int     out_flit    = 0;
  int     out_beat    = 0;
  bit     cut_pending = 0;

  always_comb begin
    status.flits   = flits;
    status.dropped = dropped;
    status.damaged = damaged;
    status.empty   = queue.size() == 0 && !in_open;
  end

  // Removing beats of a flit whose start has already left marks the next
  // start, so the receiver knows why the flit it holds was cut.
  function automatic void remove_flit(int flit);
    for (int i = queue.size() - 1; i >= 0; i--) begin
      if (queue[i].flit == flit) begin
        if (out_open && out_flit == flit) cut_pending = 1;
        queue.delete(i);
      end
    end
  endfunction

  function automatic void clear();
    if (out_open) cut_pending = 1;
    queue.delete();
    in_open = 0;
  endfunction

  function automatic void push(bit start, beat_t data, bit damaged, bit late);
    entry_t entry;
    entry.exit = cycle - 1 + DELAY + (late ? 1 : 0);
    if (entry.exit <= last_exit) entry.exit = last_exit + 1;
    last_exit     = entry.exit;
    entry.start   = start;
    entry.data    = data;
    entry.damaged = damaged;
    entry.flit    = in_flit;
    queue.push_back(entry);
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (control.down) clear();

    // input side, the beat of the previous cycle
    if (in_valid && !control.down) begin
      if (in_start) begin
        logic [1:0] kind;
        kind      = in_data[1:0];
        in_open   = 1;
        in_beat   = 0;
        in_flit++;
        flits++;
        in_drop   = 0;
        in_damage = 0;
        in_retype = 0;
        in_cut    = 0;
        in_gap    = 0;
        if (control.drop_all) begin
          in_drop = 1;
        end else if (kind == TYPE_PAYLOAD && drop_payload < control.drop_payload) begin
          drop_payload++;
          in_drop = 1;
        end else if (kind == TYPE_CREDIT && drop_credit < control.drop_credit) begin
          drop_credit++;
          in_drop = 1;
        end else if (kind == TYPE_PAYLOAD && corrupt_payload < control.corrupt_payload) begin
          corrupt_payload++;
          in_damage = 1;
        end else if (kind == TYPE_CREDIT && corrupt_credit < control.corrupt_credit) begin
          corrupt_credit++;
          in_damage = 1;
        end else if (kind == TYPE_CREDIT && retype_credit < control.retype_credit) begin
          retype_credit++;
          in_retype = 1;
        end else if (cuts < control.cuts) begin
          cuts++;
          in_cut = 1;
        end
        if (!in_drop && gaps < control.gaps) begin
          gaps++;
          in_gap = 1;
        end
        if (in_drop) dropped++;
        if (in_damage || in_retype || in_cut) damaged++;
      end

      if (in_open) begin
        beat_t data;
        data = in_data;
        if (in_damage && in_beat == CORRUPT_BEAT) data[CORRUPT_BIT] = ~data[CORRUPT_BIT];
        if (in_retype && in_beat == 0) data[1:0] = TYPE_PAYLOAD;
        if (in_beat == 7 && drop_nak < control.drop_nak && data[192 + 8] && !in_drop) begin
          drop_nak++;
          dropped++;
          remove_flit(in_flit);
          in_drop = 1;
        end
        if (!in_drop && !(in_cut && in_beat >= 5))
          push(in_start, data, in_damage || in_retype || in_cut, in_gap && in_beat == 3);
        in_beat++;
        if (in_beat == 8) in_open = 0;
      end
    end else if (!in_valid && !in_open && strays < control.strays && !control.down) begin
      strays++;
      push(0, {8{32'hA5A5_5A5A}}, 0, 0);
    end

    // output side
    if (queue.size() != 0 && queue[0].exit < cycle)
      fail($sformatf("channel %s: beat left late", NAME));
    if (queue.size() != 0 && queue[0].exit == cycle) begin
      entry_t entry;
      entry = queue.pop_front();
      out_valid    <= 1;
      out_start    <= entry.start;
      out_data     <= entry.data;
      out_injected <= entry.damaged;
      out_cut      <= entry.start && cut_pending;
      if (entry.start) begin
        cut_pending = 0;
        out_open    = 1;
        out_flit    = entry.flit;
        out_beat    = 0;
      end
      if (out_open) begin
        out_beat++;
        if (out_beat == 8) out_open = 0;
      end
    end else begin
      out_valid    <= 0;
      out_start    <= 0;
      out_data     <= '0;
      out_injected <= 0;
      out_cut      <= 0;
    end
  end

endmodule
