// ============================================================================
// ref_sb_fifo.sv : four-entry sideband FIFO between two clocks
// ============================================================================
module ref_sb_fifo (
  input  logic        write_clock,
  input  logic        write_hold,
  input  logic        write_clear,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,

  input  logic        read_clock,
  input  logic        read_hold,
  input  logic        read_clear,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data
);

  // A held side takes no transfer and sees the other side's pointer as zero
  // until two cycles after it is released. Its own pointer is cleared only
  // while the clear input is high, which lies inside the hold.

  function automatic logic [2:0] to_gray(logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  logic [31:0] entry [4] = '{default: '0};

  logic [2:0]  write_pointer    = '0;
  logic [2:0]  read_gray_sync1  = '0;
  logic [2:0]  read_gray_sync2  = '0;
  logic [2:0]  read_pointer     = '0;
  logic [2:0]  write_gray_sync1 = '0;
  logic [2:0]  write_gray_sync2 = '0;

  // ---------------------------------------------------------------- write side

  assign write_ready = !write_hold && (write_pointer - from_gray(read_gray_sync2)) != 3'd4;

  always @(posedge write_clock) begin
    if (write_hold) begin
      read_gray_sync1 <= '0;
      read_gray_sync2 <= '0;
    end else begin
      read_gray_sync1 <= to_gray(read_pointer);
      read_gray_sync2 <= read_gray_sync1;
    end
    if (write_clear) begin
      write_pointer <= '0;
    end else if (write_valid && write_ready) begin
      entry[write_pointer[1:0]] <= write_data;
      write_pointer             <= write_pointer + 3'd1;
    end
  end

  // ---------------------------------------------------------------- read side
  assign read_valid = !read_hold && write_gray_sync2 != to_gray(read_pointer);
  assign read_data  = read_valid ? entry[read_pointer[1:0]] : 32'h0;

  always @(posedge read_clock) begin
    if (read_hold) begin
      write_gray_sync1 <= '0;
      write_gray_sync2 <= '0;
    end else begin
      write_gray_sync1 <= to_gray(write_pointer);
      write_gray_sync2 <= write_gray_sync1;
    end
    if (read_clear)
      read_pointer <= '0;
    else if (read_valid && read_ready)
      read_pointer <= read_pointer + 3'd1;
  end

endmodule
