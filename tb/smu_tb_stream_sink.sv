// Match stream sink
module smu_tb_stream_sink
  import smu_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        armed,
  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast
);

  // back-pressure settings from the test
  int stall_percent = 0;
  bit hold_low = 1'b0;

  logic stalled = 1'b0;
  logic [64:0] stalled_beat = '0;
  int resets = 0;
  int resets_seen = 0;

  initial tready = 1'b0;

  // Count core resets, because one between two edges may withdraw a record.
  always @(negedge rst_core_n) resets++;

  always @(posedge clk_core) begin
    // choose the next cycle's ready
    if (hold_low) tready <= 1'b0;
    else if (stall_percent > 0) tready <= ($urandom_range(99) >= stall_percent);
    else tready <= 1'b1;

    // A record that waits must stay unchanged until it is taken.
    if (armed && rst_core_n && resets == resets_seen) begin
      if (stalled && !tvalid) fail("m_axis_tvalid fell before the record was taken");
      else if (stalled && {tlast, tdata} != stalled_beat)
        fail($sformatf("m_axis record changed while waiting: %h to %h", stalled_beat, {tlast, tdata}));
    end
    stalled <= tvalid && !tready;
    stalled_beat <= {tlast, tdata};
    resets_seen <= resets;
  end

endmodule
