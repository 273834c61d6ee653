--- a/tb/smu_tb.sv
+++ b/tb/smu_tb.sv
@@ -1598,6 +1598,224 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // error responses and revision
+
+  localparam int MAP_WORDS = REG_FRAMES / 4 + 1;
+
+  // addresses outside the map: both ends, and each address bit above the map set alone
+  localparam logic [11:0] UNMAPPED[9] = '{12'h044, 12'h048, 12'h07C, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
+                                          12'hFFC};
+
+  logic [31:0] map_values[MAP_WORDS];
+
+  // Read an address and check its response and data.
+  task automatic expect_read(logic [11:0] address, logic [31:0] want, logic [1:0] want_response, string name);
+    logic [31:0] data;
+    logic [1:0] response;
+    u_axil.read_access(address, data, response);
+    if (response != want_response)
+      fail($sformatf("%s: read of %h answered %b, expected %b", name, address, response, want_response));
+    if (data != want) fail($sformatf("%s: read of %h returned %h, expected %h", name, address, data, want));
+  endtask
+
+  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [1:0] want_response, string name);
+    logic [1:0] response;
+    u_axil.write_access(address, data, 4'hF, response);
+    if (response != want_response)
+      fail($sformatf("%s: write to %h answered %b, expected %b", name, address, response, want_response));
+  endtask
+
+  // Check the answers to a read and a write that went together.
+  function automatic void check_answers(string name, logic [31:0] data, logic [1:0] read_response,
+                                        logic [1:0] write_response, logic [31:0] want,
+                                        logic [1:0] want_read_response, logic [1:0] want_write_response);
+    if (read_response != want_read_response)
+      fail($sformatf("%s: read answered %b, expected %b", name, read_response, want_read_response));
+    if (data != want) fail($sformatf("%s: read returned %h, expected %h", name, data, want));
+    if (write_response != want_write_response)
+      fail($sformatf("%s: write answered %b, expected %b", name, write_response, want_write_response));
+  endfunction
+
+  // Keep the value of every mapped register, and later check that none has changed.
+  task automatic save_map();
+    for (int word = 0; word < MAP_WORDS; word++) u_axil.read(12'(4 * word), map_values[word]);
+  endtask
+
+  task automatic check_map(string after);
+    logic [31:0] data;
+    for (int word = 0; word < MAP_WORDS; word++) begin
+      u_axil.read(12'(4 * word), data);
+      if (data != map_values[word])
+        fail($sformatf("register %h reads %h after %s, %h before", 12'(4 * word), data, after, map_values[word]));
+    end
+  endtask
+
+  // SLVERR outside the register map and the new ID and IDCODE. Run alone, or after
+  // another run with +register_errors, it needs no frame and no case.
+  task automatic test_register_errors();
+    logic [31:0] data;
+    logic [31:0] ratio;
+    logic [1:0] read_response;
+    logic [1:0] write_response;
+    logic [63:0] shifted;
+    logic [3:0] captured;
+    int release_cycle;
+    string partner;
+    bit taken;
+    u_watchdog.limit_us = now_us() + 300.0;
+    u_watchdog.phase = "register errors";
+
+    // read ID, and write to it
+    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID");
+    expect_write(REG_ID, 32'd0, RESP_OKAY, "ID");
+    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID after a write");
+    progress("ID checked before and after a write");
+
+    // read every mapped register, and write the read-only and cleared-by-write ones
+    for (int word = 0; word < MAP_WORDS; word++) begin
+      u_axil.read_access(12'(4 * word), data, read_response);
+      if (read_response != RESP_OKAY) fail($sformatf("mapped read of %h answered %b", 12'(4 * word), read_response));
+    end
+    expect_write(REG_COMPARATORS, 32'hFFFF_FFFF, RESP_OKAY, "COMPARATORS");
+    expect_write(REG_STATUS, 32'd0, RESP_OKAY, "STATUS");
+    expect_write(REG_FRAMES, 32'hFFFF_FFFF, RESP_OKAY, "FRAMES");
+    expect_read(REG_FRAMES, 32'd0, RESP_OKAY, "FRAMES after its clear");
+    progress($sformatf("responses of the %0d mapped registers checked", MAP_WORDS));
+
+    // move the settings from reset and drop a record, so that a stray write would show
+    write_register(REG_DISP_WINDOW, 32'h0123_0045);
+    write_register(REG_RATIO, 32'h96);
+    write_register(REG_FRAME_HEIGHT, 32'd9);
+    write_register(REG_IRQ_ENABLE, 32'd4);
+    u_keypoints.offer({10'd0, 1'b0, 10'd1, 11'd2047, 256'd0}, 64, taken);
+    if (!taken) fail("out-of-range record not taken");
+    repeat (8) @(posedge clk_axil);
+    save_map();
+    if (map_values[REG_KP_DROPPED_RANGE / 4] == 0 || !map_values[REG_STATUS / 4][STATUS_DROP])
+      fail("the out-of-range record set no counter or STATUS.DROP");
+
+    // access unmapped addresses beside the last mapped register, in every write order
+    for (int order = 0; order < 3; order++) begin
+      u_axil.write_order = order;
+      foreach (UNMAPPED[i]) begin
+        expect_write(UNMAPPED[i], order == 1 ? 32'd0 : 32'hFFFF_FFFF, RESP_SLVERR,
+                     $sformatf("unmapped, write order %0d", order));
+        expect_read(UNMAPPED[i], 32'd0, RESP_SLVERR, "unmapped");
+        expect_read(REG_FRAMES, map_values[REG_FRAMES / 4], RESP_OKAY, "FRAMES after an unmapped read");
+      end
+      expect_write(REG_FRAMES, 32'd0, RESP_OKAY, "FRAMES");
+    end
+    u_axil.write_order = 0;
+
+    // hold the ready low with the address bus moved on
+    u_axil.ready_delay = 3;
+    expect_write(12'h044, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped with bready low");
+    expect_read(12'h044, 32'd0, RESP_SLVERR, "unmapped with rready low");
+    expect_write(REG_FRAMES, 32'd0, RESP_OKAY, "FRAMES with bready low");
+    expect_read(REG_FRAMES, map_values[REG_FRAMES / 4], RESP_OKAY, "FRAMES with rready low");
+    expect_write(12'hFFC, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped with bready low");
+    expect_read(12'hFFC, 32'd0, RESP_SLVERR, "unmapped with rready low");
+    u_axil.ready_delay = 0;
+    check_map("unmapped writes");
+    progress($sformatf("%0d unmapped addresses from 044 to FFC checked beside FRAMES, no register changed",
+                       $size(UNMAPPED)));
+
+    // take a read and a write in one cycle, one of them outside the map
+    ratio = map_values[REG_RATIO / 4];
+    for (int with_data = 1; with_data >= 0; with_data--) begin
+      ratio = ratio ^ 32'hFF;
+      if (with_data) partner = "data";
+      else partner = "address";
+      u_axil.read_beside_write(12'h044, REG_RATIO, ratio, with_data, data, read_response, write_response);
+      check_answers({"unmapped read taken with a RATIO write's ", partner}, data, read_response, write_response,
+                    32'd0, RESP_SLVERR, RESP_OKAY);
+      expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO written beside an unmapped read");
+      u_axil.read_beside_write(REG_RATIO, 12'hFFC, ~ratio, with_data, data, read_response, write_response);
+      check_answers({"RATIO read taken with an unmapped write's ", partner}, data, read_response, write_response,
+                    ratio, RESP_OKAY, RESP_SLVERR);
+      expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO after an unmapped write beside its read");
+      progress({"read and write taken with the write's ", partner, " checked, each of them unmapped in turn"});
+    end
+
+    // present unmapped accesses in the first cycle after a register reset, after mapped ones
+    u_axil.write(REG_RATIO, ratio);
+    u_axil.read(REG_RATIO, data);
+    @(posedge clk_axil);
+    #3ns;
+    rst_axil_n = 1'b0;
+    #30ns;
+    rst_axil_n = 1'b1;
+    release_cycle = u_axil.cycle;
+    fork
+      u_axil.write_access(12'hFFC, 32'hFFFF_FFFF, 4'hF, write_response);
+      u_axil.read_access(12'h044, data, read_response);
+    join
+    check_answers("unmapped accesses after the register reset", data, read_response, write_response, 32'd0,
+                  RESP_SLVERR, RESP_SLVERR);
+    expect_read(REG_RATIO, RATIO_RESET, RESP_OKAY, "RATIO after the register reset");
+    progress($sformatf("unmapped read and write from the first cycle after rst_axil_n checked, taken %0d cycles on",
+                       u_axil.read_accept_cycle - release_cycle));
+
+    // present mapped ones after unmapped ones
+    u_axil.write(12'h044, 32'hFFFF_FFFF);
+    u_axil.read(12'h044, data);
+    @(posedge clk_axil);
+    #3ns;
+    rst_axil_n = 1'b0;
+    #30ns;
+    rst_axil_n = 1'b1;
+    fork
+      u_axil.write_access(REG_RATIO, ratio, 4'hF, write_response);
+      u_axil.read_access(REG_ID, data, read_response);
+    join
+    check_answers("mapped accesses after the register reset", data, read_response, write_response, ID_VALUE,
+                  RESP_OKAY, RESP_OKAY);
+    expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO written in the first cycle after the register reset");
+    progress("mapped read and write presented in the first cycle after rst_axil_n checked");
+
+    // access the registers while rst_core_n alone is low
+    @(posedge clk_core);
+    #2.1ns;
+    rst_core_n = 1'b0;
+    fork
+      u_axil.write_access(12'h044, 32'hFFFF_FFFF, 4'hF, write_response);
+      u_axil.read_access(12'hFFC, data, read_response);
+    join
+    check_answers("unmapped accesses in the core reset", data, read_response, write_response, 32'd0, RESP_SLVERR,
+                  RESP_SLVERR);
+    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID in the core reset");
+    expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO in the core reset");
+    expect_read(REG_KP_DROPPED_RANGE, 32'd0, RESP_OKAY, "KP_DROPPED_RANGE in the core reset");
+    rst_core_n = 1'b1;
+    progress("unmapped and mapped accesses checked while rst_core_n alone was low");
+
+    // Select IDCODE by TRST alone. It is asserted with TCK stopped and released so that no
+    // clock in Test-Logic-Reset selects the IDCODE instead.
+    u_jtag.load_ir(IR_BYPASS, captured);
+    u_jtag.scan_dr(9, 64'h0A5, shifted);
+    if (shifted[8:0] != 9'h14A) fail($sformatf("BYPASS shifted %h out of 0A5 before the TAP reset", shifted[8:0]));
+    wait (!tck_enable);
+    #50ns;
+    u_jtag.trst_n = 1'b0;
+    #90ns;
+    u_jtag.release_to_idle();
+    u_jtag.scan_dr(32, 64'd0, shifted);
+    if (shifted[31:0] != IDCODE_VALUE)
+      fail($sformatf("IDCODE reads %h after jtag_trst_n, expected %h", shifted[31:0], IDCODE_VALUE));
+    progress($sformatf("IDCODE %h after jtag_trst_n", shifted[31:0]));
+
+    // select IDCODE by Test-Logic-Reset, entered with TMS high
+    u_jtag.load_ir(IR_BYPASS, captured);
+    u_jtag.scan_dr(9, 64'h0A5, shifted);
+    if (shifted[8:0] != 9'h14A) fail($sformatf("BYPASS shifted %h out of 0A5 before Test-Logic-Reset", shifted[8:0]));
+    u_jtag.reset_by_tms();
+    u_jtag.scan_dr(32, 64'd0, shifted);
+    if (shifted[31:0] != IDCODE_VALUE)
+      fail($sformatf("IDCODE reads %h after Test-Logic-Reset by TMS, expected %h", shifted[31:0], IDCODE_VALUE));
+    progress($sformatf("IDCODE %h after Test-Logic-Reset by TMS", shifted[31:0]));
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1620,11 +1838,18 @@
       "reset_pix": test_reset_pix();
       "reset_axil_tap": test_reset_axil_tap();
       "bist": test_bist();
+      "register_errors": begin
+        start_up();
+        test_register_errors();
+      end
       default: begin
         if (file_present({"tests/cases/", case_name, "/params.hex"})) test_case(0);
         else fail({"unknown test ", test_name});
       end
     endcase
+
+    // The sign-off takes twelve runs at most, so these cases also follow another run.
+    if (test_name != "register_errors" && $test$plusargs("register_errors")) test_register_errors();
     finish_run();
   end
 
--- a/tb/smu_tb_axil_master.sv
+++ b/tb/smu_tb_axil_master.sv
@@ -30,6 +30,10 @@
   // 0 address and data together, 1 address first, 2 data first
   int write_order = 0;
 
+  // Cycles that bready and rready stay low once a response is offered. The address bus
+  // meanwhile moves to an address of the other kind, and the response must hold still.
+  int ready_delay = 0;
+
   int cycle = 0;
   int write_accept_cycle = 0;
   int read_accept_cycle = 0;
@@ -48,7 +52,23 @@
 
   always @(posedge clk_axil) cycle <= cycle + 1;
 
-  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
+  // Bit 0 of a response is 0 in OKAY and SLVERR, so it must never be seen high.
+  bit response_bit_failed = 1'b0;
+
+  always @(posedge clk_axil) begin
+    if (!response_bit_failed && (bresp[0] !== 1'b0 || rresp[0] !== 1'b0)) begin
+      response_bit_failed = 1'b1;
+      fail($sformatf("response bit 0 not low: bresp %b, rresp %b", bresp, rresp));
+    end
+  end
+
+  // an address that the map answers the other way, for the bus while a response waits
+  function automatic logic [11:0] other_kind(logic [11:0] address);
+    return (map_response(address) == RESP_OKAY) ? 12'hFFC : REG_ID;
+  endfunction
+
+  task automatic write_access(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
+                             output logic [1:0] response);
     bit address_done;
     bit data_done;
     bit address_taken;
@@ -57,6 +77,7 @@
     address_done = 1'b0;
     data_done = 1'b0;
     waited = 0;
+    response = RESP_OKAY;
 
     // present address and data in the chosen order
     @(posedge clk_axil);
@@ -91,8 +112,8 @@
       end
     end
 
-    // take the response
-    bready = 1'b1;
+    // take the response, after holding bready low for the chosen cycles
+    bready = ready_delay == 0;
     do begin
       @(posedge clk_axil);
       waited++;
@@ -101,15 +122,37 @@
         break;
       end
     end while (!bvalid);
-    if (bresp != 2'b00) fail($sformatf("AXI write to %h answered %b", address, bresp));
-    #1ns;
+    response = bresp;
+    if (ready_delay > 0) begin
+      #1ns;
+      awaddr = other_kind(address);
+      for (int i = 0; i <= ready_delay; i++) begin
+        if (i == ready_delay) bready = 1'b1;
+        @(posedge clk_axil);
+        if (bvalid !== 1'b1 || bresp !== response)
+          fail($sformatf("AXI write to %h: response %b changed to %b (bvalid %b) with bready low", address, response,
+                         bresp, bvalid));
+        #1ns;
+      end
+    end else begin
+      #1ns;
+    end
     bready = 1'b0;
   endtask
 
-  task automatic read(logic [11:0] address, output logic [31:0] data);
+  // write and compare the response with the register map's
+  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
+    logic [1:0] response;
+    write_access(address, data, strobes, response);
+    if (response != map_response(address))
+      fail($sformatf("AXI write to %h answered %b, expected %b", address, response, map_response(address)));
+  endtask
+
+  task automatic read_access(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
     int waited;
     waited = 0;
     data = '0;
+    response = RESP_OKAY;
 
     // present the address
     @(posedge clk_axil);
@@ -130,8 +173,8 @@
     #1ns;
     arvalid = 1'b0;
 
-    // take the data
-    rready = 1'b1;
+    // take the data, after holding rready low for the chosen cycles
+    rready = ready_delay == 0;
     do begin
       @(posedge clk_axil);
       waited++;
@@ -141,11 +184,114 @@
       end
     end while (!rvalid);
     data = rdata;
-    if (rresp != 2'b00) fail($sformatf("AXI read of %h answered %b", address, rresp));
-    #1ns;
+    response = rresp;
+    if (ready_delay > 0) begin
+      #1ns;
+      araddr = other_kind(address);
+      for (int i = 0; i <= ready_delay; i++) begin
+        if (i == ready_delay) rready = 1'b1;
+        @(posedge clk_axil);
+        if (rvalid !== 1'b1 || rresp !== response || rdata !== data)
+          fail($sformatf("AXI read of %h: %b with %h changed to %b with %h (rvalid %b) with rready low", address,
+                         response, data, rresp, rdata, rvalid));
+        #1ns;
+      end
+    end else begin
+      #1ns;
+    end
     rready = 1'b0;
   endtask
 
+  // read and compare the response with the register map's
+  task automatic read(logic [11:0] address, output logic [31:0] data);
+    logic [1:0] response;
+    read_access(address, data, response);
+    if (response != map_response(address))
+      fail($sformatf("AXI read of %h answered %b, expected %b", address, response, map_response(address)));
+  endtask
+
+  // Present a write and a read so that the read's address is taken in the cycle that takes the
+  // write's data (with_data) or its address, and return both responses. A read taken in another
+  // cycle fails.
+  task automatic read_beside_write(logic [11:0] read_address, logic [11:0] write_address, logic [31:0] write_data,
+                                   bit with_data, output logic [31:0] read_data, output logic [1:0] read_response,
+                                   output logic [1:0] write_response);
+    bit response_done;
+    bit data_returned;
+    int address_cycle;
+    int data_cycle;
+    int waited;
+    address_cycle = -1;
+    data_cycle = -1;
+    read_accept_cycle = -1;
+    read_data = '0;
+    read_response = RESP_OKAY;
+    write_response = RESP_OKAY;
+    waited = 0;
+
+    // present the write, and the read as its partner is about to be taken
+    @(posedge clk_axil);
+    #1ns;
+    awaddr = write_address;
+    wdata = write_data;
+    wstrb = 4'hF;
+    awvalid = 1'b1;
+    wvalid = 1'b1;
+    araddr = read_address;
+    arvalid = with_data ? wready : awready;
+    while (address_cycle < 0 || data_cycle < 0 || read_accept_cycle < 0) begin
+      @(posedge clk_axil);
+      waited++;
+      if (awvalid && awready) address_cycle = cycle;
+      if (wvalid && wready) data_cycle = cycle;
+      if (arvalid && arready) read_accept_cycle = cycle;
+      #1ns;
+      awvalid = address_cycle < 0;
+      wvalid = data_cycle < 0;
+      if (read_accept_cycle >= 0) arvalid = 1'b0;
+      else if (with_data ? wready || data_cycle >= 0 : awready || address_cycle >= 0) arvalid = 1'b1;
+      if (waited > TIMEOUT_CYCLES) begin
+        fail($sformatf("AXI read of %h beside a write to %h not taken", read_address, write_address));
+        awvalid = 1'b0;
+        wvalid = 1'b0;
+        arvalid = 1'b0;
+        return;
+      end
+    end
+    write_accept_cycle = (data_cycle > address_cycle) ? data_cycle : address_cycle;
+    if (read_accept_cycle != (with_data ? data_cycle : address_cycle))
+      fail($sformatf("AXI read of %h and write to %h not taken together: read in cycle %0d, write in %0d and %0d",
+                     read_address, write_address, read_accept_cycle, address_cycle, data_cycle));
+
+    // take both responses
+    bready = 1'b1;
+    rready = 1'b1;
+    response_done = 1'b0;
+    data_returned = 1'b0;
+    while (!(response_done && data_returned)) begin
+      @(posedge clk_axil);
+      waited++;
+      if (bvalid && bready) begin
+        response_done = 1'b1;
+        write_response = bresp;
+      end
+      if (rvalid && rready) begin
+        data_returned = 1'b1;
+        read_data = rdata;
+        read_response = rresp;
+      end
+      #1ns;
+      bready = !response_done;
+      rready = !data_returned;
+      if (waited > 2 * TIMEOUT_CYCLES) begin
+        fail($sformatf("AXI read of %h beside a write to %h got no answer", read_address, write_address));
+        bready = 1'b0;
+        rready = 1'b0;
+        return;
+      end
+    end
+  endtask
+
   // read a register and compare it with its expected value
   task automatic check(logic [11:0] address, logic [31:0] want, string name, logic [31:0] mask = '1);
     logic [31:0] data;
--- a/tb/smu_tb_jtag.sv
+++ b/tb/smu_tb_jtag.sv
@@ -97,6 +97,19 @@
     step(1'b0, 1'b0, unused);
   endtask
 
+  // Release the TAP reset just after a falling edge with TMS already low, so that the very next
+  // rising edge goes to Run-Test/Idle. No falling edge in Test-Logic-Reset selects an instruction.
+  task automatic release_to_idle();
+    stepping = 1'b1;
+    @(negedge tck);
+    tms = 1'b0;
+    tdi = 1'b0;
+    #5ns;
+    trst_n = 1'b1;
+    @(posedge tck);
+    stepping = 1'b0;
+  endtask
+
   // Release the TAP reset just after a falling edge with TMS already low, so that the
   // very next rising edge leaves Test-Logic-Reset, and load an instruction from there.
   task automatic release_and_load_ir(logic [3:0] code, output logic [3:0] captured);
--- a/tb/smu_tb_pkg.sv
+++ b/tb/smu_tb_pkg.sv
@@ -47,6 +47,15 @@
   localparam logic [11:0] REG_OVERRUNS = 12'h03C;
   localparam logic [11:0] REG_FRAMES = 12'h040;
 
+  // responses
+  localparam logic [1:0] RESP_OKAY = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
+  // Word addresses above FRAMES, byte offsets 0x044 to 0xFFC, are answered with SLVERR.
+  function automatic logic [1:0] map_response(logic [11:0] address);
+    return (address[11:2] > REG_FRAMES[11:2]) ? RESP_SLVERR : RESP_OKAY;
+  endfunction
+
   // STATUS bits
   localparam int STATUS_OVERRUN = 0;
   localparam int STATUS_DROP = 1;
@@ -56,8 +65,8 @@
   localparam int STATUS_TEST_HOLD = 10;
 
   // reset values
-  localparam logic [31:0] ID_VALUE = 32'h534D_5530;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0534_D001;
+  localparam logic [31:0] ID_VALUE = 32'h534D_5531;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1534_D001;
   localparam logic [31:0] DISP_WINDOW_RESET = 32'h007F_0000;
   localparam logic [31:0] RATIO_RESET = 32'h0000_00CC;
   localparam logic [31:0] FRAME_HEIGHT_RESET = 32'h0000_0050;
