--- a/rtl/top/smu_regs.sv
+++ b/rtl/top/smu_regs.sv
@@ -66,7 +66,7 @@
   localparam logic [9:0] ADDR_OVERRUNS         = 10'h00F;
   localparam logic [9:0] ADDR_FRAMES           = 10'h010;
 
-  localparam logic [31:0] BLOCK_ID = 32'h534D_5530;
+  localparam logic [31:0] BLOCK_ID = 32'h534D_5531;
   localparam logic [6:0] FRAME_HEIGHT_MAX = 7'd80;
 
   logic active;
@@ -78,6 +78,8 @@
   logic [9:0] write_addr;
   logic read_now;
   logic [31:0] read_value;
+  logic read_unmapped;
+  logic read_error;
 
   // hold off every transfer until the slave is out of reset
   always_ff @(posedge clk or negedge rst_n) begin
@@ -122,7 +124,9 @@
     end
   end
 
-  assign s_axil_bresp = 2'b00;
+  // An access outside the register map is answered with SLVERR. The address
+  // register is not reset, so the response is gated with its valid.
+  assign s_axil_bresp = {s_axil_bvalid & (write_addr > ADDR_FRAMES), 1'b0};
 
   // configuration registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -214,6 +218,7 @@
   // Sample the read data in the cycle the address is taken, so that a write accepted
   // in the same cycle is not yet visible. Counter values arrive from clk_core flops.
   assign s_axil_arready = active & !s_axil_rvalid;
+  assign read_unmapped = s_axil_araddr[11:2] > ADDR_FRAMES;
   assign read_now = s_axil_arvalid & s_axil_arready;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -229,11 +234,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       s_axil_rdata <= 32'd0;
+      read_error <= 1'b0;
     end else if (read_now) begin
       s_axil_rdata <= read_value;
+      read_error <= read_unmapped;
     end
   end
 
-  assign s_axil_rresp = 2'b00;
+  assign s_axil_rresp = {read_error, 1'b0};
 
 endmodule
--- a/rtl/top/smu_tap.sv
+++ b/rtl/top/smu_tap.sv
@@ -37,7 +37,7 @@
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_CAPTURE     = 4'b0101;
 
-  localparam logic [31:0] IDCODE = 32'h0534_D001;
+  localparam logic [31:0] IDCODE = 32'h1534_D001;
 
   tap_state_t state;
   tap_state_t next_state;
