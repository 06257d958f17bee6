// ============================================================================
// rta_tx_staging.sv : buffer reads and staging entries
// ============================================================================

module rta_tx_staging
  import rta_pkg::*;
#(
  parameter int STAGING_ENTRIES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 buffer_full,
  input  logic [3:0]           wr_slot,
  input  logic [3:0]           wr_beats,
  input  logic                 verdict_drop,
  output logic                 rd_en,
  output logic [3:0]           rd_slot,
  output logic [2:0]           rd_beat,
  output logic                 rd_done,
  input  logic [BEAT_BITS-1:0] rd_data,

  input  logic                 grant_new,
  input  logic                 mux_new_now,
  input  logic                 mux_new_next,
  input  logic                 mux_new_after,

  output logic [STAGING_ENTRIES-1:0]                first_entry,
  output logic [STAGING_ENTRIES-1:0][BEAT_BITS-1:0] entry_data
);

  localparam int S = STAGING_ENTRIES;

  // accepted range of the setting
  always_comb begin
    assert (S >= 2 && S <= 6);
  end

  // ==========================================================================
  // Next beat to read
  // ==========================================================================

  // Every beat of every flit is read in order, so the slot read here is the
  // buffer's head, or head + 1 in the cycle after the read of beat 7.
  logic [3:0] next_slot;
  logic [2:0] next_beat;
  logic       at_write_slot;
  logic       committed;
  logic       written;
  logic       readable;
  logic       flush;

  assign at_write_slot = next_slot == wr_slot;
  assign committed     = ~at_write_slot | buffer_full;
  assign written       = at_write_slot & ~buffer_full & ~verdict_drop
                       & (wr_beats > {1'b0, next_beat});
  assign readable      = committed | written;

  // Beats read ahead from a flit that is then dropped are given back.
  assign flush         = at_write_slot & ~buffer_full & verdict_drop;

  // ==========================================================================
  // Room in the staging entries
  // ==========================================================================

  // held counts beats read and not yet at the mux before this cycle. A read
  // issued now lands at the end of the next cycle, so it may take an entry
  // whose beat passes the mux in either of the next two cycles.
  logic [3:0] held;
  logic [3:0] passing;
  logic       room;
  logic       issue;

  assign passing = {3'd0, mux_new_now} + {3'd0, mux_new_next} + {3'd0, mux_new_after};
  assign room    = held < 4'(S) + passing;

  // No more than S beats are read ahead of a grant, and the granted flit
  // frees two entries in the next two cycles, so a grant always makes room.
  // The read enable is thereby a copy of the grant.
  assign issue = readable & ~flush & (grant_new | room);

  // The successors are formed from registers alone, so the grant only
  // selects among them.
  logic [3:0] held_kept;
  logic [3:0] held_read;
  logic [3:0] slot_after;
  logic [2:0] beat_read;

  assign held_kept = held - {3'd0, mux_new_now};
  assign held_read = held_kept + 4'd1;
  assign beat_read = next_beat + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 4'd0;
    end else if (flush) begin
      held <= held_kept - {1'b0, next_beat};
    end else if (issue) begin
      held <= held_read;
    end else begin
      held <= held_kept;
    end
  end

  // slot_after runs one slot ahead, so no carry follows the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot  <= 4'd0;
      slot_after <= 4'd1;
      next_beat  <= 3'd0;
    end else if (flush) begin
      next_beat  <= 3'd0;
    end else if (issue) begin
      next_beat  <= beat_read;
      if (next_beat == 3'd7) begin
        next_slot  <= slot_after;
        slot_after <= slot_after + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Read registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en   <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      rd_en   <= issue;
      rd_done <= issue & (next_beat == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= next_slot;
    rd_beat <= next_beat;
  end

  // ==========================================================================
  // Entry ring
  // ==========================================================================

  logic [2:0]   fill_index;
  logic [2:0]   fill_index_next;
  logic [S-1:0] read_entry;
  logic [S-1:0] land_entry;
  logic [S-1:0] mux_entry;

  // a flush rewinds the fill index over the beats given back
  always_comb begin
    fill_index_next = fill_index;
    if (flush) begin
      if (fill_index >= next_beat) begin
        fill_index_next = fill_index - next_beat;
      end else begin
        fill_index_next = fill_index + 3'(S) - next_beat;
      end
    end else if (issue) begin
      if (fill_index == 3'(S - 1)) begin
        fill_index_next = 3'd0;
      end else begin
        fill_index_next = fill_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_index <= 3'd0;
    end else begin
      fill_index <= fill_index_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < S; i++) begin
      read_entry[i] <= fill_index == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      land_entry <= '0;
    end else begin
      land_entry <= rd_en ? read_entry : '0;
    end
  end

  // beats leave the entries in the order they were read
  assign first_entry = mux_new_now ? {mux_entry[S-2:0], mux_entry[S-1]} : mux_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      mux_entry <= S'(1);
    end else begin
      mux_entry <= first_entry;
    end
  end

  // ==========================================================================
  // Staging entries
  // ==========================================================================

  for (genvar i = 0; i < S; i++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    rta_clock_gate u_gate (
      .clk       (clk),
      .enable    (land_entry[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rd_data;
    end

    assign entry_data[i] = entry;
  end

endmodule
