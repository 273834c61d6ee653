// SAD control, reduction and parabola fit
module smu_sad
  import smu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_hold,
  input  logic             frame_tag,
  input  logic [10:0]      frame_rows_begun,
  input  logic [10:0]      frame_height,
  input  logic [10:0]      prev_frame_height,
  input  logic             cand_valid,
  output logic             cand_ready,
  input  logic [10:0]      cand_x_left,
  input  logic [9:0]       cand_y,
  input  logic [10:0]      cand_x_right,
  input  logic [7:0]       cand_band,
  input  logic             cand_frame_tag,
  input  logic             cand_flush,
  input  logic             ring_write_busy,
  output logic             rd_valid,
  output logic             rd_left,
  output logic [3:0][8:0]  rd_addr_left,
  output logic [3:0][8:0]  rd_addr_right,
  output logic [3:0]       slice_active,
  output logic [3:0][2:0]  left_offset,
  output logic [3:0][2:0]  right_offset,
  output logic [3:0][7:0]  left_fill,
  output logic [3:0][9:0]  right_fill,
  output logic [3:0]       copy,
  output logic [3:0]       shift,
  output logic [3:0]       compute,
  output logic [3:0]       add,
  input  logic [3:0][10:0] slice_sum,
  input  logic             record_space,
  input  logic [1:0]       record_index,
  output logic             alloc_valid,
  output logic             alloc_done,
  output logic             alloc_border,
  output logic             alloc_overrun,
  output logic [11:0]      alloc_disparity,
  output logic             late_overrun_valid,
  output logic [1:0]       late_overrun_index,
  output logic             fit_valid,
  output logic [1:0]       fit_index,
  output logic             fit_subpixel,
  output logic [4:0]       fit_offset,
  output logic             busy
);

  // job being read
  logic            job_valid;
  logic [7:0]      job_word_left;
  logic [2:0]      job_offset_left;
  logic [7:0]      job_word_right;
  logic [2:0]      job_offset_right;
  logic [1:0]      job_third;
  logic [1:0]      job_row_low;
  logic [7:0]      job_band;
  logic            job_tag;
  logic [1:0]      job_index;
  logic            read_phase;
  logic [1:0]      read_word;
  logic            issue;
  logic            job_finishing;

  // candidate checks
  logic            band_current;
  logic [10:0]     band_height;
  logic            border;
  logic            overrun;
  logic            bypass;
  logic            accept;
  logic [10:0]     x_left_base;
  logic [10:0]     x_right_base;
  logic [7:0]      y_quad;

  // read data on the bank outputs
  logic            a_valid;
  logic [1:0]      a_word;
  logic [2:0]      a_offset_left;
  logic [2:0]      a_offset_right;
  logic            a_phase;
  logic [1:0]      a_index;

  // read data in the slice capture flops
  logic            b_valid;
  logic [1:0]      b_word;
  logic [2:0]      b_offset_left;
  logic [2:0]      b_offset_right;
  logic            b_phase;
  logic [1:0]      b_index;

  // row complete in the slice fill registers
  logic            c_copy;
  logic            c_phase;
  logic [1:0]      c_index;

  // disparity steps of one row
  logic            step_valid;
  logic [1:0]      step;
  logic            step_phase;
  logic [1:0]      step_index;

  // pair sums valid
  logic            pair_valid;
  logic [1:0]      pair_step;
  logic            pair_phase;
  logic [1:0]      pair_index;

  // slice sums valid
  logic            sum_valid;
  logic [1:0]      sum_step;
  logic            sum_phase;
  logic [1:0]      sum_index;

  // total of the four slices valid
  logic             total_valid;
  logic [1:0]       total_step;
  logic             total_phase;
  logic [1:0]       total_index;
  logic [12:0]      total;

  // sums at d+1, d and d-1
  logic [2:0][12:0] partial;
  logic [2:0][13:0] result;
  logic             fit_start;
  logic [1:0]       fit_start_index;

  // parabola fit
  logic signed [14:0] slope;
  logic signed [15:0] curvature;
  logic [13:0]        slope_magnitude;
  logic               fit_ok;
  logic               fit_check;
  logic               fit_passed;
  logic               divide_busy;
  logic [15:0]        remainder;
  logic [14:0]        divisor;
  logic               divide_negative;
  logic [2:0]         quotient;
  logic [1:0]         divide_steps;
  logic [1:0]         divide_index;
  logic [16:0]        divide_difference;
  logic               divide_take;
  logic [3:0]         divide_quotient;

  function automatic logic [1:0] next_third(input logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  // residue mod 3 from the base-4 digits, since 4 leaves 1 mod 3
  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [3:0] digits;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [8:0] ring_address(input logic [1:0] ring_third, input logic [7:0] column_word);
    return {4'(column_word[7:5]) + 4'(ring_third) * 4'd5, column_word[4:0]};
  endfunction

  // Overrun once a pixel of row 4B+8 is in the ring. Rows of the next frame
  // count from the height of the band's own frame.
  function automatic logic band_overrun(input logic current, input logic [10:0] rows_begun,
                                        input logic [10:0] previous_height, input logic [7:0] band);
    return {1'b0, rows_begun} + (current ? 12'd0 : {1'b0, previous_height}) >= {2'b00, band, 2'b00} + 12'd9;
  endfunction

  // check the candidate window against the image
  assign band_current = cand_frame_tag == frame_tag;
  assign band_height = band_current ? frame_height : prev_frame_height;
  assign border = cand_x_left < 11'd4 || cand_x_left > 11'(IMAGE_WIDTH - 4)
               || cand_x_right < 11'd5 || cand_x_right > 11'(IMAGE_WIDTH - 5)
               || cand_y < 10'd4 || {1'b0, cand_y} + 11'd4 > band_height;
  assign overrun = ~cand_flush & ~border & band_overrun(band_current, frame_rows_begun, prev_frame_height, cand_band);
  assign bypass = cand_flush | border | overrun;

  // take a candidate while a record slot and the job register are free
  assign job_finishing = issue & read_phase & (read_word == 2'd2);
  assign cand_ready = ~test_hold & record_space & (~job_valid | job_finishing);
  assign accept = cand_valid & cand_ready;

  assign alloc_valid = accept;
  assign alloc_done = bypass;
  assign alloc_border = border;
  assign alloc_overrun = overrun;
  assign alloc_disparity = {1'b0, cand_x_left} - {1'b0, cand_x_right};

  // first window column on each side and the ring third of row y-4
  assign x_left_base = cand_x_left - 11'd4;
  assign x_right_base = cand_x_right - 11'd5;
  assign y_quad = cand_y[9:2] - 8'd1;

  always_ff @(posedge clk) begin
    if (accept) begin
      job_word_left <= x_left_base[10:3];
      job_offset_left <= x_left_base[2:0];
      job_word_right <= x_right_base[10:3];
      job_offset_right <= x_right_base[2:0];
      job_third <= mod3(y_quad);
      job_row_low <= cand_y[1:0];
      job_band <= cand_band;
      job_tag <= cand_frame_tag;
      job_index <= record_index;
    end
  end

  // Issue six reads a job, two rows of three words, all eight banks in
  // step. A pixel write to any bank stalls the whole step.
  assign issue = job_valid & ~ring_write_busy & ~test_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      read_phase <= 1'b0;
      read_word <= '0;
    end else if (test_hold) begin
      job_valid <= 1'b0;
      read_phase <= 1'b0;
      read_word <= '0;
    end else begin
      if (accept && !bypass) begin
        job_valid <= 1'b1;
      end else if (job_finishing) begin
        job_valid <= 1'b0;
      end
      if (issue) begin
        read_word <= (read_word == 2'd2) ? 2'd0 : read_word + 2'd1;
        if (read_word == 2'd2) begin
          read_phase <= ~read_phase;
        end
      end
    end
  end

  // address the row of each bank column in this phase
  always_comb begin
    logic [1:0] first_third;
    logic [1:0] row_third;
    for (int k = 0; k < 4; k++) begin
      first_third = (2'(k) >= job_row_low) ? job_third : next_third(job_third);
      row_third = read_phase ? next_third(first_third) : first_third;
      rd_addr_left[k] = ring_address(row_third, job_word_left + 8'(read_word));
      rd_addr_right[k] = ring_address(row_third, job_word_right + 8'(read_word));
    end
  end

  assign rd_valid = issue;
  assign rd_left = read_word != 2'd2;

  // follow each read through the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_copy <= 1'b0;
      step_valid <= 1'b0;
      step <= '0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
      fit_start <= 1'b0;
      late_overrun_valid <= 1'b0;
    end else if (test_hold) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_copy <= 1'b0;
      step_valid <= 1'b0;
      step <= '0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
      fit_start <= 1'b0;
      late_overrun_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
      c_copy <= b_valid & (b_word == 2'd2);
      if (c_copy) begin
        step_valid <= 1'b1;
        step <= '0;
      end else if (step_valid) begin
        step_valid <= step != 2'd2;
        step <= step + 2'd1;
      end
      pair_valid <= step_valid;
      sum_valid <= pair_valid;
      total_valid <= sum_valid;
      fit_start <= total_valid & total_phase & (total_step == 2'd2);
      late_overrun_valid <= job_finishing & band_overrun(job_tag == frame_tag, frame_rows_begun, prev_frame_height, job_band);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_word <= read_word;
      a_offset_left <= job_offset_left;
      a_offset_right <= job_offset_right;
      a_phase <= read_phase;
      a_index <= job_index;
    end
    if (a_valid) begin
      b_word <= a_word;
      b_offset_left <= a_offset_left;
      b_offset_right <= a_offset_right;
      b_phase <= a_phase;
      b_index <= a_index;
    end
    if (b_valid) begin
      c_phase <= b_phase;
      c_index <= b_index;
    end
    if (c_copy) begin
      step_phase <= c_phase;
      step_index <= c_index;
    end
    if (step_valid) begin
      pair_step <= step;
      pair_phase <= step_phase;
      pair_index <= step_index;
    end
    if (pair_valid) begin
      sum_step <= pair_step;
      sum_phase <= pair_phase;
      sum_index <= pair_index;
    end
    if (sum_valid) begin
      total_step <= sum_step;
      total_phase <= sum_phase;
      total_index <= sum_index;
    end
    if (total_valid) begin
      fit_start_index <= total_index;
    end
    if (job_finishing) begin
      late_overrun_index <= job_index;
    end
  end

  // Each bank column gets its own copy of the slice control registers.
  // The columns spread over the width of the die, and one set of registers
  // could not reach the rotation selects of all four slices in a cycle.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic       a_valid_copy;
    logic       b_valid_copy;
    logic [1:0] b_word_copy;
    logic [2:0] b_offset_left_copy;
    logic [2:0] b_offset_right_copy;
    logic       c_copy_copy;
    logic       step_valid_copy;
    logic [1:0] step_copy;
    logic       pair_valid_copy;

    // the same updates as the shared registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_valid_copy <= 1'b0;
        b_valid_copy <= 1'b0;
        c_copy_copy <= 1'b0;
        step_valid_copy <= 1'b0;
        step_copy <= '0;
        pair_valid_copy <= 1'b0;
      end else if (test_hold) begin
        a_valid_copy <= 1'b0;
        b_valid_copy <= 1'b0;
        c_copy_copy <= 1'b0;
        step_valid_copy <= 1'b0;
        step_copy <= '0;
        pair_valid_copy <= 1'b0;
      end else begin
        a_valid_copy <= issue;
        b_valid_copy <= a_valid;
        c_copy_copy <= b_valid & (b_word == 2'd2);
        if (c_copy) begin
          step_valid_copy <= 1'b1;
          step_copy <= '0;
        end else if (step_valid) begin
          step_valid_copy <= step != 2'd2;
          step_copy <= step + 2'd1;
        end
        pair_valid_copy <= step_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (a_valid) begin
        b_word_copy <= a_word;
        b_offset_left_copy <= a_offset_left;
        b_offset_right_copy <= a_offset_right;
      end
    end

    // slice controls
    always_comb begin
      for (int p = 0; p < 8; p++) begin
        left_fill[c][p] = b_valid_copy && b_word_copy != 2'd2
                        && ((4'(p) + 4'(b_offset_left_copy)) >= 4'd8) == (b_word_copy == 2'd1);
      end
      for (int p = 0; p < 10; p++) begin
        right_fill[c][p] = b_valid_copy && (5'(p) + 5'(b_offset_right_copy)) >> 3 == 5'(b_word_copy);
      end
    end

    assign left_offset[c] = b_offset_left_copy;
    assign right_offset[c] = b_offset_right_copy;
    assign copy[c] = c_copy_copy;
    assign shift[c] = step_valid_copy & (step_copy != 2'd2);
    assign compute[c] = step_valid_copy;
    assign add[c] = pair_valid_copy;
    assign slice_active[c] = a_valid_copy | b_valid_copy | c_copy_copy | step_valid_copy | pair_valid_copy;
  end

  // Add the four slices in a cycle of their own, since the slices sit
  // between bank columns spread over the width of the die.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total <= 13'(slice_sum[0]) + 13'(slice_sum[1]) + 13'(slice_sum[2]) + 13'(slice_sum[3]);
    end
  end

  // add the two rows of each bank
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (total_valid && total_step == 2'(i)) begin
        if (!total_phase) begin
          partial[i] <= total;
        end else begin
          result[i] <= 14'(partial[i]) + 14'(total);
        end
      end
    end
  end

  // fit only at a minimum with positive curvature
  assign slope = $signed({1'b0, result[2]}) - $signed({1'b0, result[0]});
  assign curvature = $signed({2'b00, result[2]}) + $signed({2'b00, result[0]}) - $signed({1'b0, result[1], 1'b0});
  assign slope_magnitude = slope[14] ? 14'(-slope) : slope[13:0];
  assign fit_ok = result[1] <= result[2] && result[1] <= result[0] && curvature != '0;

  // Divide 8|s_m - s_p| by D one bit a step. The quotient is at most 8,
  // because the minimum bounds |s_m - s_p| by D. Every job takes the same
  // four steps, so that no control flop depends on pixel values.
  assign divide_difference = {1'b0, remainder} - {2'b00, divisor};
  assign divide_take = ~divide_difference[16];
  assign divide_quotient = {quotient, divide_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_check <= 1'b0;
      fit_passed <= 1'b0;
      divide_busy <= 1'b0;
      divide_steps <= '0;
      fit_valid <= 1'b0;
    end else if (test_hold) begin
      fit_check <= 1'b0;
      fit_passed <= 1'b0;
      divide_busy <= 1'b0;
      divide_steps <= '0;
      fit_valid <= 1'b0;
    end else begin
      fit_check <= fit_start;
      if (fit_start) begin
        fit_passed <= fit_ok;
      end
      fit_valid <= divide_busy & (divide_steps == 2'd3);
      if (fit_check) begin
        divide_busy <= 1'b1;
        divide_steps <= '0;
      end else if (divide_busy) begin
        divide_steps <= divide_steps + 2'd1;
        divide_busy <= divide_steps != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_start) begin
      remainder <= {2'b00, slope_magnitude};
      divisor <= curvature[14:0];
      divide_negative <= slope[14];
      quotient <= '0;
      divide_index <= fit_start_index;
    end else if (divide_busy) begin
      remainder <= (divide_take ? divide_difference[15:0] : remainder) << 1;
      quotient <= divide_quotient[2:0];
    end
  end

  // hand the result to the record
  always_ff @(posedge clk) begin
    if (divide_busy && divide_steps == 2'd3) begin
      fit_index <= divide_index;
      fit_subpixel <= fit_passed;
      if (!fit_passed) begin
        fit_offset <= '0;
      end else if (divide_negative) begin
        fit_offset <= 5'(-divide_quotient);
      end else begin
        fit_offset <= {1'b0, divide_quotient};
      end
    end
  end

  assign busy = job_valid | a_valid | b_valid | c_copy | step_valid | pair_valid | sum_valid | total_valid | fit_start
              | fit_check | divide_busy | fit_valid | late_overrun_valid;

endmodule
