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

  // Cycles that bready and rready stay low once a response is offered. The address bus
  // meanwhile moves to an address of the other kind, and the response must hold still.
  int ready_delay = 0;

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

  // Bit 0 of a response is 0 in OKAY and SLVERR, so it must never be seen high.
  bit response_bit_failed = 1'b0;

  always @(posedge clk_axil) begin
    if (!response_bit_failed && (bresp[0] !== 1'b0 || rresp[0] !== 1'b0)) begin
      response_bit_failed = 1'b1;
      fail($sformatf("response bit 0 not low: bresp %b, rresp %b", bresp, rresp));
    end
  end

  // an address that the map answers the other way, for the bus while a response waits
  function automatic logic [11:0] other_kind(logic [11:0] address);
    return (map_response(address) == RESP_OKAY) ? 12'hFFC : REG_ID;
  endfunction

  task automatic write_access(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                             output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = RESP_OKAY;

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

    // take the response, after holding bready low for the chosen cycles
    bready = ready_delay == 0;
    do begin
      @(posedge clk_axil);
      waited++;
      if (waited > 2 * TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end while (!bvalid);
    response = bresp;
    if (ready_delay > 0) begin
      #1ns;
      awaddr = other_kind(address);
      for (int i = 0; i <= ready_delay; i++) begin
        if (i == ready_delay) bready = 1'b1;
        @(posedge clk_axil);
        if (bvalid !== 1'b1 || bresp !== response)
          fail($sformatf("AXI write to %h: response %b changed to %b (bvalid %b) with bready low", address, response,
                         bresp, bvalid));
        #1ns;
      end
    end else begin
      #1ns;
    end
    bready = 1'b0;
  endtask

  // write and compare the response with the register map's
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    write_access(address, data, strobes, response);
    if (response != map_response(address))
      fail($sformatf("AXI write to %h answered %b, expected %b", address, response, map_response(address)));
  endtask

  task automatic read_access(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = '0;
    response = RESP_OKAY;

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

    // take the data, after holding rready low for the chosen cycles
    rready = ready_delay == 0;
    do begin
      @(posedge clk_axil);
      waited++;
      if (waited > 2 * TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %h got no data", address));
        break;
      end
    end while (!rvalid);
    data = rdata;
    response = rresp;
    if (ready_delay > 0) begin
      #1ns;
      araddr = other_kind(address);
      for (int i = 0; i <= ready_delay; i++) begin
        if (i == ready_delay) rready = 1'b1;
        @(posedge clk_axil);
        if (rvalid !== 1'b1 || rresp !== response || rdata !== data)
          fail($sformatf("AXI read of %h: %b with %h changed to %b with %h (rvalid %b) with rready low", address,
                         response, data, rresp, rdata, rvalid));
        #1ns;
      end
    end else begin
      #1ns;
    end
    rready = 1'b0;
  endtask

  // read and compare the response with the register map's
  task automatic read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_access(address, data, response);
    if (response != map_response(address))
      fail($sformatf("AXI read of %h answered %b, expected %b", address, response, map_response(address)));
  endtask

  // Present a write and a read so that the read's address is taken in the cycle that takes the
  // write's data (with_data) or its address, and return both responses. A read taken in another
  // cycle fails.
  task automatic read_beside_write(logic [11:0] read_address, logic [11:0] write_address, logic [31:0] write_data,
                                   bit with_data, output logic [31:0] read_data, output logic [1:0] read_response,
                                   output logic [1:0] write_response);
    bit response_done;
    bit data_returned;
    int address_cycle;
    int data_cycle;
    int waited;
    address_cycle = -1;
    data_cycle = -1;
    read_accept_cycle = -1;
    read_data = '0;
    read_response = RESP_OKAY;
    write_response = RESP_OKAY;
    waited = 0;

    // present the write, and the read as its partner is about to be taken
    @(posedge clk_axil);
    #1ns;
    awaddr = write_address;
    wdata = write_data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = read_address;
    arvalid = with_data ? wready : awready;
    while (address_cycle < 0 || data_cycle < 0 || read_accept_cycle < 0) begin
      @(posedge clk_axil);
      waited++;
      if (awvalid && awready) address_cycle = cycle;
      if (wvalid && wready) data_cycle = cycle;
      if (arvalid && arready) read_accept_cycle = cycle;
      #1ns;
      awvalid = address_cycle < 0;
      wvalid = data_cycle < 0;
      if (read_accept_cycle >= 0) arvalid = 1'b0;
      else if (with_data ? wready || data_cycle >= 0 : awready || address_cycle >= 0) arvalid = 1'b1;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %h beside a write to %h not taken", read_address, write_address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        return;
      end
    end
    write_accept_cycle = (data_cycle > address_cycle) ? data_cycle : address_cycle;
    if (read_accept_cycle != (with_data ? data_cycle : address_cycle))
      fail($sformatf("AXI read of %h and write to %h not taken together: read in cycle %0d, write in %0d and %0d",
                     read_address, write_address, read_accept_cycle, address_cycle, data_cycle));

    // take both responses
    bready = 1'b1;
    rready = 1'b1;
    response_done = 1'b0;
    data_returned = 1'b0;
    while (!(response_done && data_returned)) begin
      @(posedge clk_axil);
      waited++;
      if (bvalid && bready) begin
        response_done = 1'b1;
        write_response = bresp;
      end
      if (rvalid && rready) begin
        data_returned = 1'b1;
        read_data = rdata;
        read_response = rresp;
      end
      #1ns;
      bready = !response_done;
      rready = !data_returned;
      if (waited > 2 * TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %h beside a write to %h got no answer", read_address, write_address));
        bready = 1'b0;
        rready = 1'b0;
        return;
      end
    end
  endtask

  // read a register and compare it with its expected value
  task automatic check(logic [11:0] address, logic [31:0] want, string name, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, want, mask));
  endtask

endmodule
