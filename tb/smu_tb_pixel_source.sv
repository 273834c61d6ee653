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

  // pixels past column 1279 at the end of each line, and the row at which a camera stops
  // a frame early, by frame and camera
  int extra_pixels = 0;
  int cut_rows[int];
  int frames_ended = 0;
  int row_start_cycle[int];
  int frame_end_cycle[int];

  // stream position
  bit running = 1'b0;
  int last_frame = 0;
  int frame = 0;
  int row = 0;
  int x = 0;

  // One pixel time of a camera. Blank samples lie in the vertical blanking after a frame.
  typedef struct {
    bit         valid;
    logic [7:0] data;
    bit         sof;
    bit         eol;
    bit         blank;
    int         frame;
    int         row;
    int         x;
  } sample_t;

  // Each camera sends the common timeline through a queue of its own, so that it can
  // pause before a row and fall behind the other camera. The queue holds the camera's
  // lag in pixel times. After a pause the camera drops the same number of pixel times
  // from the vertical blanking that follows, as far as the blanking holds them.
  sample_t waiting[2][$];
  int pause_frame[2] = '{-1, -1};
  int pause_row[2] = '{0, 0};
  int pause_pixels[2] = '{0, 0};
  int paused[2] = '{0, 0};
  int catch_frame[2] = '{-1, -1};
  int catch_pixels[2] = '{0, 0};
  sample_t sent[2];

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

  function automatic string camera_name(int camera);
    return (camera == 0) ? "left" : "right";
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

  // Let one camera stop sending a frame at the given row.
  function automatic void cut_camera(int camera, int frame_index, int row_index);
    cut_rows[2 * frame_index + camera] = row_index;
  endfunction

  // Hold one camera for the given number of pixel times before the first pixel of a row.
  function automatic void pause_camera(int camera, int frame_index, int row_index, int pixels);
    pause_frame[camera] = frame_index;
    pause_row[camera] = row_index;
    pause_pixels[camera] = pixels;
  endfunction

  // pixel times that a camera trails the common timeline
  function automatic int lag(int camera);
    return waiting[camera].size() - 1;
  endfunction

  // next pixel time of the common timeline, for one camera
  function automatic sample_t next_sample(int camera);
    sample_t sample;
    sample = '{valid: 1'b0, data: 8'd0, sof: 1'b0, eol: 1'b0, blank: row >= height, frame: frame, row: row, x: x};
    if (running && row < height && x < LINE_PIXELS + extra_pixels &&
        !(cut_rows.exists(2 * frame + camera) && row >= cut_rows[2 * frame + camera])) begin
      sample.valid = 1'b1;
      if (x < LINE_PIXELS) sample.data = (camera == 0) ? left_pixel(x, row) : right_pixel(x, row);
      else sample.data = 8'hFF;
      sample.sof = row == 0 && x == 0;
      sample.eol = x == LINE_PIXELS + extra_pixels - 1;
    end
    return sample;
  endfunction

  // Take the pixel time that a camera sends now from its queue.
  function automatic sample_t send_sample(int camera);
    sample_t head;
    head = waiting[camera][0];

    // start a pause before the chosen row
    if (head.frame == pause_frame[camera] && head.row == pause_row[camera] && head.x == 0) begin
      paused[camera] = pause_pixels[camera];
      catch_frame[camera] = head.frame;
      catch_pixels[camera] = pause_pixels[camera];
      pause_frame[camera] = -1;
      $display("smu_tb: %9.2f us %s camera paused for %0d pixel times before row %0d of frame %0d",
               $realtime / 1us, camera_name(camera), paused[camera], head.row, head.frame);
    end
    if (paused[camera] > 0) begin
      paused[camera]--;
      return '{valid: 1'b0, data: 8'd0, sof: 1'b0, eol: 1'b0, blank: 1'b0, frame: -1, row: 0, x: 0};
    end

    // drop blanking to catch up after a pause
    if (catch_pixels[camera] > 0 && head.blank && head.frame == catch_frame[camera]) begin
      while (catch_pixels[camera] > 0 && waiting[camera].size() > 1 && waiting[camera][0].blank) begin
        void'(waiting[camera].pop_front());
        catch_pixels[camera]--;
      end
      catch_pixels[camera] = 0;
      $display("smu_tb: %9.2f us %s camera %0d pixel times behind after its shortened blanking",
               $realtime / 1us, camera_name(camera), lag(camera));
    end
    return waiting[camera].pop_front();
  endfunction

  // Pixels change on the falling edge, half a period away from the edge that samples them.
  always @(negedge clk_pix) begin
    for (int c = 0; c < 2; c++) waiting[c].push_back(next_sample(c));

    if (running) begin
      line_slot <= slot_of(frame, row);
      column <= x;
      if (x == 0 && (waiting[0][$].valid || waiting[1][$].valid)) row_start_cycle[slot_of(frame, row)] = core_cycle;
      if (row == height - 1 && x == LINE_PIXELS + extra_pixels) begin
        frame_end_cycle[frame] = core_cycle;
        frames_ended <= frame + 1;
        $display("smu_tb: %9.2f us frame %0d sent", $realtime / 1us, frame);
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

    for (int c = 0; c < 2; c++) sent[c] = send_sample(c);
    left_valid <= sent[0].valid;
    if (sent[0].valid) left_data <= sent[0].data;
    left_sof <= sent[0].sof;
    left_eol <= sent[0].eol;
    right_valid <= sent[1].valid;
    if (sent[1].valid) right_data <= sent[1].data;
    right_sof <= sent[1].sof;
    right_eol <= sent[1].eol;
  end

  // wait until frame f row r has run for the given number of pixels
  task automatic wait_position(int frame_index, int row_index, int pixels);
    int target;
    target = slot_of(frame_index, row_index);
    wait (line_slot > target || (line_slot == target && column >= pixels));
  endtask

endmodule
