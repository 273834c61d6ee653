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
  output int         column
);

  // Line slots count every line time from the first frame on, blanking included,
  // so frame f row r is slot f * (height + BLANK_LINES) + r.
  int height = 0;
  int frames_ended = 0;
  int row_start_cycle[int];
  int frame_end_cycle[int];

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
  end

  function automatic int slot_of(int frame, int row);
    return frame * (height + BLANK_LINES) + row;
  endfunction

  // Send frames back to back, each followed by the vertical blanking. Pixels change on
  // the falling edge, half a period away from the edge that samples them.
  task automatic stream(int first_frame, int frames, int rows);
    height = rows;
    for (int frame = first_frame; frame < first_frame + frames; frame++) begin
      for (int row = 0; row < height + BLANK_LINES; row++) begin
        for (int x = 0; x < LINE_SLOT; x++) begin
          @(negedge clk_pix);
          line_slot = slot_of(frame, row);
          column = x;
          if (row < height && x < LINE_PIXELS) begin
            if (x == 0) row_start_cycle[slot_of(frame, row)] = core_cycle;
            left_valid = 1'b1;
            left_data = left_pixel(x, row);
            left_sof = row == 0 && x == 0;
            left_eol = x == LINE_PIXELS - 1;
            right_valid = 1'b1;
            right_data = right_pixel(x, row);
            right_sof = row == 0 && x == 0;
            right_eol = x == LINE_PIXELS - 1;
          end else begin
            if (row == height - 1 && x == LINE_PIXELS) begin
              frame_end_cycle[frame] = core_cycle;
              frames_ended = frame + 1;
            end
            left_valid = 1'b0;
            left_sof = 1'b0;
            left_eol = 1'b0;
            right_valid = 1'b0;
            right_sof = 1'b0;
            right_eol = 1'b0;
          end
        end
        if (row == height - 1) $display("smu_tb: %9.2f us frame %0d sent", $realtime / 1us, frame);
        if (frame == first_frame + frames - 1 && row == height - 1) break;
      end
    end
  endtask

  // wait until frame f row r has run for the given number of pixels
  task automatic wait_position(int frame, int row, int pixels);
    int target;
    target = slot_of(frame, row);
    wait (line_slot > target || (line_slot == target && column >= pixels));
  endtask

endmodule
