// Group control
module smu_group_ctrl
  import smu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_hold,

  input  logic                match_start,
  input  logic                match_slot,
  input  logic [8:0]          match_nleft,
  input  logic [8:0]          match_nright,
  output logic                match_idle,
  output logic                match_done,

  input  logic [10:0]         cfg_disp_min,
  input  logic [10:0]         cfg_disp_max,
  input  logic [7:0]          cfg_ratio,

  output logic                lbc_start,
  output logic                lbc_slot,
  output logic [5:0]          lbc_group,
  output logic [3:0]          lbc_count,
  output logic                lbc_valid,
  output logic [1:0]          lbc_pair,
  output logic [1:0]          lbc_word,
  output logic [127:0]        lbc_data,
  output logic [21:0]         lbc_x,
  output logic                lbc_scan,

  output logic [3:0]          lrd_valid,
  output logic [3:0]          lrd_slot,
  output logic [3:0][5:0]     lrd_entry,
  output logic [3:0][1:0]     lrd_word,
  input  logic [3:0]          lrd_data_valid,
  input  logic [3:0][63:0]    lrd_data,
  input  logic [3:0][10:0]    lrd_x,
  output logic                load_reading,

  input  logic [3:0]          res_valid,
  input  logic [3:0]          res_busy,

  output logic                merge_start,
  output logic [7:0]          merge_first,
  output logic [3:0]          merge_count,
  output logic                merge_slot,
  output logic [7:0]          merge_ratio,
  input  logic                merge_idle,

  output logic [10:0]         cfg_part_disp_min,
  output logic [10:0]         cfg_part_disp_max,
  output logic [3:0][6:0]     cfg_nright,

  output logic                band_cycles_valid,
  output logic [15:0]         band_cycles,
  output logic                matching_busy
);

  typedef enum logic [2:0] {
    GROUP_IDLE,
    GROUP_SETTLE,
    GROUP_LOAD,
    GROUP_SCAN,
    GROUP_RESULTS,
    GROUP_FINISH
  } group_state_t;

  localparam logic [3:0] FULL_GROUP = 4'(COMPARATORS);
  localparam logic [7:0] FULL_GROUP_FIRST = 8'(COMPARATORS);

  group_state_t state;

  // Band and group
  logic        slot;
  logic [8:0]  remaining;
  logic [5:0]  next_group;
  logic [7:0]  next_first;
  logic [7:0]  first;
  logic [3:0]  count;
  logic [3:0]  new_count;
  logic        settled;
  logic        starting;

  // Left reads
  logic        issuing;
  logic [1:0]  issue_pair;
  logic [1:0]  issue_word;
  logic        issue_now;
  logic [7:0]  beat_first;
  logic [3:0]  beat_count;
  logic [1:0]  beat_pair;
  logic [1:0]  beat_word;
  logic [7:0]  even_left;
  logic [7:0]  odd_left;
  logic        has_odd;
  logic        last_issue;
  logic [1:0]  read_word;
  logic [3:0]  load_reads;

  // Captured partition outputs
  logic [3:0]       words_seen;
  logic [3:0][63:0] left_word;
  logic [3:0][10:0] left_x;
  logic [3:0]       results_seen;
  logic [3:0]       results_held;
  logic [3:0]       busy_seen;
  logic             results_in;

  // Broadcast
  logic [1:0]  broadcast_pair;
  logic [1:0]  broadcast_word;
  logic [1:0]  broadcast_even;
  logic [3:0]  broadcast_waiting;
  logic [1:0]  broadcast_odd;
  logic        broadcast_next_pair;
  logic        broadcast_now;
  logic        broadcast_last;

  // Band time
  logic        counting;
  logic [15:0] cycles;

  // Capture the partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_seen <= '0;
      results_seen <= '0;
      busy_seen <= '0;
    end else begin
      words_seen <= lrd_data_valid;
      results_seen <= res_valid;
      busy_seen <= res_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (lrd_data_valid[p]) begin
        left_word[p] <= lrd_data[p];
        left_x[p] <= lrd_x[p];
      end
    end
  end

  // Size the next group
  assign new_count = (remaining >= 9'(COMPARATORS)) ? FULL_GROUP : remaining[3:0];
  assign settled = (busy_seen == 4'd0) && merge_idle && !merge_start;
  assign results_in = (state == GROUP_RESULTS) && ((results_held | results_seen) == 4'hf);
  assign starting = ((state == GROUP_SETTLE) && settled)
                 || (results_in && (remaining != 9'd0));

  // Choose the beat to read. The first beat of a group goes out with lbc_start.
  assign issue_now = starting || issuing;
  assign beat_first = starting ? next_first : first;
  assign beat_count = starting ? new_count : count;
  assign beat_pair = starting ? 2'd0 : issue_pair;
  assign beat_word = starting ? 2'd0 : issue_word;
  assign even_left = beat_first + {5'd0, beat_pair, 1'b0};
  assign odd_left = even_left + 8'd1;
  assign has_odd = {1'b0, beat_pair, 1'b1} < beat_count;
  assign last_issue = (beat_word == 2'd3) && (({1'b0, beat_pair, 1'b0} + 4'd2) >= beat_count);

  assign load_reading = issue_now;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      load_reads[p] = issue_now
                   && ((even_left[1:0] == 2'(p)) || (has_odd && (odd_left[1:0] == 2'(p))));
    end
  end

  // Issue the left reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrd_valid <= '0;
      lrd_entry <= '0;
      read_word <= 2'd0;
      issuing <= 1'b0;
      issue_pair <= 2'd0;
      issue_word <= 2'd0;
    end else if (test_hold) begin
      lrd_valid <= '0;
      issuing <= 1'b0;
    end else begin
      lrd_valid <= load_reads;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (load_reads[p]) begin
          lrd_entry[p] <= (even_left[1:0] == 2'(p)) ? even_left[7:2] : odd_left[7:2];
        end
      end
      if (issue_now) begin
        read_word <= beat_word;
        issuing <= !last_issue;
        issue_pair <= beat_pair + {1'b0, beat_word == 2'd3};
        issue_word <= beat_word + 2'd1;
      end
    end
  end

  assign lrd_slot = {PARTITIONS{slot}};
  assign lrd_word = {PARTITIONS{read_word}};

  // Broadcast each pair of words as it returns. broadcast_even holds the
  // partition of the pair's even left, and broadcast_waiting the same as one
  // bit a partition, which keeps the wide select off the control path.
  assign broadcast_odd = broadcast_even + 2'd1;
  assign broadcast_now = (state == GROUP_LOAD) && ((words_seen & broadcast_waiting) != 4'd0);
  assign broadcast_next_pair = broadcast_word == 2'd3;
  assign broadcast_last = broadcast_next_pair && (({1'b0, broadcast_pair, 1'b0} + 4'd2) >= count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbc_valid <= 1'b0;
      lbc_pair <= 2'd0;
      lbc_word <= 2'd0;
      broadcast_pair <= 2'd0;
      broadcast_word <= 2'd0;
      broadcast_even <= 2'd0;
      broadcast_waiting <= 4'd1;
    end else if (test_hold) begin
      lbc_valid <= 1'b0;
    end else begin
      lbc_valid <= broadcast_now;
      if (starting) begin
        broadcast_pair <= 2'd0;
        broadcast_word <= 2'd0;
        broadcast_even <= next_first[1:0];
        broadcast_waiting <= 4'd1 << next_first[1:0];
      end else if (broadcast_now) begin
        lbc_pair <= broadcast_pair;
        lbc_word <= broadcast_word;
        broadcast_pair <= broadcast_pair + {1'b0, broadcast_next_pair};
        broadcast_word <= broadcast_word + 2'd1;
        broadcast_even <= broadcast_even + {broadcast_next_pair, 1'b0};
        if (broadcast_next_pair) begin
          broadcast_waiting <= {broadcast_waiting[1:0], broadcast_waiting[3:2]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_now) begin
      lbc_data <= {left_word[broadcast_odd], left_word[broadcast_even]};
      lbc_x <= {left_x[broadcast_odd], left_x[broadcast_even]};
    end
  end

  // Step the group sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GROUP_IDLE;
      slot <= 1'b0;
      remaining <= 9'd0;
      next_group <= 6'd0;
      next_first <= 8'd0;
      first <= 8'd0;
      count <= 4'd0;
      results_held <= '0;
      lbc_start <= 1'b0;
      lbc_slot <= 1'b0;
      lbc_group <= 6'd0;
      lbc_count <= 4'd0;
      lbc_scan <= 1'b0;
      merge_start <= 1'b0;
      merge_first <= 8'd0;
      merge_count <= 4'd0;
      merge_slot <= 1'b0;
      match_done <= 1'b0;
    end else if (test_hold) begin
      state <= GROUP_IDLE;
      lbc_start <= 1'b0;
      lbc_scan <= 1'b0;
      merge_start <= 1'b0;
      match_done <= 1'b0;
    end else begin
      lbc_start <= starting;
      lbc_scan <= (state == GROUP_SCAN);
      merge_start <= results_in;
      match_done <= 1'b0;

      if (starting) begin
        first <= next_first;
        next_first <= next_first + FULL_GROUP_FIRST;
        count <= new_count;
        remaining <= remaining - {5'd0, new_count};
        next_group <= next_group + 6'd1;
        results_held <= '0;
        lbc_slot <= slot;
        lbc_group <= next_group;
        lbc_count <= new_count;
      end

      if (results_in) begin
        merge_first <= first;
        merge_count <= count;
        merge_slot <= slot;
      end

      unique case (state)
        GROUP_IDLE: begin
          if (match_start) begin
            slot <= match_slot;
            remaining <= match_nleft;
            next_group <= 6'd0;
            next_first <= 8'd0;
            if (match_nleft == 9'd0) begin
              match_done <= 1'b1;
            end else begin
              state <= GROUP_SETTLE;
            end
          end
        end
        GROUP_SETTLE: begin
          if (starting) begin
            state <= GROUP_LOAD;
          end
        end
        GROUP_LOAD: begin
          if (broadcast_now && broadcast_last) begin
            state <= GROUP_SCAN;
          end
        end
        GROUP_SCAN: begin
          state <= GROUP_RESULTS;
        end
        GROUP_RESULTS: begin
          if (results_in) begin
            state <= (remaining != 9'd0) ? GROUP_LOAD : GROUP_FINISH;
          end else begin
            results_held <= results_held | results_seen;
          end
        end
        GROUP_FINISH: begin
          if (settled) begin
            state <= GROUP_IDLE;
            match_done <= 1'b1;
          end
        end
        default: begin
          state <= GROUP_IDLE;
        end
      endcase
    end
  end

  assign match_idle = (state == GROUP_IDLE);
  assign matching_busy = (state != GROUP_IDLE);

  // Copy the window and ratio for the whole band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_part_disp_min <= 11'd0;
      cfg_part_disp_max <= 11'd0;
      cfg_nright <= '0;
      merge_ratio <= 8'd0;
    end else if ((state == GROUP_IDLE) && match_start) begin
      cfg_part_disp_min <= cfg_disp_min;
      cfg_part_disp_max <= cfg_disp_max;
      merge_ratio <= cfg_ratio;
      for (int p = 0; p < PARTITIONS; p++) begin
        cfg_nright[p] <= 7'(({1'b0, match_nright} + 10'd3 - 10'(p)) >> 2);
      end
    end
  end

  // Time the band from its first lbc_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycles <= 16'd0;
      band_cycles_valid <= 1'b0;
      band_cycles <= 16'd0;
    end else if (test_hold) begin
      counting <= 1'b0;
      band_cycles_valid <= 1'b0;
    end else begin
      band_cycles_valid <= 1'b0;
      if ((state == GROUP_SETTLE) && starting) begin
        counting <= 1'b1;
        cycles <= 16'd1;
      end else if (counting && (cycles != 16'hffff)) begin
        cycles <= cycles + 16'd1;
      end
      if ((state == GROUP_FINISH) && settled) begin
        counting <= 1'b0;
        band_cycles_valid <= 1'b1;
        band_cycles <= cycles;
      end
    end
  end

endmodule
