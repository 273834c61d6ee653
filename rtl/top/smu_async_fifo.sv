// Asynchronous FIFO
module smu_async_fifo #(
  parameter int WIDTH = 66,
  parameter int ADDR_BITS = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             test_enable,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               full;
  logic               push;
  logic               pop;

  // Drop a word that finds the FIFO full. The read side drains faster than
  // a packer can fill it, so this only keeps the pointers consistent.
  assign full = wr_gray == {~rd_gray_synced[ADDR_BITS -: 2], rd_gray_synced[ADDR_BITS-2:0]};
  assign push = wr_valid & ~full;
  assign wr_bin_next = wr_bin + (ADDR_BITS+1)'(1);

  // advance the write pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Clock each entry only in the cycle that writes it, so that the storage
  // stands still between words while the pixel clock and valid run on.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    smu_clock_gate u_gate (
      .clk(wr_clk),
      .enable(push && wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign storage[i] = entry;
  end

  // read side
  assign pop = rd_pop & ~rd_empty;
  assign rd_bin_next = rd_bin + (ADDR_BITS+1)'(pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

  // advance the read pointer
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  // Register the empty flag. It may trail a new word by a cycle, never a pop.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_empty <= 1'b1;
    end else begin
      rd_empty <= rd_gray_next == wr_gray_synced;
    end
  end

  // pass the Gray pointers across
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_pointer_sync
    smu_sync u_write_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[i]),
      .q(wr_gray_synced[i])
    );

    smu_sync u_read_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[i]),
      .q(rd_gray_synced[i])
    );
  end

endmodule
