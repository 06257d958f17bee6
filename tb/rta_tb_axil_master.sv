// ============================================================================
// rta_tb_axil_master.sv : AXI4-Lite master for register accesses
// ============================================================================

module rta_tb_axil_master
  import rta_tb_pkg::*;
(
  input  logic        clk,

  output logic        awvalid = 0,
  input  logic        awready,
  output logic [11:0] awaddr  = '0,
  output logic        wvalid  = 0,
  input  logic        wready,
  output logic [31:0] wdata   = '0,
  output logic [3:0]  wstrb   = '0,
  input  logic        bvalid,
  output logic        bready  = 0,
  input  logic [1:0]  bresp,
  output logic        arvalid = 0,
  input  logic        arready,
  output logic [11:0] araddr  = '0,
  input  logic        rvalid,
  output logic        rready  = 0,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- knobs
  int bready_delay = 0;
  int rready_delay = 0;

  // ---------------------------------------------------------------- statistics
  int writes = 0;
  int reads  = 0;

  localparam int  PATIENCE = 20000;
  localparam real SKEW_NS  = 0.1;

  // Inputs are sampled at the rising edge and outputs driven a little after
  // it, because the simulator may let a task's assignments at an edge reach
  // the logic clocked by that same edge.
  task automatic align();
    @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic send_address(logic [11:0] addr, int delay);
    int waited;
    bit accepted;
    repeat (delay) align();
    awvalid = 1;
    awaddr  = addr;
    waited  = 0;
    do begin
      @(posedge clk);
      accepted = awready;
      #(SKEW_NS);
      if (++waited > PATIENCE) fail($sformatf("AXI4-Lite: write address %h never accepted", addr));
    end while (!accepted);
    awvalid = 0;
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strb, int delay);
    int waited;
    bit accepted;
    repeat (delay) align();
    wvalid = 1;
    wdata  = data;
    wstrb  = strb;
    waited = 0;
    do begin
      @(posedge clk);
      accepted = wready;
      #(SKEW_NS);
      if (++waited > PATIENCE) fail("AXI4-Lite: write data never accepted");
    end while (!accepted);
    wvalid = 0;
  endtask

  // ---------------------------------------------------------------- write
  // lead > 0 sends the address that many cycles ahead of the data, lead < 0
  // the data ahead. With now set, the caller is just past a rising edge and
  // the request goes out in this cycle.
  task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int lead = 0,
                       bit now = 0);
    int   waited;
    int   stalled;
    bit   done;
    logic [1:0] response;
    if (!now) align();
    fork
      send_address(addr, lead < 0 ? -lead : 0);
      send_data(data, strb, lead > 0 ? lead : 0);
    join
    bready  = bready_delay == 0;
    waited  = 0;
    stalled = 0;
    do begin
      @(posedge clk);
      done     = bvalid && bready;
      response = bresp;
      #(SKEW_NS);
      if (bvalid && !done) begin
        if (stalled >= bready_delay) bready = 1;
        stalled++;
      end
      if (++waited > PATIENCE) fail("AXI4-Lite: no write response");
    end while (!done);
    bready = 0;
    if (response != 2'b00) fail($sformatf("AXI4-Lite: write to %h answered %b", addr, response));
    writes++;
  endtask

  // ---------------------------------------------------------------- read
  task automatic read(logic [11:0] addr, output logic [31:0] data, input bit now = 0);
    int   waited;
    int   stalled;
    bit   accepted;
    bit   done;
    logic [1:0] response;
    if (!now) align();
    arvalid = 1;
    araddr  = addr;
    waited  = 0;
    do begin
      @(posedge clk);
      accepted = arready;
      #(SKEW_NS);
      if (++waited > PATIENCE) fail($sformatf("AXI4-Lite: read address %h never accepted", addr));
    end while (!accepted);
    arvalid = 0;
    rready  = rready_delay == 0;
    waited  = 0;
    stalled = 0;
    do begin
      @(posedge clk);
      done     = rvalid && rready;
      data     = rdata;
      response = rresp;
      #(SKEW_NS);
      if (rvalid && !done) begin
        if (stalled >= rready_delay) rready = 1;
        stalled++;
      end
      if (++waited > PATIENCE) fail("AXI4-Lite: no read response");
    end while (!done);
    rready = 0;
    if (response != 2'b00) fail($sformatf("AXI4-Lite: read of %h answered %b", addr, response));
    reads++;
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] value;
    read(addr, value);
    if (value !== expected)
      fail($sformatf("register %h %s reads %h, %h expected", addr, what, value, expected));
  endtask

  // ---------------------------------------------------------------- held requests
  // While holding is set, a read of read_addr and a write of data to
  // write_addr are each raised again in the cycle after their response, so
  // every channel shows valid at every edge at which it could be ready.
  // The value of each read is kept in read_values.
  bit          holding = 0;
  logic [31:0] read_values [$];

  task automatic hold_requests(logic [11:0] read_addr, logic [11:0] write_addr, logic [31:0] data);
    align();
    holding = 1;
    fork
      while (holding) begin
        logic [31:0] value;
        read(read_addr, value, 1);
        read_values.push_back(value);
      end
      while (holding) write(write_addr, data, 4'hF, 0, 1);
    join
  endtask

  // Read and write of one register at the same edge.
  task automatic write_and_read(logic [11:0] addr, logic [31:0] data, output logic [31:0] value);
    align();
    fork
      write(addr, data, 4'hF, 0, 1);
      read(addr, value, 1);
    join
  endtask

endmodule
