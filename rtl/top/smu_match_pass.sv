// Match pass
module smu_match_pass
  import smu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_hold,

  input  logic             start,
  input  logic             slot,
  input  logic [8:0]       nleft,
  input  logic [7:0]       band,
  input  logic             tag,
  input  logic             flush,
  output logic             release_slot,

  input  logic             load_reading,
  output logic [3:0]       ent_rd_valid,
  output logic [3:0]       ent_rd_slot,
  output logic [3:0]       ent_rd_side,
  output logic [3:0][5:0]  ent_rd_entry,
  input  logic [3:0]       ent_rd_data_valid,
  input  logic [3:0][31:0] ent_rd_data,

  output logic             cand_valid,
  input  logic             cand_ready,
  output logic [10:0]      cand_x_left,
  output logic [9:0]       cand_y,
  output logic [10:0]      cand_x_right,
  output logic [8:0]       cand_d1,
  output logic [8:0]       cand_d2,
  output logic [7:0]       cand_band,
  output logic             cand_frame_tag,
  output logic             cand_flush,
  output logic             cand_last,
  output logic             busy
);

  localparam int DEPTH = 4;
  localparam int RETURN_STAGE = ENT_LATENCY + 1;

  // Band
  logic        active;
  logic        pass_slot;
  logic [8:0]  lefts;
  logic [7:0]  pass_band;
  logic        pass_tag;

  // Left reads
  logic [8:0]  next_left;
  logic [7:0]  answered_left;
  logic [2:0]  lefts_out;

  // Queue of lefts that passed the ratio test, oldest at the head
  logic [DEPTH-1:0][7:0]  queue_left;
  logic [DEPTH-1:0][10:0] queue_x;
  logic [DEPTH-1:0][1:0]  queue_row;
  logic [DEPTH-1:0][7:0]  queue_right;
  logic [DEPTH-1:0][8:0]  queue_d2;
  logic [DEPTH-1:0][10:0] queue_x_right;
  logic [DEPTH-1:0][8:0]  queue_d1;
  logic [DEPTH-1:0]       queue_done;
  logic [DEPTH-1:0]       queue_match;
  logic [1:0]             queue_head;
  logic [1:0]             queue_issue;
  logic [1:0]             queue_answer;
  logic [2:0]             queue_count;
  logic [2:0]             queue_unread;
  logic [1:0]             queue_tail;

  // Reads in flight
  logic [RETURN_STAGE:0]      tag_valid;
  logic [RETURN_STAGE:0]      tag_side;
  logic [RETURN_STAGE:0][1:0] tag_part;
  logic [3:0][31:0]           entry_word;
  logic [30:0]                answer;
  logic                       left_answer;
  logic                       right_answer;
  logic                       push;

  // Read choice
  logic [1:0]  right_part;
  logic [1:0]  left_part;
  logic        read_right;
  logic        read_left;
  logic [5:0]  read_entry;
  logic        read_side;

  // Candidate output
  logic        head_done;
  logic        head_match;
  logic        pop;
  logic        pop_hold;
  logic        out_free;
  logic        more;
  logic        send_held;
  logic        finished;
  logic        held_valid;
  logic [10:0] held_x;
  logic [1:0]  held_row;
  logic [10:0] held_x_right;
  logic [8:0]  held_d1;
  logic [8:0]  held_d2;

  // Capture the entry words
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (ent_rd_data_valid[p]) begin
        entry_word[p] <= ent_rd_data[p];
      end
    end
  end

  assign answer = entry_word[tag_part[RETURN_STAGE]][30:0];
  assign left_answer = tag_valid[RETURN_STAGE] && !tag_side[RETURN_STAGE];
  assign right_answer = tag_valid[RETURN_STAGE] && tag_side[RETURN_STAGE];
  assign push = left_answer && answer[30];
  assign queue_tail = queue_head + queue_count[1:0];

  // Choose one read a cycle, right reads first. Entry reads pause in any
  // cycle that issues left reads of a group load, which keeps the read
  // choice off the load's partition decode.
  assign right_part = queue_right[queue_issue][1:0];
  assign left_part = next_left[1:0];
  assign read_right = (queue_unread != 3'd0) && !load_reading;
  assign read_left = !read_right && !load_reading && active
                  && (next_left < lefts)
                  && (({1'b0, queue_count} + {1'b0, lefts_out}) < 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_rd_valid <= '0;
      read_entry <= 6'd0;
      read_side <= 1'b0;
      tag_valid <= '0;
      tag_side <= '0;
      tag_part <= '0;
    end else if (test_hold) begin
      ent_rd_valid <= '0;
      tag_valid <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        ent_rd_valid[p] <= (read_right && (right_part == 2'(p))) || (read_left && (left_part == 2'(p)));
      end
      if (read_right || read_left) begin
        read_entry <= read_right ? queue_right[queue_issue][7:2] : next_left[7:2];
        read_side <= read_right;
      end
      tag_valid <= {tag_valid[RETURN_STAGE-1:0], read_right || read_left};
      tag_side <= {tag_side[RETURN_STAGE-1:0], read_right};
      tag_part <= {tag_part[RETURN_STAGE-1:0], read_right ? right_part : left_part};
    end
  end

  assign ent_rd_slot = {PARTITIONS{pass_slot}};
  assign ent_rd_side = {PARTITIONS{read_side}};
  assign ent_rd_entry = {PARTITIONS{read_entry}};

  // Pop the head once its right entry has answered
  assign head_done = (queue_count != 3'd0) && queue_done[queue_head];
  assign head_match = queue_match[queue_head];
  assign out_free = !cand_valid || cand_ready;
  assign pop_hold = head_done && head_match && (!held_valid || out_free);
  assign pop = (head_done && !head_match) || pop_hold;
  assign more = (next_left < lefts) || (lefts_out != 3'd0) || (queue_count != 3'd0);

  // Hold one candidate back until the next one or the end of the band is known
  assign send_held = held_valid && out_free && (pop_hold || !more);
  assign finished = active && !more && !held_valid && (!cand_valid || (cand_ready && cand_last));

  // Step the band and the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass_slot <= 1'b0;
      lefts <= 9'd0;
      pass_band <= 8'd0;
      pass_tag <= 1'b0;
      next_left <= 9'd0;
      answered_left <= 8'd0;
      lefts_out <= 3'd0;
      queue_head <= 2'd0;
      queue_issue <= 2'd0;
      queue_answer <= 2'd0;
      queue_count <= 3'd0;
      queue_unread <= 3'd0;
      queue_done <= '0;
      queue_match <= '0;
      release_slot <= 1'b0;
    end else if (test_hold) begin
      active <= 1'b0;
      lefts <= 9'd0;
      next_left <= 9'd0;
      lefts_out <= 3'd0;
      queue_count <= 3'd0;
      queue_unread <= 3'd0;
      release_slot <= 1'b0;
    end else begin
      release_slot <= finished;
      if (start) begin
        active <= 1'b1;
        pass_slot <= slot;
        lefts <= nleft;
        pass_band <= band;
        pass_tag <= tag;
        next_left <= 9'd0;
        answered_left <= 8'd0;
        queue_head <= 2'd0;
        queue_issue <= 2'd0;
        queue_answer <= 2'd0;
      end else if (finished) begin
        active <= 1'b0;
      end

      if (read_left) begin
        next_left <= next_left + 9'd1;
      end
      lefts_out <= lefts_out + {2'd0, read_left} - {2'd0, left_answer};
      if (left_answer) begin
        answered_left <= answered_left + 8'd1;
      end

      if (read_right) begin
        queue_issue <= queue_issue + 2'd1;
      end
      queue_unread <= queue_unread + {2'd0, push} - {2'd0, read_right};
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end

      if (push) begin
        queue_done[queue_tail] <= 1'b0;
      end
      if (right_answer) begin
        queue_answer <= queue_answer + 2'd1;
        queue_done[queue_answer] <= 1'b1;
        queue_match[queue_answer] <= (answer[29:22] == queue_left[queue_answer])
                                  && (answer[21:13] != DIST_NONE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_left[queue_tail] <= answered_left;
      queue_x[queue_tail] <= answer[10:0];
      queue_row[queue_tail] <= answer[12:11];
      queue_right[queue_tail] <= answer[20:13];
      queue_d2[queue_tail] <= answer[29:21];
    end
    if (right_answer) begin
      queue_x_right[queue_answer] <= answer[10:0];
      queue_d1[queue_answer] <= answer[21:13];
    end
  end

  // work for the matcher's clock
  assign busy = start || active || release_slot;

  // Hand the candidates over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_x <= 11'd0;
      held_row <= 2'd0;
      held_x_right <= 11'd0;
      held_d1 <= 9'd0;
      held_d2 <= 9'd0;
      cand_valid <= 1'b0;
      cand_x_left <= 11'd0;
      cand_y <= 10'd0;
      cand_x_right <= 11'd0;
      cand_d1 <= 9'd0;
      cand_d2 <= 9'd0;
      cand_band <= 8'd0;
      cand_frame_tag <= 1'b0;
      cand_flush <= 1'b0;
      cand_last <= 1'b0;
    end else if (test_hold) begin
      held_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (pop_hold) begin
        held_valid <= 1'b1;
        held_x <= queue_x[queue_head];
        held_row <= queue_row[queue_head];
        held_x_right <= queue_x_right[queue_head];
        held_d1 <= queue_d1[queue_head];
        held_d2 <= queue_d2[queue_head];
      end else if (send_held) begin
        held_valid <= 1'b0;
      end

      if (send_held) begin
        cand_valid <= 1'b1;
        cand_x_left <= held_x;
        cand_y <= {pass_band, held_row};
        cand_x_right <= held_x_right;
        cand_d1 <= held_d1;
        cand_d2 <= held_d2;
        cand_band <= pass_band;
        cand_frame_tag <= pass_tag;
        cand_flush <= flush;
        cand_last <= !pop_hold;
      end else begin
        if (cand_ready) begin
          cand_valid <= 1'b0;
        end
        cand_flush <= cand_flush || (cand_valid && flush);
      end
    end
  end

endmodule
