// SAD slice of one bank column
module smu_sad_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active,
  input  logic [63:0] left_rdata,
  input  logic [63:0] right_rdata,
  input  logic [2:0]  left_offset,
  input  logic [2:0]  right_offset,
  input  logic [7:0]  left_fill,
  input  logic [9:0]  right_fill,
  input  logic        copy,
  input  logic        shift,
  input  logic        compute,
  input  logic        add,
  output logic [10:0] sum
);

  logic            slice_clk;
  logic [63:0]     left_capture;
  logic [63:0]     right_capture;
  logic [7:0][7:0] left_rotated;
  logic [7:0][7:0] right_rotated;
  logic [7:0][7:0] left_row;
  logic [9:0][7:0] right_row;
  logic [7:0][7:0] left_window;
  logic [9:0][7:0] right_window;
  logic [3:0][8:0] pair_sum;
  logic [3:0][8:0] pair;

  // branch gate of the slice
  smu_clock_gate u_root_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  // Capture the bank outputs on every slice clock, with no enable. The bank
  // read takes most of the period, so nothing may sit before these flops.
  always_ff @(posedge slice_clk) begin
    left_capture <= left_rdata;
    right_capture <= right_rdata;
  end

  // rotate the first window column to lane 0
  assign left_rotated = 64'({left_capture, left_capture} >> {left_offset, 3'b000});
  assign right_rotated = 64'({right_capture, right_capture} >> {right_offset, 3'b000});

  // fill the next row, one word at a time
  always_ff @(posedge slice_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (left_fill[p]) begin
        left_row[p] <= left_rotated[p];
      end
    end
    for (int p = 0; p < 10; p++) begin
      if (right_fill[p]) begin
        right_row[p] <= right_rotated[p % 8];
      end
    end
  end

  // take the complete row for its three disparities
  always_ff @(posedge slice_clk) begin
    if (copy) begin
      left_window <= left_row;
    end
  end

  // step the right row one column per disparity
  always_ff @(posedge slice_clk) begin
    if (copy) begin
      right_window <= right_row;
    end else if (shift) begin
      right_window <= {8'd0, right_window[9:1]};
    end
  end

  // Add the absolute differences in pairs. A negative difference is
  // inverted here and its +1 is added as a carry, which saves eight
  // incrementers.
  always_comb begin
    logic [8:0] difference_low;
    logic [8:0] difference_high;
    for (int q = 0; q < 4; q++) begin
      difference_low = {1'b0, left_window[2*q]} - {1'b0, right_window[2*q]};
      difference_high = {1'b0, left_window[2*q+1]} - {1'b0, right_window[2*q+1]};
      pair_sum[q] = 9'(difference_low[7:0] ^ {8{difference_low[8]}})
                  + 9'(difference_high[7:0] ^ {8{difference_high[8]}})
                  + 9'(difference_low[8]) + 9'(difference_high[8]);
    end
  end

  always_ff @(posedge slice_clk) begin
    if (compute) begin
      pair <= pair_sum;
    end
  end

  // add the pairs
  always_ff @(posedge slice_clk) begin
    if (add) begin
      sum <= 11'(pair[0]) + 11'(pair[1]) + 11'(pair[2]) + 11'(pair[3]);
    end
  end

endmodule
