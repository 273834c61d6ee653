// Matching partition
module smu_partition
  import smu_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                     scan_out,

  // keypoint write
  input  logic                           kw_valid,
  input  logic                           kw_first,
  input  logic                           kw_side,
  input  logic                           kw_slot,
  input  logic [5:0]                     kw_entry,
  input  logic [10:0]                    kw_x,
  input  logic [1:0]                     kw_row,
  input  logic [63:0]                    kw_data,
  output logic                           kw_credit,

  // group broadcast
  input  logic                           lbc_start,
  input  logic                           lbc_slot,
  input  logic [5:0]                     lbc_group,
  input  logic [3:0]                     lbc_count,
  input  logic                           lbc_valid,
  input  logic [1:0]                     lbc_pair,
  input  logic [1:0]                     lbc_word,
  input  logic [127:0]                   lbc_data,
  input  logic [21:0]                    lbc_x,
  input  logic                           lbc_scan,

  // left read
  input  logic                           lrd_valid,
  input  logic                           lrd_slot,
  input  logic [5:0]                     lrd_entry,
  input  logic [1:0]                     lrd_word,
  output logic                           lrd_data_valid,
  output logic [63:0]                    lrd_data,
  output logic [10:0]                    lrd_x,

  // group results
  output logic                           res_valid,
  output logic [RESULT_BITS*COMPARATORS-1:0] res_data,
  output logic                           res_busy,

  // entry reads and result writes
  input  logic                           ent_rd_valid,
  input  logic                           ent_rd_slot,
  input  logic                           ent_rd_side,
  input  logic [5:0]                     ent_rd_entry,
  output logic                           ent_rd_data_valid,
  output logic [31:0]                    ent_rd_data,
  input  logic                           ent_wr_valid,
  input  logic                           ent_wr_slot,
  input  logic [5:0]                     ent_wr_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    ent_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // band configuration
  input  logic [10:0]                    cfg_disp_min,
  input  logic [10:0]                    cfg_disp_max,
  input  logic [6:0]                     cfg_nright,

  // memory self-test
  input  logic                           bist_start,
  output logic                           bist_done,
  output logic [2:0]                     bist_fail
);

  // pin capture
  logic kw_valid_q;
  logic kw_first_q;
  logic kw_side_q;
  logic kw_slot_q;
  logic [5:0] kw_entry_q;
  logic [10:0] kw_x_q;
  logic [1:0] kw_row_q;
  logic [63:0] kw_data_q;
  logic lbc_start_q;
  logic lbc_slot_q;
  logic [5:0] lbc_group_q;
  logic [3:0] lbc_count_q;
  logic lbc_valid_q;
  logic [1:0] lbc_pair_q;
  logic [1:0] lbc_word_q;
  logic [127:0] lbc_data_q;
  logic [21:0] lbc_x_q;
  logic lbc_scan_q;
  logic lrd_valid_q;
  logic lrd_slot_q;
  logic [5:0] lrd_entry_q;
  logic [1:0] lrd_word_q;
  logic ent_rd_valid_q;
  logic ent_rd_slot_q;
  logic ent_rd_side_q;
  logic [5:0] ent_rd_entry_q;
  logic ent_wr_valid_q;
  logic ent_wr_slot_q;
  logic [5:0] ent_wr_entry_q;
  logic [17:0] ent_wr_data_q;
  logic [10:0] cfg_disp_min_q;
  logic [10:0] cfg_disp_max_q;
  logic [6:0] cfg_nright_q;
  logic bist_start_q;

  // core clock
  logic core_clk;
  logic core_enable;
  logic hold;

  // keypoint writes
  logic left_request;
  logic right_request;
  logic [8:0] word_addr;
  logic [63:0] word_data;
  logic keypoint_request;
  logic keypoint_grant;
  logic [7:0] keypoint_addr;
  logic [31:0] keypoint_word;
  logic write_busy;

  // left macro
  logic left_read;
  logic left_write;
  logic left_enable;
  logic [8:0] left_addr;
  logic [63:0] left_rdata;
  logic [63:0] left_rdata_q;
  logic lrd_read_q;
  logic lrd_capture_q;

  // right macro
  logic scan_read_request;
  logic [8:0] scan_read_addr;
  logic right_read;
  logic right_write;
  logic [8:0] right_addr;
  logic [63:0] right_rdata;
  logic [63:0] right_rdata_q;

  // entry macro
  logic entry_read_enable;
  logic [7:0] entry_read_addr;
  logic [31:0] entry_rdata;
  logic entry_write_enable;
  logic [7:0] entry_write_addr;
  logic [31:0] entry_wdata;
  logic [31:0] entry_wmask;
  logic [31:0] entry_b_dout;
  logic fetch_request;
  logic [5:0] fetch_entry;
  logic fetch_grant;
  logic fetch_valid;
  logic [10:0] fetch_x;
  logic [8:0] fetch_stored;
  logic results_pending;
  logic entry_busy;

  // scan and comparators
  logic count_enable;
  logic [1:0] count_word;
  logic sum_enable;
  logic sum_first;
  logic [COMPARATORS-1:0] update;
  logic [5:0] candidate;
  logic [COMPARATORS-1:0][10:0] left_x;
  logic [COMPARATORS-1:0][8:0] distance;
  logic [COMPARATORS-1:0][RESULT_BITS-1:0] result;
  logic best_valid;
  logic [5:0] best_entry;
  logic [8:0] best_distance;
  logic [7:0] best_left;
  logic best_issue;
  logic scan_done;
  logic scan_busy;

  // self-test
  logic bist_busy;
  logic bist_enable;
  logic left_bist_men;
  logic left_bist_wen;
  logic left_bist_ren;
  logic [8:0] left_bist_addr;
  logic [63:0] left_bist_din;
  logic right_bist_men;
  logic right_bist_wen;
  logic right_bist_ren;
  logic [8:0] right_bist_addr;
  logic [63:0] right_bist_din;
  logic entry_a_bist_men;
  logic entry_a_bist_wen;
  logic entry_a_bist_ren;
  logic [7:0] entry_a_bist_addr;
  logic [31:0] entry_a_bist_din;
  logic entry_b_bist_men;
  logic entry_b_bist_wen;
  logic entry_b_bist_ren;
  logic [7:0] entry_b_bist_addr;
  logic [31:0] entry_b_bist_din;

  assign scan_out = '0;

  // Pin valids run on the free clock and wake the core clock for the next edge.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      kw_valid_q <= 1'b0;
      lbc_valid_q <= 1'b0;
      lbc_scan_q <= 1'b0;
      lrd_valid_q <= 1'b0;
      ent_rd_valid_q <= 1'b0;
      ent_wr_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      kw_valid_q <= kw_valid;
      lbc_valid_q <= lbc_valid;
      lbc_scan_q <= lbc_scan;
      lrd_valid_q <= lrd_valid;
      ent_rd_valid_q <= ent_rd_valid;
      ent_wr_valid_q <= ent_wr_valid;
      bist_start_q <= bist_start;
    end
  end

  // The top resets lbc_start, and this flop runs on the free clock, so it needs no reset.
  always_ff @(posedge clk_core) begin
    lbc_start_q <= lbc_start;
  end

  // Capture the pin fields under their valid on the gated clock, which the
  // raw pin valids open for the edge that takes them.
  always_ff @(posedge core_clk) begin
    if (kw_valid) begin
      kw_first_q <= kw_first;
      kw_side_q <= kw_side;
      kw_slot_q <= kw_slot;
      kw_entry_q <= kw_entry;
      kw_x_q <= kw_x;
      kw_row_q <= kw_row;
      kw_data_q <= kw_data;
    end
    if (lbc_start) begin
      lbc_slot_q <= lbc_slot;
      lbc_group_q <= lbc_group;
      lbc_count_q <= lbc_count;
      cfg_disp_min_q <= cfg_disp_min;
      cfg_disp_max_q <= cfg_disp_max;
      cfg_nright_q <= cfg_nright;
    end
    if (lbc_valid) begin
      lbc_pair_q <= lbc_pair;
      lbc_word_q <= lbc_word;
      lbc_data_q <= lbc_data;
      lbc_x_q <= lbc_x;
    end
    if (lrd_valid) begin
      lrd_slot_q <= lrd_slot;
      lrd_entry_q <= lrd_entry;
      lrd_word_q <= lrd_word;
    end
    if (ent_rd_valid) begin
      ent_rd_slot_q <= ent_rd_slot;
      ent_rd_side_q <= ent_rd_side;
      ent_rd_entry_q <= ent_rd_entry;
    end
    if (ent_wr_valid) begin
      ent_wr_slot_q <= ent_wr_slot;
      ent_wr_entry_q <= ent_wr_entry;
      ent_wr_data_q <= ent_wr_data[30:13];
    end
  end

  // root clock gate
  assign core_enable = kw_valid || lbc_start || lbc_valid || lrd_valid || ent_rd_valid || ent_wr_valid
                    || kw_valid_q || lbc_start_q || lbc_valid_q || lbc_scan_q
                    || lrd_valid_q || ent_rd_valid_q || ent_wr_valid_q
                    || bist_busy || write_busy || scan_busy || entry_busy
                    || lrd_read_q || lrd_capture_q || lrd_data_valid
                    || res_valid || res_busy;

  smu_clock_gate u_root_gate (
    .clk(clk_core),
    .enable(core_enable),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  // keypoint record buffers
  smu_partition_write u_write (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .hold(hold),
    .beat(kw_valid_q && !hold),
    .first(kw_first_q),
    .side(kw_side_q),
    .slot(kw_slot_q),
    .entry(kw_entry_q),
    .x(kw_x_q),
    .row(kw_row_q),
    .data(kw_data_q),
    .left_request(left_request),
    .right_request(right_request),
    .left_grant(!left_read),
    .word_addr(word_addr),
    .word_data(word_data),
    .entry_request(keypoint_request),
    .entry_grant(keypoint_grant),
    .entry_addr(keypoint_addr),
    .entry_word(keypoint_word),
    .credit(kw_credit),
    .busy(write_busy)
  );

  // left reads win over keypoint writes
  assign left_read = lrd_valid_q && !hold;
  assign left_write = left_request && !left_read && !hold;
  assign left_enable = left_read || left_write;
  assign left_addr = left_read ? {lrd_slot_q, lrd_entry_q, lrd_word_q} : word_addr;

  smu_sram_512x64 u_left_sram (
    .clk(core_clk),
    .enable(left_enable),
    .write(left_write),
    .addr(left_addr),
    .wdata(word_data),
    .rdata(left_rdata),
    .bist_en(bist_enable),
    .bist_men(left_bist_men),
    .bist_wen(left_bist_wen),
    .bist_ren(left_bist_ren),
    .bist_addr(left_bist_addr),
    .bist_din(left_bist_din)
  );

  // Capture each macro output with no logic in front, because the 512x64 read arrives
  // late in the cycle.
  always_ff @(posedge core_clk) begin
    left_rdata_q <= left_rdata;
    right_rdata_q <= right_rdata;
  end

  // left read response
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lrd_read_q <= 1'b0;
      lrd_capture_q <= 1'b0;
      lrd_data_valid <= 1'b0;
      lrd_data <= '0;
    end else begin
      lrd_read_q <= left_read;
      lrd_capture_q <= lrd_read_q && !hold;
      lrd_data_valid <= lrd_capture_q && !hold;
      if (lrd_capture_q) begin
        lrd_data <= left_rdata_q;
      end
    end
  end

  // keypoint writes win over the scan
  assign right_write = right_request && !hold;
  assign right_read = scan_read_request && !right_request && !hold;
  assign right_addr = right_request ? word_addr : scan_read_addr;

  smu_sram_512x64 u_right_sram (
    .clk(core_clk),
    .enable(right_write || right_read),
    .write(right_write),
    .addr(right_addr),
    .wdata(word_data),
    .rdata(right_rdata),
    .bist_en(bist_enable),
    .bist_men(right_bist_men),
    .bist_wen(right_bist_wen),
    .bist_ren(right_bist_ren),
    .bist_addr(right_bist_addr),
    .bist_din(right_bist_din)
  );

  // entry macro ports
  smu_partition_entry u_entry (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .hold(hold),
    .x_read(lrd_valid_q && lrd_word_q == 2'd0 && !hold),
    .x_slot(lrd_slot_q),
    .x_entry(lrd_entry_q),
    .entry_read(ent_rd_valid_q && !hold),
    .entry_slot(ent_rd_slot_q),
    .entry_side(ent_rd_side_q),
    .entry_index(ent_rd_entry_q),
    .fetch_request(fetch_request),
    .fetch_slot(lbc_slot_q),
    .fetch_entry(fetch_entry),
    .fetch_grant(fetch_grant),
    .fetch_valid(fetch_valid),
    .fetch_x(fetch_x),
    .fetch_stored(fetch_stored),
    .best_valid(best_valid),
    .best_slot(lbc_slot_q),
    .best_entry(best_entry),
    .best_distance(best_distance),
    .best_left(best_left),
    .best_issue(best_issue),
    .result_push(ent_wr_valid_q && !hold),
    .result_slot(ent_wr_slot_q),
    .result_entry(ent_wr_entry_q),
    .result_data(ent_wr_data_q),
    .keypoint_request(keypoint_request),
    .keypoint_addr(keypoint_addr),
    .keypoint_word(keypoint_word),
    .keypoint_grant(keypoint_grant),
    .read_enable(entry_read_enable),
    .read_addr(entry_read_addr),
    .rdata(entry_rdata),
    .write_enable(entry_write_enable),
    .write_addr(entry_write_addr),
    .wdata(entry_wdata),
    .wmask(entry_wmask),
    .lrd_x(lrd_x),
    .ent_rd_data_valid(ent_rd_data_valid),
    .ent_rd_data(ent_rd_data),
    .results_pending(results_pending),
    .busy(entry_busy)
  );

  smu_sram_2p_256x32 u_entry_sram (
    .clk(core_clk),
    .read_enable(entry_read_enable),
    .read_addr(entry_read_addr),
    .rdata(entry_rdata),
    .write_enable(entry_write_enable),
    .write_addr(entry_write_addr),
    .wdata(entry_wdata),
    .wmask(entry_wmask),
    .bist_en(bist_enable),
    .bist_a_men(entry_a_bist_men),
    .bist_a_wen(entry_a_bist_wen),
    .bist_a_ren(entry_a_bist_ren),
    .bist_a_addr(entry_a_bist_addr),
    .bist_a_din(entry_a_bist_din),
    .bist_b_dout(entry_b_dout),
    .bist_b_men(entry_b_bist_men),
    .bist_b_wen(entry_b_bist_wen),
    .bist_b_ren(entry_b_bist_ren),
    .bist_b_addr(entry_b_bist_addr),
    .bist_b_din(entry_b_bist_din)
  );

  // right scan
  smu_partition_scan u_scan (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .hold(hold),
    .start(lbc_scan_q && !hold),
    .slot(lbc_slot_q),
    .group(lbc_group_q),
    .count(lbc_count_q),
    .nright(cfg_nright_q),
    .disp_min(cfg_disp_min_q),
    .disp_max(cfg_disp_max_q),
    .left_x(left_x),
    .fetch_request(fetch_request),
    .fetch_entry(fetch_entry),
    .fetch_grant(fetch_grant),
    .fetch_valid(fetch_valid),
    .fetch_x(fetch_x),
    .fetch_stored(fetch_stored),
    .read_request(scan_read_request),
    .read_addr(scan_read_addr),
    .read_grant(!right_request),
    .count_enable(count_enable),
    .count_word(count_word),
    .sum_enable(sum_enable),
    .sum_first(sum_first),
    .update(update),
    .candidate(candidate),
    .distance(distance),
    .best_valid(best_valid),
    .best_entry(best_entry),
    .best_distance(best_distance),
    .best_left(best_left),
    .best_issue(best_issue),
    .done(scan_done),
    .busy(scan_busy)
  );

  // comparator array, pair q feeding comparators 2q and 2q+1
  for (genvar j = 0; j < COMPARATORS; j++) begin : g_comparator
    smu_partition_comparator u_comparator (
      .clk(core_clk),
      .rst_n(rst_core_n),
      .load(lbc_valid_q && !hold && lbc_pair_q == 2'(j / 2)),
      .load_word(lbc_word_q),
      .load_data(lbc_data_q[64*(j%2) +: 64]),
      .load_x(lbc_x_q[11*(j%2) +: 11]),
      .x(left_x[j]),
      .count_enable(count_enable),
      .count_word(count_word),
      .right_word(right_rdata_q),
      .sum_enable(sum_enable),
      .sum_first(sum_first),
      .distance(distance[j]),
      .clear(lbc_start_q && !hold),
      .update(update[j]),
      .candidate(candidate),
      .result(result[j])
    );
  end

  // group results and busy at the pins
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      res_valid <= 1'b0;
      res_busy <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= scan_done && !hold;
      res_busy <= lbc_scan_q || scan_busy || results_pending;
      if (scan_done) begin
        res_data <= result;
      end
    end
  end

  // memory self-test
  smu_partition_bist u_bist (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .start(bist_start_q),
    .hold(hold),
    .busy(bist_busy),
    .bist_enable(bist_enable),
    .left_men(left_bist_men),
    .left_wen(left_bist_wen),
    .left_ren(left_bist_ren),
    .left_addr(left_bist_addr),
    .left_din(left_bist_din),
    .left_dout(left_rdata),
    .right_men(right_bist_men),
    .right_wen(right_bist_wen),
    .right_ren(right_bist_ren),
    .right_addr(right_bist_addr),
    .right_din(right_bist_din),
    .right_dout(right_rdata),
    .entry_a_men(entry_a_bist_men),
    .entry_a_wen(entry_a_bist_wen),
    .entry_a_ren(entry_a_bist_ren),
    .entry_a_addr(entry_a_bist_addr),
    .entry_a_din(entry_a_bist_din),
    .entry_a_dout(entry_rdata),
    .entry_b_men(entry_b_bist_men),
    .entry_b_wen(entry_b_bist_wen),
    .entry_b_ren(entry_b_bist_ren),
    .entry_b_addr(entry_b_bist_addr),
    .entry_b_din(entry_b_bist_din),
    .entry_b_dout(entry_b_dout),
    .done(bist_done),
    .fail(bist_fail)
  );

endmodule
