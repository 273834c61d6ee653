// Pixel row and frame tracking
module smu_pixel_track
  import smu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_hold,
  input  logic        pixel_side_ready,
  input  logic [6:0]  cfg_frame_height,
  input  logic [1:0]  fifo_empty,
  input  logic [1:0]  head_sof,
  input  logic [1:0]  head_eol,
  output logic [1:0]  fifo_pop,
  output logic        work,
  output logic        wr_valid,
  output logic        wr_camera,
  output logic [1:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic        frame_in_sync,
  output logic        frame_tag,
  output logic        frame_start,
  output logic        frame_end,
  output logic        frame_cut,
  output logic [10:0] frame_rows_begun,
  output logic [10:0] frame_rows_done,
  output logic [10:0] frame_height,
  output logic [10:0] prev_frame_height,
  output logic [1:0]  line_discarded
);

  localparam logic [1:0] CAMERA_WAIT = 2'd0;
  localparam logic [1:0] CAMERA_RUN = 2'd1;
  localparam logic [1:0] CAMERA_AHEAD = 2'd2;

  localparam logic [2:0] WORD_DISCARD = 3'd0;
  localparam logic [2:0] WORD_DATA = 3'd1;
  localparam logic [2:0] WORD_START = 3'd2;
  localparam logic [2:0] WORD_EARLY = 3'd3;
  localparam logic [2:0] WORD_CUT = 3'd4;

  localparam int LINE_WORDS = IMAGE_WIDTH / 8;

  // A camera waits for its start of frame and then runs in the current
  // frame. It is ahead once it has started the next frame before the other
  // camera has ended the current one.
  logic [1:0][1:0]  state;
  logic [1:0][10:0] row;
  logic [1:0][1:0]  third;
  logic [1:0]       active;
  logic [1:0][7:0]  word;
  logic [6:0]       pending_height;
  logic             left_ahead;
  logic             turn;
  logic             reset_seen;
  logic             trail;

  logic [1:0][1:0]  state_next;
  logic [1:0][10:0] row_next;
  logic [1:0][1:0]  third_next;
  logic [1:0]       active_next;
  logic [1:0][7:0]  word_next;
  logic [6:0]       pending_next;
  logic             left_ahead_next;
  logic             turn_next;
  logic             in_sync_next;
  logic             tag_next;
  logic [10:0]      height_next;
  logic [10:0]      prev_height_next;
  logic [1:0]       pop_next;
  logic             start_next;
  logic             end_next;
  logic             cut_next;
  logic [1:0]       discard_next;
  logic             wr_valid_next;
  logic             wr_camera_next;
  logic [1:0]       wr_bank_next;
  logic [8:0]       wr_addr_next;

  logic [1:0]       available;
  logic [1:0]       camera_done;
  logic             end_ready;
  logic             reset_event;
  logic             launch;
  logic             camera;
  logic             other;
  logic [2:0]       kind;
  logic [10:0]      line_row;
  logic [1:0]       line_third;
  logic [7:0]       line_word;
  logic [1:0][10:0] begun;
  logic [1:0][10:0] done;
  logic             hold_pending;
  logic             work_now;

  function automatic logic [10:0] height_rows(input logic [6:0] height_value);
    return {1'b0, height_value, 3'b000} + {2'b00, height_value, 2'b00};
  endfunction

  function automatic logic [8:0] ring_address(input logic [1:0] ring_third, input logic [7:0] column_word);
    return {4'(column_word[7:5]) + 4'(ring_third) * 4'd5, column_word[4:0]};
  endfunction

  // pick a camera with a word waiting, alternating
  assign available = ~fifo_empty & ~fifo_pop;
  assign camera = available[1] & (~available[0] | turn);
  assign other = ~camera;

  // end the frame once both cameras are through line H-1
  for (genvar c = 0; c < 2; c++) begin : g_camera_done
    assign camera_done[c] = (state[c] == CAMERA_RUN && row[c] >= frame_height) || state[c] == CAMERA_AHEAD;
  end
  assign end_ready = camera_done[0] & camera_done[1];
  assign reset_event = reset_seen & ~pixel_side_ready;
  assign launch = (|available) & ~reset_event & (test_hold | ~end_ready);

  // classify the head word of the chosen camera
  always_comb begin
    if (test_hold) begin
      kind = WORD_DISCARD;
    end else if (head_sof[camera]) begin
      if (state[camera] == CAMERA_WAIT || (state[camera] == CAMERA_RUN && row[camera] == '0 && !active[camera])) begin
        kind = WORD_START;
      end else if (state[camera] == CAMERA_RUN && row[camera] >= frame_height) begin
        kind = WORD_EARLY;
      end else begin
        kind = WORD_CUT;
      end
    end else if (state[camera] == CAMERA_WAIT) begin
      kind = WORD_DISCARD;
    end else begin
      kind = WORD_DATA;
    end
  end

  always_comb begin
    state_next = state;
    row_next = row;
    third_next = third;
    active_next = active;
    word_next = word;
    pending_next = pending_height;
    left_ahead_next = left_ahead;
    turn_next = turn;
    in_sync_next = frame_in_sync;
    tag_next = frame_tag;
    height_next = frame_height;
    prev_height_next = prev_frame_height;
    pop_next = 2'b00;
    start_next = 1'b0;
    end_next = 1'b0;
    cut_next = 1'b0;
    discard_next = 2'b00;
    wr_valid_next = 1'b0;
    wr_camera_next = wr_camera;
    wr_bank_next = wr_bank;
    wr_addr_next = wr_addr;
    line_row = row[camera];
    line_third = third[camera];
    line_word = word[camera];

    if (test_hold) begin
      // drop every word and the frame state
      in_sync_next = 1'b0;
      left_ahead_next = 1'b0;
      state_next = {CAMERA_WAIT, CAMERA_WAIT};
      row_next = '0;
      third_next = '0;
      active_next = '0;
      word_next = '0;
    end else if (reset_event) begin
      // lose the row count on a pixel-side reset
      if (frame_in_sync) begin
        cut_next = 1'b1;
        tag_next = ~frame_tag;
        prev_height_next = frame_height;
      end
      in_sync_next = 1'b0;
      left_ahead_next = 1'b0;
      state_next = {CAMERA_WAIT, CAMERA_WAIT};
      row_next = '0;
      third_next = '0;
      active_next = '0;
      word_next = '0;
    end else if (end_ready) begin
      // end the frame, cameras already in the next one keep their rows
      end_next = 1'b1;
      tag_next = ~frame_tag;
      prev_height_next = frame_height;
      for (int c = 0; c < 2; c++) begin
        if (state[c] == CAMERA_AHEAD) begin
          state_next[c] = CAMERA_RUN;
        end else begin
          state_next[c] = CAMERA_WAIT;
          row_next[c] = '0;
          third_next[c] = '0;
          active_next[c] = 1'b0;
          word_next[c] = '0;
        end
      end
      if (left_ahead) begin
        start_next = 1'b1;
        height_next = height_rows(pending_height);
        left_ahead_next = 1'b0;
      end
    end

    if (launch) begin
      pop_next[camera] = 1'b1;
      turn_next = other;

      // start a frame on this camera
      if (kind == WORD_START || kind == WORD_EARLY || kind == WORD_CUT) begin
        state_next[camera] = (kind == WORD_EARLY) ? CAMERA_AHEAD : CAMERA_RUN;
        line_row = '0;
        line_third = '0;
        line_word = '0;
        if (camera == 1'b0) begin
          in_sync_next = 1'b1;
          if (kind == WORD_EARLY) begin
            left_ahead_next = 1'b1;
            pending_next = cfg_frame_height;
          end else begin
            start_next = 1'b1;
            height_next = height_rows(cfg_frame_height);
            left_ahead_next = 1'b0;
          end
        end
      end

      // cut the current frame short
      if (kind == WORD_CUT) begin
        cut_next = frame_in_sync;
        tag_next = ~frame_tag;
        prev_height_next = frame_height;
        if (state[other] == CAMERA_AHEAD) begin
          state_next[other] = CAMERA_RUN;
        end else begin
          state_next[other] = CAMERA_WAIT;
          row_next[other] = '0;
          third_next[other] = '0;
          active_next[other] = 1'b0;
          word_next[other] = '0;
        end
        if (camera == 1'b1 && left_ahead) begin
          start_next = 1'b1;
          height_next = height_rows(pending_height);
          left_ahead_next = 1'b0;
        end
      end

      // write the word into its row of the ring
      if (kind == WORD_DISCARD) begin
        discard_next[camera] = head_eol[camera];
      end else begin
        if (line_word < 8'(LINE_WORDS)) begin
          wr_valid_next = 1'b1;
          wr_camera_next = camera;
          wr_bank_next = line_row[1:0];
          wr_addr_next = ring_address(line_third, line_word);
        end
        if (head_eol[camera]) begin
          row_next[camera] = line_row + 11'd1;
          if (line_row[1:0] == 2'd3) begin
            third_next[camera] = (line_third == 2'd2) ? 2'd0 : line_third + 2'd1;
          end else begin
            third_next[camera] = line_third;
          end
          word_next[camera] = '0;
          active_next[camera] = 1'b0;
        end else begin
          row_next[camera] = line_row;
          third_next[camera] = line_third;
          word_next[camera] = line_word + 8'd1;
          active_next[camera] = 1'b1;
        end
      end
    end
  end

  // rows of the current frame, a camera ahead counting from its end
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (state[c])
        CAMERA_RUN: begin
          begun[c] = row[c] + 11'(active[c]);
          done[c] = row[c];
        end
        CAMERA_AHEAD: begin
          begun[c] = frame_height + row[c] + 11'(active[c]);
          done[c] = frame_height;
        end
        default: begin
          begun[c] = '0;
          done[c] = '0;
        end
      endcase
    end
  end

  // keep the branch clock running while there is work
  assign hold_pending = frame_in_sync | left_ahead | (state != {CAMERA_WAIT, CAMERA_WAIT});
  assign work_now = (|available) | (|fifo_pop) | end_ready | (reset_seen ^ pixel_side_ready)
                  | (test_hold & hold_pending);
  assign work = work_now | trail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {CAMERA_WAIT, CAMERA_WAIT};
      row <= '0;
      third <= '0;
      active <= '0;
      word <= '0;
      pending_height <= '0;
      left_ahead <= 1'b0;
      turn <= 1'b0;
      reset_seen <= 1'b0;
      trail <= 1'b0;
      fifo_pop <= '0;
      wr_valid <= 1'b0;
      frame_in_sync <= 1'b0;
      frame_tag <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_cut <= 1'b0;
      frame_rows_begun <= '0;
      frame_rows_done <= '0;
      frame_height <= 11'(IMAGE_HEIGHT);
      prev_frame_height <= 11'(IMAGE_HEIGHT);
      line_discarded <= '0;
    end else begin
      state <= state_next;
      row <= row_next;
      third <= third_next;
      active <= active_next;
      word <= word_next;
      pending_height <= pending_next;
      left_ahead <= left_ahead_next;
      turn <= turn_next;
      reset_seen <= pixel_side_ready;
      trail <= work_now;
      fifo_pop <= pop_next;
      wr_valid <= wr_valid_next;
      frame_in_sync <= in_sync_next;
      frame_tag <= tag_next;
      frame_start <= start_next;
      frame_end <= end_next;
      frame_cut <= cut_next;
      frame_rows_begun <= (begun[0] > begun[1]) ? begun[0] : begun[1];
      frame_rows_done <= (done[0] < done[1]) ? done[0] : done[1];
      frame_height <= height_next;
      prev_frame_height <= prev_height_next;
      line_discarded <= discard_next;
    end
  end

  // The strip ring reads these only with wr_valid, so they are loaded without a reset.
  always_ff @(posedge clk) begin
    wr_camera <= wr_camera_next;
    wr_bank <= wr_bank_next;
    wr_addr <= wr_addr_next;
  end

endmodule
