// Camera pixel streams
module smu_tb_pixel_source
  import smu_tb_pkg::*;
(
  input  logic       clk_pix,
  input  int         core_cycle,
  output logic       left_valid,
  output logic [7:0] left_data,
  output logic       left_sof,
  output logic       left_eol,
  output logic       right_valid,
  output logic [7:0] right_data,
  output logic       right_sof,
  output logic       right_eol,
  output int         line_slot,
  output int         column,
  output int         frame_slots
);

  // Line slots count every line time from the first frame on, blanking included,
  // so frame f row r is slot f * frame_slots + r.
  int height = 0;
  int blank_lines = BLANK_LINES;

  // pixels past column 1279 at the end of each line, and a frame whose rows stop early
  int extra_pixels = 0;
  int cut_frame = -1;
  int cut_row = 0;
  int frames_ended = 0;
  int row_start_cycle[int];
  int frame_end_cycle[int];

  // stream position
  bit running = 1'b0;
  int last_frame = 0;
  int frame = 0;
  int row = 0;
  int x = 0;

  initial begin
    left_valid = 1'b0;
    left_data = 8'd0;
    left_sof = 1'b0;
    left_eol = 1'b0;
    right_valid = 1'b0;
    right_data = 8'd0;
    right_sof = 1'b0;
    right_eol = 1'b0;
    line_slot = -1;
    column = 0;
    frame_slots = BLANK_LINES;
  end

  function automatic int slot_of(int frame_index, int row_index);
    return frame_index * (height + blank_lines) + row_index;
  endfunction

  // Start sending frames back to back, each but the last followed by the vertical blanking.
  function automatic void start(int frames, int rows);
    height = rows;
    frame_slots = rows + blank_lines;
    last_frame = frames - 1;
    frame = 0;
    row = 0;
    x = 0;
    running = 1'b1;
  endfunction

  // Pixels change on the falling edge, half a period away from the edge that samples them.
  always @(negedge clk_pix) begin
    if (running) begin
      line_slot <= slot_of(frame, row);
      column <= x;
      if (row < height && x < LINE_PIXELS + extra_pixels && !(frame == cut_frame && row >= cut_row)) begin
        if (x == 0) row_start_cycle[slot_of(frame, row)] = core_cycle;
        left_valid <= 1'b1;
        left_data <= (x < LINE_PIXELS) ? left_pixel(x, row) : 8'hFF;
        left_sof <= row == 0 && x == 0;
        left_eol <= x == LINE_PIXELS + extra_pixels - 1;
        right_valid <= 1'b1;
        right_data <= (x < LINE_PIXELS) ? right_pixel(x, row) : 8'hFF;
        right_sof <= row == 0 && x == 0;
        right_eol <= x == LINE_PIXELS + extra_pixels - 1;
      end else begin
        if (row == height - 1 && x == LINE_PIXELS + extra_pixels) begin
          frame_end_cycle[frame] = core_cycle;
          frames_ended <= frame + 1;
          $display("smu_tb: %9.2f us frame %0d sent", $realtime / 1us, frame);
        end
        left_valid <= 1'b0;
        left_sof <= 1'b0;
        left_eol <= 1'b0;
        right_valid <= 1'b0;
        right_sof <= 1'b0;
        right_eol <= 1'b0;
      end

      // step to the next pixel, line and frame
      x = x + 1;
      if (x == LINE_SLOT) begin
        x = 0;
        row = row + 1;
        if (frame == last_frame && row == height) running = 1'b0;
        if (row == height + blank_lines) begin
          row = 0;
          frame = frame + 1;
        end
      end
    end
  end

  // wait until frame f row r has run for the given number of pixels
  task automatic wait_position(int frame_index, int row_index, int pixels);
    int target;
    target = slot_of(frame_index, row_index);
    wait (line_slot > target || (line_slot == target && column >= pixels));
  endtask

endmodule
