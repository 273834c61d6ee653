// Right keypoint scan
module smu_partition_scan
  import smu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hold,

  // group fields, stable until the scan has ended
  input  logic                              start,
  input  logic                              slot,
  input  logic [5:0]                        group,
  input  logic [3:0]                        count,
  input  logic [6:0]                        nright,
  input  logic [10:0]                       disp_min,
  input  logic [10:0]                       disp_max,
  input  logic [COMPARATORS-1:0][10:0]      left_x,

  // right entry prefetch through port A
  output logic                              fetch_request,
  output logic [5:0]                        fetch_entry,
  input  logic                              fetch_grant,
  input  logic                              fetch_valid,
  input  logic [10:0]                       fetch_x,
  input  logic [8:0]                        fetch_stored,

  // right descriptor reads
  output logic                              read_request,
  output logic [8:0]                        read_addr,
  input  logic                              read_grant,

  // comparator pipeline
  output logic                              count_enable,
  output logic [1:0]                        count_word,
  output logic                              sum_enable,
  output logic                              sum_first,
  output logic [COMPARATORS-1:0]            update,
  output logic [5:0]                        candidate,
  input  logic [COMPARATORS-1:0][8:0]       distance,

  // running-best write of the right entry
  output logic                              best_valid,
  output logic [5:0]                        best_entry,
  output logic [8:0]                        best_distance,
  output logic [7:0]                        best_left,
  input  logic                              best_issue,

  output logic                              done,
  output logic                              busy
);

  localparam int FETCH_DEPTH = 4;
  localparam int DEPTH_BITS = $clog2(FETCH_DEPTH);
  localparam int LEVELS = (COMPARATORS > 1) ? $clog2(COMPARATORS) : 1;
  localparam int LEAVES = 1 << LEVELS;

  logic scanning;
  logic [6:0] fetch_next;
  logic [2:0] in_flight;
  logic [5:0] return_entry;

  // prefetched candidates
  logic [FETCH_DEPTH-1:0][5:0] queue_entry;
  logic [FETCH_DEPTH-1:0][COMPARATORS-1:0] queue_mask;
  logic [FETCH_DEPTH-1:0][8:0] queue_stored;
  logic [DEPTH_BITS-1:0] queue_head;
  logic [DEPTH_BITS-1:0] queue_tail;
  logic [2:0] queue_count;

  logic [COMPARATORS-1:0] active;
  logic [COMPARATORS-1:0] in_window;
  logic head_valid;
  logic skip;
  logic read_issue;
  logic pop;
  logic [1:0] word;

  // distance pipeline flags
  logic read_pending;
  logic [1:0] read_pending_word;
  logic captured;
  logic [1:0] captured_word;
  logic counted;
  logic counted_first;
  logic counted_last;
  logic summed_last;

  // candidate being compared
  logic [5:0] info_entry;
  logic [COMPARATORS-1:0] info_mask;
  logic [8:0] info_stored;

  // running-best minimum
  logic [2*LEAVES-1:1][9:0] node_value;
  logic [2*LEAVES-1:1][LEVELS-1:0] node_index;
  logic minimum_valid;
  logic [8:0] minimum_distance;
  logic [LEVELS-1:0] minimum_index;
  logic [5:0] minimum_entry;
  logic [8:0] minimum_stored;
  logic [7:0] group_base;

  // active comparators of the group
  for (genvar j = 0; j < COMPARATORS; j++) begin : g_active
    assign active[j] = count > j;
  end

  // issue prefetch reads while the queue has room
  assign fetch_request = scanning && fetch_next < nright
                      && ({1'b0, in_flight} + {1'b0, queue_count}) < 4'(FETCH_DEPTH);
  assign fetch_entry = fetch_next[5:0];

  // window of every comparator for the returned right
  always_comb begin
    logic signed [11:0] disparity;
    for (int j = 0; j < COMPARATORS; j++) begin
      disparity = $signed({1'b0, left_x[j]}) - $signed({1'b0, fetch_x});
      in_window[j] = active[j]
                  && disparity >= $signed({1'b0, disp_min})
                  && disparity <= $signed({1'b0, disp_max});
    end
  end

  // skip the queue head or read its four words
  assign head_valid = queue_count != 3'd0;
  assign skip = scanning && head_valid && queue_mask[queue_head] == '0;
  assign read_request = scanning && head_valid && queue_mask[queue_head] != '0;
  assign read_addr = {slot, queue_entry[queue_head], word};
  assign read_issue = read_request && read_grant;
  assign pop = skip || (read_issue && word == 2'd3);

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      queue_entry[queue_tail] <= return_entry;
      queue_mask[queue_tail] <= in_window;
      queue_stored[queue_tail] <= fetch_stored;
    end
  end

  // scan state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      fetch_next <= '0;
      in_flight <= '0;
      return_entry <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      word <= '0;
    end else if (hold) begin
      scanning <= 1'b0;
      fetch_next <= '0;
      in_flight <= '0;
      return_entry <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      word <= '0;
    end else if (start) begin
      scanning <= 1'b1;
      fetch_next <= '0;
      in_flight <= '0;
      return_entry <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      word <= '0;
    end else begin
      if (done) begin
        scanning <= 1'b0;
      end
      if (fetch_grant) begin
        fetch_next <= fetch_next + 7'd1;
      end
      in_flight <= in_flight + {2'b00, fetch_grant} - {2'b00, fetch_valid};
      if (fetch_valid) begin
        return_entry <= return_entry + 6'd1;
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + {2'b00, fetch_valid} - {2'b00, pop};
      if (read_issue) begin
        word <= word + 2'd1;
      end
    end
  end

  // follow each word through capture, count and sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      captured <= 1'b0;
      counted <= 1'b0;
      summed_last <= 1'b0;
      minimum_valid <= 1'b0;
    end else if (hold) begin
      read_pending <= 1'b0;
      captured <= 1'b0;
      counted <= 1'b0;
      summed_last <= 1'b0;
      minimum_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      captured <= read_pending;
      counted <= captured;
      summed_last <= counted && counted_last;
      minimum_valid <= summed_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pending_word <= word;
    end
    if (read_pending) begin
      captured_word <= read_pending_word;
    end
    if (captured) begin
      counted_first <= captured_word == 2'd0;
      counted_last <= captured_word == 2'd3;
    end
  end

  assign count_enable = captured;
  assign count_word = captured_word;
  assign sum_enable = counted;
  assign sum_first = counted_first;

  // Keep one copy of the candidate, taken at its last read. Its keep-best update comes
  // four cycles later, no later than the next candidate's last read.
  always_ff @(posedge clk) begin
    if (read_issue && word == 2'd3) begin
      info_entry <= queue_entry[queue_head];
      info_mask <= queue_mask[queue_head];
      info_stored <= queue_stored[queue_head];
    end
  end

  assign update = {COMPARATORS{summed_last}} & info_mask;
  assign candidate = info_entry;

  // smallest in-window distance, lowest comparator on a tie
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < COMPARATORS && info_mask[i % COMPARATORS]) begin
        node_value[LEAVES+i] = {1'b0, distance[i % COMPARATORS]};
      end else begin
        node_value[LEAVES+i] = '1;
      end
      node_index[LEAVES+i] = LEVELS'(i);
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      if (node_value[2*n] <= node_value[2*n+1]) begin
        node_value[n] = node_value[2*n];
        node_index[n] = node_index[2*n];
      end else begin
        node_value[n] = node_value[2*n+1];
        node_index[n] = node_index[2*n+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (summed_last) begin
      minimum_distance <= node_value[1][8:0];
      minimum_index <= node_index[1];
      minimum_entry <= info_entry;
      minimum_stored <= info_stored;
    end
  end

  // replace the stored best left only by a strictly smaller distance
  assign group_base = 8'(group * COMPARATORS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (hold) begin
      best_valid <= 1'b0;
    end else if (minimum_valid && minimum_distance < minimum_stored) begin
      best_valid <= 1'b1;
    end else if (best_issue) begin
      best_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (minimum_valid && minimum_distance < minimum_stored) begin
      best_entry <= minimum_entry;
      best_distance <= minimum_distance;
      best_left <= group_base + 8'(minimum_index);
    end
  end

  // end the scan once the last running-best write has gone to port B
  assign done = scanning && fetch_next == nright && in_flight == 3'd0 && queue_count == 3'd0
             && !read_pending && !captured && !counted && !summed_last
             && !minimum_valid && !best_valid;

  assign busy = scanning || best_valid;

endmodule
