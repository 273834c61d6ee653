// Strip ring banks
module smu_strip_ring (
  input  logic            clk,
  input  logic            test_hold,
  input  logic            wr_valid,
  input  logic            wr_camera,
  input  logic [1:0]      wr_bank,
  input  logic [8:0]      wr_addr,
  input  logic [63:0]     wr_data_left,
  input  logic [63:0]     wr_data_right,
  input  logic            rd_valid,
  input  logic            rd_left,
  input  logic [3:0][8:0] rd_addr_left,
  input  logic [3:0][8:0] rd_addr_right,
  output logic [3:0][63:0] rdata_left,
  output logic [3:0][63:0] rdata_right,
  input  logic            strip_bist_en,
  input  logic [7:0]      strip_bist_men,
  input  logic [7:0]      strip_bist_wen,
  input  logic [7:0]      strip_bist_ren,
  input  logic [7:0][8:0] strip_bist_addr,
  input  logic [7:0][63:0] strip_bist_din,
  output logic [7:0][63:0] strip_rdata
);

  logic [3:0]      write_left;
  logic [3:0]      write_right;
  logic [3:0]      enable_left;
  logic [3:0]      enable_right;
  logic [3:0][8:0] addr_left;
  logic [3:0][8:0] addr_right;

  // give the pixel writer priority, and hold every bank idle in the test hold
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_left[k] = wr_valid & ~wr_camera & (wr_bank == 2'(k));
      write_right[k] = wr_valid & wr_camera & (wr_bank == 2'(k));
      enable_left[k] = ~test_hold & (write_left[k] | (rd_valid & rd_left));
      enable_right[k] = ~test_hold & (write_right[k] | rd_valid);
      addr_left[k] = write_left[k] ? wr_addr : rd_addr_left[k];
      addr_right[k] = write_right[k] ? wr_addr : rd_addr_right[k];
    end
  end

  smu_sram_512x64 u_strip_left_0 (
    .clk(clk),
    .enable(enable_left[0]),
    .write(write_left[0]),
    .addr(addr_left[0]),
    .wdata(wr_data_left),
    .rdata(rdata_left[0]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[0]),
    .bist_wen(strip_bist_wen[0]),
    .bist_ren(strip_bist_ren[0]),
    .bist_addr(strip_bist_addr[0]),
    .bist_din(strip_bist_din[0])
  );

  smu_sram_512x64 u_strip_left_1 (
    .clk(clk),
    .enable(enable_left[1]),
    .write(write_left[1]),
    .addr(addr_left[1]),
    .wdata(wr_data_left),
    .rdata(rdata_left[1]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[1]),
    .bist_wen(strip_bist_wen[1]),
    .bist_ren(strip_bist_ren[1]),
    .bist_addr(strip_bist_addr[1]),
    .bist_din(strip_bist_din[1])
  );

  smu_sram_512x64 u_strip_left_2 (
    .clk(clk),
    .enable(enable_left[2]),
    .write(write_left[2]),
    .addr(addr_left[2]),
    .wdata(wr_data_left),
    .rdata(rdata_left[2]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[2]),
    .bist_wen(strip_bist_wen[2]),
    .bist_ren(strip_bist_ren[2]),
    .bist_addr(strip_bist_addr[2]),
    .bist_din(strip_bist_din[2])
  );

  smu_sram_512x64 u_strip_left_3 (
    .clk(clk),
    .enable(enable_left[3]),
    .write(write_left[3]),
    .addr(addr_left[3]),
    .wdata(wr_data_left),
    .rdata(rdata_left[3]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[3]),
    .bist_wen(strip_bist_wen[3]),
    .bist_ren(strip_bist_ren[3]),
    .bist_addr(strip_bist_addr[3]),
    .bist_din(strip_bist_din[3])
  );

  smu_sram_512x64 u_strip_right_0 (
    .clk(clk),
    .enable(enable_right[0]),
    .write(write_right[0]),
    .addr(addr_right[0]),
    .wdata(wr_data_right),
    .rdata(rdata_right[0]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[4]),
    .bist_wen(strip_bist_wen[4]),
    .bist_ren(strip_bist_ren[4]),
    .bist_addr(strip_bist_addr[4]),
    .bist_din(strip_bist_din[4])
  );

  smu_sram_512x64 u_strip_right_1 (
    .clk(clk),
    .enable(enable_right[1]),
    .write(write_right[1]),
    .addr(addr_right[1]),
    .wdata(wr_data_right),
    .rdata(rdata_right[1]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[5]),
    .bist_wen(strip_bist_wen[5]),
    .bist_ren(strip_bist_ren[5]),
    .bist_addr(strip_bist_addr[5]),
    .bist_din(strip_bist_din[5])
  );

  smu_sram_512x64 u_strip_right_2 (
    .clk(clk),
    .enable(enable_right[2]),
    .write(write_right[2]),
    .addr(addr_right[2]),
    .wdata(wr_data_right),
    .rdata(rdata_right[2]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[6]),
    .bist_wen(strip_bist_wen[6]),
    .bist_ren(strip_bist_ren[6]),
    .bist_addr(strip_bist_addr[6]),
    .bist_din(strip_bist_din[6])
  );

  smu_sram_512x64 u_strip_right_3 (
    .clk(clk),
    .enable(enable_right[3]),
    .write(write_right[3]),
    .addr(addr_right[3]),
    .wdata(wr_data_right),
    .rdata(rdata_right[3]),
    .bist_en(strip_bist_en),
    .bist_men(strip_bist_men[7]),
    .bist_wen(strip_bist_wen[7]),
    .bist_ren(strip_bist_ren[7]),
    .bist_addr(strip_bist_addr[7]),
    .bist_din(strip_bist_din[7])
  );

  // BIST reads every bank output
  assign strip_rdata = {rdata_right, rdata_left};

endmodule
