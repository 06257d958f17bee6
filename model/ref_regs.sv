// ============================================================================
// ref_regs.sv : AXI4-Lite slave, control and status registers
// ============================================================================
module ref_regs (
  input  logic             clock,
  input  logic             cfg_reset,
  input  logic             core_reset,   // core domain in reset at this edge or either of the next two

  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [11:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [11:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,

  input  logic [31:0]      status,
  input  logic [15:0][31:0] counter,
  output logic [7:0]       timeout,
  output logic [15:0]      count_clear
);

  localparam logic [31:0] BLOCK_ID      = 32'h52544131;
  localparam logic [7:0]  TIMEOUT_RESET = 8'h1F;

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_COUNT_CLEAR = 10'h003;
  localparam logic [9:0] WORD_COUNTER     = 10'h010;

  logic        write_address_held = 1'b0;
  logic [9:0]  write_word         = '0;
  logic        write_data_held    = 1'b0;
  logic [31:0] write_data         = '0;
  logic [3:0]  write_strobe       = '0;
  logic        read_address_held  = 1'b0;
  logic [9:0]  read_word          = '0;
  logic        write_response     = 1'b0;
  logic        read_response      = 1'b0;
  logic [31:0] read_value         = '0;
  logic [7:0]  timeout_field      = TIMEOUT_RESET;

  logic        port_open;
  logic        write_now;
  logic [31:0] lane_mask;

  // ---------------------------------------------------------------- handshakes
  assign port_open    = !cfg_reset && !core_reset;
  assign axil_awready = port_open && !write_address_held && !write_response;
  assign axil_wready  = port_open && !write_data_held && !write_response;
  assign axil_arready = port_open && !read_address_held && !read_response;
  assign axil_bvalid  = write_response;
  assign axil_bresp   = 2'b00;
  assign axil_rvalid  = read_response;
  assign axil_rdata   = read_value;
  assign axil_rresp   = 2'b00;

  assign write_now = !cfg_reset && write_address_held && write_data_held;
  assign lane_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // ---------------------------------------------------------------- register outputs
  assign timeout     = timeout_field;
  assign count_clear = (write_now && write_word == WORD_COUNT_CLEAR) ? write_data[15:0] & lane_mask[15:0] : 16'h0;

  function automatic logic [31:0] read_register(logic [9:0] word);
    if (word == WORD_ID)
      return BLOCK_ID;
    if (word == WORD_CTRL)
      return {24'h0, timeout_field};
    if (word == WORD_STATUS)
      return status;
    if (word >= WORD_COUNTER && word < WORD_COUNTER + 10'd16)
      return counter[word[3:0]];
    return 32'h0;
  endfunction

  always @(posedge clock) begin
    if (cfg_reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      write_response     <= 1'b0;
      read_response      <= 1'b0;
      read_value         <= '0;
      timeout_field      <= TIMEOUT_RESET;
    end else begin
      if (axil_awvalid && axil_awready) begin
        write_address_held <= 1'b1;
        write_word         <= axil_awaddr[11:2];
      end
      if (axil_wvalid && axil_wready) begin
        write_data_held <= 1'b1;
        write_data      <= axil_wdata;
        write_strobe    <= axil_wstrb;
      end
      if (write_now) begin
        if (write_word == WORD_CTRL && write_strobe[0])
          timeout_field <= write_data[7:0];
        write_address_held <= 1'b0;
        write_data_held    <= 1'b0;
        write_response     <= 1'b1;
      end
      if (write_response && axil_bready)
        write_response <= 1'b0;

      if (axil_arvalid && axil_arready) begin
        read_address_held <= 1'b1;
        read_word         <= axil_araddr[11:2];
      end
      if (read_address_held) begin
        read_value        <= read_register(read_word);
        read_address_held <= 1'b0;
        read_response     <= 1'b1;
      end
      if (read_response && axil_rready)
        read_response <= 1'b0;
    end
  end

endmodule
