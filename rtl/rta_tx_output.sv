// ============================================================================
// rta_tx_output.sv : beat mux, replay access, output stage and CRC
// ============================================================================

module rta_tx_output
  import rta_pkg::*;
#(
  parameter int STAGING_ENTRIES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 grant_new,
  input  logic                 grant_replay,
  input  logic                 grant_credit,
  input  logic [4:0]           new_index,
  input  logic [4:0]           replay_index,

  input  logic [STAGING_ENTRIES-1:0]                first_entry,
  input  logic [STAGING_ENTRIES-1:0][BEAT_BITS-1:0] entry_data,
  output logic                 mux_new_now,
  output logic                 mux_new_next,
  output logic                 mux_new_after,

  output logic                 replay_lo_enable,
  output logic                 replay_lo_write,
  output logic [7:0]           replay_lo_addr,
  output logic                 replay_hi_enable,
  output logic                 replay_hi_write,
  output logic [7:0]           replay_hi_addr,
  output logic [BEAT_BITS-1:0] replay_wr_data,
  input  logic [BEAT_BITS-1:0] replay_rd_data,

  input  logic [1:0]           header_type,
  input  logic [7:0]           header_seq,
  input  logic [7:0]           header_tcount,
  input  logic [7:0]           trailer_ack,
  input  logic                 trailer_nak,
  input  logic [7:0]           status_limit,
  output logic                 fill,

  output logic                 tx_valid,
  output logic                 tx_start,
  output logic [BEAT_BITS-1:0] tx_data
);

  localparam int S             = STAGING_ENTRIES;
  localparam int GROUPS        = 16;
  localparam int GROUP_BITS    = BEAT_BITS / GROUPS;
  localparam int HEADER_LAST   = HDR_BITS / GROUP_BITS - 1;
  localparam int TRAILER_FIRST = TRL_ACK_LSB / GROUP_BITS;

  // ==========================================================================
  // Replay buffer access
  // ==========================================================================

  // A new flit writes each beat as it passes the mux. A replayed flit reads
  // beat k in g + k, and the macro output is at the mux one cycle later.
  logic       replay_access;
  logic       replay_write;
  logic [2:0] replay_beat;
  logic       replay_access_next;
  logic       replay_continues;
  logic       replay_reading;

  // a grant only comes once the previous flit's accesses are over
  assign replay_continues   = replay_access & (replay_beat != 3'd7);
  assign replay_access_next = grant_new | grant_replay | replay_continues;
  assign replay_reading     = replay_access & ~replay_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_access    <= 1'b0;
      replay_lo_enable <= 1'b0;
      replay_hi_enable <= 1'b0;
    end else begin
      replay_access    <= replay_access_next;
      replay_lo_enable <= replay_access_next;
      replay_hi_enable <= replay_access_next;
    end
  end

  // The arbiter's spacing alone keeps a grant off a flit's last accesses,
  // and a grant here would take over the address registers in mid-flit.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(replay_continues && (grant_new || grant_replay)));
    end
  end

  // one address register beside each macro
  always_ff @(posedge clk) begin
    if (grant_new) begin
      replay_write    <= 1'b1;
      replay_beat     <= 3'd0;
      replay_lo_write <= 1'b1;
      replay_lo_addr  <= {new_index, 3'd0};
      replay_hi_write <= 1'b1;
      replay_hi_addr  <= {new_index, 3'd0};
    end else if (grant_replay) begin
      replay_write    <= 1'b0;
      replay_beat     <= 3'd0;
      replay_lo_write <= 1'b0;
      replay_lo_addr  <= {replay_index, 3'd0};
      replay_hi_write <= 1'b0;
      replay_hi_addr  <= {replay_index, 3'd0};
    end else if (replay_continues) begin
      replay_beat     <= replay_beat + 3'd1;
      replay_lo_addr  <= {replay_lo_addr[7:3], replay_lo_addr[2:0] + 3'd1};
      replay_hi_addr  <= {replay_hi_addr[7:3], replay_hi_addr[2:0] + 3'd1};
    end
  end

  // ==========================================================================
  // Mux state
  // ==========================================================================

  logic       mux_valid;
  logic       mux_new;
  logic [2:0] mux_beat;
  logic       mux_first;
  logic       mux_last;
  logic       replay_first;
  logic       next_first;
  logic       next_last;

  assign replay_first = replay_reading & (replay_beat == 3'd0);
  assign next_first   = grant_new | grant_credit | replay_first;
  assign next_last    = mux_valid & (mux_beat == 3'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      mux_valid <= 1'b0;
      mux_new   <= 1'b0;
      mux_beat  <= 3'd0;
    end else if (next_first) begin
      mux_valid <= 1'b1;
      mux_new   <= grant_new;
      mux_beat  <= 3'd0;
    end else if (mux_valid & ~mux_last) begin
      mux_beat  <= mux_beat + 3'd1;
    end else begin
      mux_valid <= 1'b0;
      mux_new   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mux_first <= 1'b0;
      mux_last  <= 1'b0;
    end else begin
      mux_first <= next_first;
      mux_last  <= next_last;
    end
  end

  assign mux_new_now   = mux_new;
  assign mux_new_next  = mux_new & ~mux_last;
  assign mux_new_after = mux_new & (mux_beat < 3'd6);
  assign fill          = mux_last;

  // ==========================================================================
  // Beat mux
  // ==========================================================================

  // Each group of bits has its own copy of the select registers, loaded
  // from the arbiter's decision like the grant register. The groups under
  // the header of beat 0 and the trailer of beat 7 select nothing there, so
  // those fields join the mux as one more input.
  logic [GROUPS-1:0][S-1:0] select_entry;
  logic [GROUPS-1:0]        select_replay;
  logic [BEAT_BITS-1:0]     beat;
  logic [BEAT_BITS-1:0]     fields;
  logic [31:0]              header;
  logic [63:0]              trailer;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         cleared;
    logic [S-1:0] rotated;

    // a cleared group takes the rotation from the first payload group
    if (g <= HEADER_LAST) begin : g_header
      assign cleared = next_first;
      assign rotated = {select_entry[HEADER_LAST+1][S-2:0], select_entry[HEADER_LAST+1][S-1]};
    end else if (g >= TRAILER_FIRST) begin : g_trailer
      assign cleared = next_last;
      assign rotated = {select_entry[HEADER_LAST+1][S-2:0], select_entry[HEADER_LAST+1][S-1]};
    end else begin : g_payload
      assign cleared = 1'b0;
      assign rotated = {select_entry[g][S-2:0], select_entry[g][S-1]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        select_entry[g]  <= '0;
        select_replay[g] <= 1'b0;
      end else if (cleared) begin
        select_entry[g]  <= '0;
        select_replay[g] <= 1'b0;
      end else begin
        select_replay[g] <= replay_reading;
        if (grant_new) begin
          select_entry[g] <= first_entry;
        end else if (mux_new_next) begin
          select_entry[g] <= rotated;
        end else begin
          select_entry[g] <= '0;
        end
      end
    end

    always_comb begin
      beat[g*GROUP_BITS +: GROUP_BITS] = replay_rd_data[g*GROUP_BITS +: GROUP_BITS]
                                       & {GROUP_BITS{select_replay[g]}};
      for (int i = 0; i < S; i++) begin
        beat[g*GROUP_BITS +: GROUP_BITS] = beat[g*GROUP_BITS +: GROUP_BITS]
                                         | (entry_data[i][g*GROUP_BITS +: GROUP_BITS]
                                            & {GROUP_BITS{select_entry[g][i]}});
      end
    end
  end

  // The header repeats the limit of its own cycle, so a credit freed while
  // the transmitter is idle leaves in beat 0 of the credit-only flit. The
  // CRC field is inserted at the port register.
  assign header  = {status_limit, header_tcount, header_seq, 6'd0, header_type};
  assign trailer = {32'd0, 8'd0, status_limit, 7'd0, trailer_nak, trailer_ack};

  assign fields[HDR_BITS-1:0]            = header & {HDR_BITS{mux_first}};
  assign fields[TRL_ACK_LSB-1:HDR_BITS]  = '0;
  assign fields[BEAT_BITS-1:TRL_ACK_LSB] = trailer & {(BEAT_BITS - TRL_ACK_LSB){mux_last}};

  // the replay buffer keeps zeros under the header and trailer
  assign replay_wr_data = beat;

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic                 out_valid;
  logic                 out_start;
  logic                 out_last;
  logic [BEAT_BITS-1:0] out_data;
  logic [BEAT_BITS-1:0] filled;

  assign filled = beat | fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= mux_valid;
      out_start <= mux_first;
      out_last  <= mux_last;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= filled;
  end

  // ==========================================================================
  // CRC
  // ==========================================================================

  // A beat's share of the CRC is formed in the mux cycle, which has time to
  // spare, and leaves only the state's share to the output stage.
  logic [31:0] beat_full;
  logic [31:0] beat_last;
  logic [31:0] out_share_full;
  logic [31:0] out_share_last;
  logic [31:0] crc_running;
  logic [31:0] crc_state;
  logic [31:0] state_full;
  logic [31:0] state_last;
  logic [31:0] crc_final;

  assign crc_state = out_start ? CRC_INIT : crc_running;

  rta_tx_crc u_crc (
    .beat       (filled),
    .beat_full  (beat_full),
    .beat_last  (beat_last),
    .state      (crc_state),
    .state_full (state_full),
    .state_last (state_last)
  );

  always_ff @(posedge clk) begin
    out_share_full <= beat_full;
    out_share_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      crc_running <= state_full ^ out_share_full;
    end
  end

  assign crc_final = state_last ^ out_share_last;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      tx_valid <= out_valid;
      tx_start <= out_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~out_valid) begin
      tx_data <= '0;
    end else if (out_last) begin
      tx_data <= {crc_final, out_data[TRL_CRC_LSB-1:0]};
    end else begin
      tx_data <= out_data;
    end
  end

endmodule
