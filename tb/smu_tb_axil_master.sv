// AXI4-Lite master
module smu_tb_axil_master
  import smu_tb_pkg::*;
(
  input  logic        clk_axil,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT_CYCLES = 500;

  // Stimulus changes 1 ns after the clock edge, because the simulator runs a task's
  // nonblocking assignments before the design's flops sample their inputs.

  // 0 address and data together, 1 address first, 2 data first
  int write_order = 0;

  int cycle = 0;
  int write_accept_cycle = 0;
  int read_accept_cycle = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  always @(posedge clk_axil) cycle <= cycle + 1;

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // present address and data in the chosen order
    @(posedge clk_axil);
    #1ns;
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = write_order != 2;
    wvalid = write_order != 1;
    while (!(address_done && data_done)) begin
      @(posedge clk_axil);
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      if (address_taken || data_taken) write_accept_cycle = cycle;
      waited++;
      #1ns;
      if (address_taken) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      if (waited == 2 && write_order == 1 && !data_done) wvalid = 1'b1;
      if (waited == 2 && write_order == 2 && !address_done) awvalid = 1'b1;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to %h not taken", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end

    // take the response
    bready = 1'b1;
    do begin
      @(posedge clk_axil);
      waited++;
      if (waited > 2 * TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end while (!bvalid);
    if (bresp != 2'b00) fail($sformatf("AXI write to %h answered %b", address, bresp));
    #1ns;
    bready = 1'b0;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    data = '0;

    // present the address
    @(posedge clk_axil);
    #1ns;
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(posedge clk_axil);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %h not taken", address));
        #1ns;
        arvalid = 1'b0;
        return;
      end
    end while (!arready);
    read_accept_cycle = cycle;
    #1ns;
    arvalid = 1'b0;

    // take the data
    rready = 1'b1;
    do begin
      @(posedge clk_axil);
      waited++;
      if (waited > 2 * TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %h got no data", address));
        break;
      end
    end while (!rvalid);
    data = rdata;
    if (rresp != 2'b00) fail($sformatf("AXI read of %h answered %b", address, rresp));
    #1ns;
    rready = 1'b0;
  endtask

  // read a register and compare it with its expected value
  task automatic check(logic [11:0] address, logic [31:0] want, string name, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, want, mask));
  endtask

endmodule
