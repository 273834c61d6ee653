// Result merge
module smu_merge
  import smu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_hold,

  input  logic [3:0]                              res_valid,
  input  logic [3:0][RESULT_BITS*COMPARATORS-1:0] res_data,

  input  logic                                    start,
  input  logic [7:0]                              first,
  input  logic [3:0]                              count,
  input  logic                                    slot,
  input  logic [7:0]                              ratio,

  output logic [3:0]                              ent_wr_valid,
  output logic [3:0]                              ent_wr_slot,
  output logic [3:0][5:0]                         ent_wr_entry,
  output logic [3:0][31:0]                        ent_wr_data,
  output logic                                    idle,
  output logic                                    busy
);

  // Captured reports
  logic [3:0][RESULT_BITS*COMPARATORS-1:0] report;

  // Comparator walk
  logic        active;
  logic [3:0]  comparator;
  logic [3:0]  last_comparator;
  logic [7:0]  left_first;
  logic        write_slot;

  // Reports of the current comparator
  logic [3:0][RESULT_BITS-1:0] select_report;
  logic [3:0][8:0]             best;
  logic [3:0][8:0]             second;
  logic [3:0][7:0]             index;

  // Pair winners
  logic [1:0]       pair_lower;
  logic [1:0][8:0]  pair_best_next;
  logic [1:0][8:0]  pair_second_next;
  logic [1:0][7:0]  pair_index_next;
  logic             pair_valid;
  logic [7:0]       pair_left;
  logic [1:0][8:0]  pair_best;
  logic [1:0][8:0]  pair_second;
  logic [1:0][7:0]  pair_index;
  logic             final_lower;

  // Merged result
  logic        merged_valid;
  logic [7:0]  merged_left;
  logic [8:0]  merged_best;
  logic [8:0]  merged_second;
  logic [7:0]  merged_index;

  // Ratio test and write
  logic [16:0] scaled_best;
  logic [16:0] scaled_second;
  logic        passed;
  logic [5:0]  write_entry;
  logic [31:0] write_data;
  logic [2:0]  quiet;

  // Capture the reports
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (res_valid[p]) begin
        report[p] <= res_data[p];
      end
    end
  end

  // Walk the comparators of the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      comparator <= 4'd0;
      last_comparator <= 4'd0;
      left_first <= 8'd0;
      write_slot <= 1'b0;
    end else if (test_hold) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      comparator <= 4'd0;
      last_comparator <= count - 4'd1;
      left_first <= first;
      write_slot <= slot;
    end else if (active) begin
      comparator <= comparator + 4'd1;
      active <= (comparator != last_comparator);
    end
  end

  // Merge the reports of one comparator in pairs. Ties go to the lower
  // global index 4 x entry + p.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      select_report[p] = '0;
      for (int j = 0; j < COMPARATORS; j++) begin
        if (comparator == 4'(j)) begin
          select_report[p] = report[p][RESULT_BITS*j +: RESULT_BITS];
        end
      end
      best[p] = select_report[p][8:0];
      second[p] = select_report[p][17:9];
      index[p] = {select_report[p][23:18], 2'(p)};
    end

    for (int k = 0; k < 2; k++) begin
      pair_lower[k] = {best[2*k], index[2*k]} < {best[2*k+1], index[2*k+1]};
      if (pair_lower[k]) begin
        pair_best_next[k] = best[2*k];
        pair_index_next[k] = index[2*k];
        pair_second_next[k] = (second[2*k] < best[2*k+1]) ? second[2*k] : best[2*k+1];
      end else begin
        pair_best_next[k] = best[2*k+1];
        pair_index_next[k] = index[2*k+1];
        pair_second_next[k] = (second[2*k+1] < best[2*k]) ? second[2*k+1] : best[2*k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= active && !test_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      pair_left <= left_first + {4'd0, comparator};
      pair_best <= pair_best_next;
      pair_second <= pair_second_next;
      pair_index <= pair_index_next;
    end
  end

  // Merge the two pairs
  assign final_lower = {pair_best[0], pair_index[0]} < {pair_best[1], pair_index[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= pair_valid && !test_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      merged_left <= pair_left;
      if (final_lower) begin
        merged_best <= pair_best[0];
        merged_index <= pair_index[0];
        merged_second <= (pair_second[0] < pair_best[1]) ? pair_second[0] : pair_best[1];
      end else begin
        merged_best <= pair_best[1];
        merged_index <= pair_index[1];
        merged_second <= (pair_second[1] < pair_best[0]) ? pair_second[1] : pair_best[0];
      end
    end
  end

  // Apply the ratio test
  assign scaled_best = {merged_best, 8'd0};
  assign scaled_second = 17'(ratio) * 17'(merged_second);
  assign passed = (merged_best != DIST_NONE) && (scaled_best < scaled_second);

  // Write the result into the owner's left entry. Bits 29:21 take d2,
  // because the pass takes d1 from the right entry of a cross-checked pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_wr_valid <= '0;
      quiet <= 3'd7;
    end else if (test_hold) begin
      ent_wr_valid <= '0;
      quiet <= 3'd7;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        ent_wr_valid[p] <= merged_valid && (merged_left[1:0] == 2'(p));
      end
      if (merged_valid) begin
        quiet <= 3'd0;
      end else if (quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      write_entry <= merged_left[7:2];
      write_data <= {1'b0, passed, merged_second, merged_index, 13'd0};
    end
  end

  assign ent_wr_slot = {PARTITIONS{write_slot}};
  assign ent_wr_entry = {PARTITIONS{write_entry}};
  assign ent_wr_data = {PARTITIONS{write_data}};

  // Report idle once res_busy covers the last write
  assign idle = !start && !active && !pair_valid && !merged_valid && (quiet >= 3'd4);

  // work for the matcher's clock
  assign busy = start || active || pair_valid || merged_valid || (quiet != 3'd7);

endmodule
