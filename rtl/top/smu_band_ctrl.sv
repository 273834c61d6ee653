// Band control
module smu_band_ctrl
  import smu_pkg::*;
(
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    rst_n,
  input  logic                    test_hold,

  input  logic                    record_valid,
  input  logic [277:0]            record_data,
  output logic                    record_take,

  input  logic                    frame_in_sync,
  input  logic                    frame_tag,
  input  logic                    frame_start,
  input  logic                    frame_end,
  input  logic                    frame_cut,
  input  logic [10:0]             frame_rows_begun,
  input  logic [10:0]             frame_rows_done,
  input  logic [10:0]             frame_height,

  output logic [3:0]              kw_valid,
  output logic [3:0]              kw_first,
  output logic [3:0]              kw_side,
  output logic [3:0]              kw_slot,
  output logic [3:0][5:0]         kw_entry,
  output logic [3:0][10:0]        kw_x,
  output logic [3:0][1:0]         kw_row,
  output logic [3:0][63:0]        kw_data,
  input  logic [3:0]              kw_credit,

  output logic                    match_start,
  output logic                    match_slot,
  output logic [8:0]              match_nleft,
  output logic [8:0]              match_nright,
  input  logic                    match_idle,
  input  logic                    match_done,

  output logic                    pass_start,
  output logic                    pass_slot,
  output logic [8:0]              pass_nleft,
  output logic [7:0]              pass_band,
  output logic                    pass_tag,
  output logic                    pass_flush,
  input  logic                    pass_release,

  output logic                    ev_kp_accepted,
  output logic                    ev_drop_range,
  output logic                    ev_drop_late,
  output logic                    ev_drop_full,
  output logic                    busy
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSED,
    SLOT_MATCHING,
    SLOT_MATCHED,
    SLOT_PASS
  } slot_state_t;

  localparam int CREDIT_BITS = $clog2(KW_CREDITS + 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL = CREDIT_BITS'(KW_CREDITS);

  // Frame status
  logic        in_sync;
  logic        in_sync_last;
  logic        current_tag;
  logic        start_seen;
  logic        end_seen;
  logic        cut_seen;
  logic [10:0] rows_done;
  logic [10:0] height;
  logic [8:0]  pixel_band;
  logic [9:0]  pixel_ahead;
  logic        synced;

  logic        sync_lost;
  logic        flush_event;
  logic        frame_event;

  // Record fields
  logic [255:0] descriptor;
  logic [10:0]  record_x;
  logic [9:0]   record_y;
  logic         record_side;
  logic [7:0]   record_band;
  logic [1:0]   record_row;
  logic         record_slot;

  // Band order
  logic        open_valid;
  logic [7:0]  order_band;

  // Slots
  slot_state_t [1:0]       slot_state;
  logic [1:0][7:0]         slot_band;
  logic [1:0]              slot_tag;
  logic [1:0]              slot_flush;
  logic [1:0][8:0]         slot_lefts;
  logic [1:0][8:0]         slot_rights;
  logic        older;

  // Record decision
  logic        out_of_range;
  logic        late;
  logic        into_open;
  logic [8:0]  fill;
  logic        full;
  logic [7:0]  position;
  logic [1:0]  target;
  logic        slot_ready;
  logic        drop;
  logic        decide;
  logic        accept;
  logic        open_new;
  logic        close_open;

  // Keypoint write senders
  logic [3:0]                  loaded;
  logic [3:0][1:0]             beat;
  logic [3:0][191:0]           rest;
  logic [3:0]                  credit_seen;
  logic [3:0][CREDIT_BITS-1:0] credits;
  logic [3:0][KW_CREDITS-1:0]  inflight_slot;
  logic [3:0]                  finishing;
  logic [3:0]                  sender_free;
  logic [3:0]                  preload;
  logic [3:0]                  assigned;
  logic [3:0]                  waiting;
  logic [3:0]                  credit_return;
  logic [3:0]                  write_start;
  logic [3:0]                  write_seen;
  logic [1:0]                  writes_pending;

  // Scheduling
  logic        any_matching;
  logic        any_pass;
  logic        older_settled;
  logic        match_pick;
  logic        match_begin;
  logic        rows_ready;
  logic        pass_begin;
  logic        credits_out;

  // Register the frame status on the free clock, because it moves with the
  // pixel rows while no keypoint arrives.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sync <= 1'b0;
      in_sync_last <= 1'b0;
      current_tag <= 1'b0;
      start_seen <= 1'b0;
      end_seen <= 1'b0;
      cut_seen <= 1'b0;
      rows_done <= 11'd0;
      height <= 11'(IMAGE_HEIGHT);
      pixel_band <= 9'd0;
      pixel_ahead <= 10'd2;
    end else begin
      in_sync <= frame_in_sync;
      in_sync_last <= in_sync;
      current_tag <= frame_tag;
      start_seen <= frame_start;
      end_seen <= frame_end;
      cut_seen <= frame_cut;
      rows_done <= frame_rows_done;
      height <= frame_height;
      pixel_band <= (frame_rows_begun == 11'd0) ? 9'd0 : 9'((frame_rows_begun - 11'd1) >> 2);
      pixel_ahead <= (frame_rows_begun == 11'd0) ? 10'd2 : 10'(((frame_rows_begun - 11'd1) >> 2) + 11'd2);
    end
  end

  assign sync_lost = in_sync_last & !in_sync;
  assign flush_event = cut_seen | sync_lost;
  assign frame_event = end_seen | flush_event;

  // Wait for a start of frame after reset, hold or a lost row count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (test_hold || sync_lost) begin
      synced <= 1'b0;
    end else if (start_seen) begin
      synced <= 1'b1;
    end
  end

  // Split the record
  assign descriptor = record_data[255:0];
  assign record_x = record_data[266:256];
  assign record_y = record_data[276:267];
  assign record_side = record_data[277];
  assign record_band = record_y[9:2];
  assign record_row = record_y[1:0];
  assign record_slot = record_band[0];

  // Apply the drop rules
  assign out_of_range = (record_x >= 11'(IMAGE_WIDTH)) || ({1'b0, record_y} >= height);
  assign late = !synced || !in_sync || test_hold
             || (record_band < order_band)
             || ({1'b0, record_band} < pixel_band)
             || ({2'b0, record_band} > pixel_ahead);
  assign into_open = open_valid && (record_band == order_band);
  assign fill = record_side ? slot_rights[record_slot] : slot_lefts[record_slot];
  assign full = into_open && (fill == 9'(BAND_KEYPOINTS));
  assign drop = out_of_range || late || full;

  // Pick the partition and entry
  assign position = into_open ? fill[7:0] : 8'd0;
  assign target = position[1:0];
  assign slot_ready = into_open || (slot_state[record_slot] == SLOT_FREE);

  // Hold records for one cycle at a frame event so that the new band order applies
  assign decide = record_valid && !frame_event;
  assign accept = decide && !drop && slot_ready && sender_free[target];
  assign record_take = (decide && drop) || accept;
  assign open_new = accept && !into_open;

  // Close the open band
  assign close_open = open_valid
                   && (frame_event
                       || ({1'b0, order_band} < pixel_band)
                       || (decide && !drop && !into_open));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      order_band <= 8'd0;
    end else if (test_hold || frame_event) begin
      open_valid <= 1'b0;
      order_band <= 8'd0;
    end else if (open_new) begin
      open_valid <= 1'b1;
      order_band <= record_band;
    end else if (close_open) begin
      open_valid <= 1'b0;
    end
  end

  // Count the records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_kp_accepted <= 1'b0;
      ev_drop_range <= 1'b0;
      ev_drop_late <= 1'b0;
      ev_drop_full <= 1'b0;
    end else begin
      ev_kp_accepted <= accept;
      ev_drop_range <= decide && out_of_range;
      ev_drop_late <= decide && !out_of_range && late;
      ev_drop_full <= decide && !out_of_range && !late && full;
    end
  end

  // Find slots with keypoint writes not yet credited
  always_comb begin
    writes_pending = 2'b00;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (loaded[p]) begin
        writes_pending[kw_slot[p]] = 1'b1;
      end
      for (int k = 0; k < KW_CREDITS; k++) begin
        if (CREDIT_BITS'(k) < (CREDITS_FULL - credits[p])) begin
          writes_pending[inflight_slot[p][k]] = 1'b1;
        end
      end
    end
  end

  // Choose the next band to match and to pass
  assign any_matching = (slot_state[0] == SLOT_MATCHING) || (slot_state[1] == SLOT_MATCHING);
  assign any_pass = (slot_state[0] == SLOT_PASS) || (slot_state[1] == SLOT_PASS);
  assign older_settled = (slot_state[older] == SLOT_FREE)
                      || (slot_state[older] == SLOT_MATCHED)
                      || (slot_state[older] == SLOT_PASS);
  assign match_pick = (slot_state[older] == SLOT_CLOSED) ? older : !older;
  assign match_begin = !test_hold && match_idle && !any_matching
                    && (slot_state[match_pick] == SLOT_CLOSED)
                    && ((match_pick == older) || older_settled)
                    && !writes_pending[match_pick];

  // Rows up to 4B+6 are complete once 4B+7 rows are done
  assign rows_ready = slot_flush[older]
                   || (slot_tag[older] != current_tag)
                   || (rows_done >= {9'({1'b0, slot_band[older]} + 9'd1), 2'b11});
  assign pass_begin = !test_hold && !any_pass && (slot_state[older] == SLOT_MATCHED) && rows_ready;

  // Step the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_band[s] <= 8'd0;
        slot_tag[s] <= 1'b0;
        slot_flush[s] <= 1'b0;
        slot_lefts[s] <= 9'd0;
        slot_rights[s] <= 9'd0;
      end
      older <= 1'b0;
    end else if (test_hold) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_flush[s] <= 1'b0;
      end
      older <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        unique case (slot_state[s])
          SLOT_FREE: begin
            if (open_new && (record_slot == 1'(s))) begin
              slot_state[s] <= SLOT_OPEN;
              slot_band[s] <= record_band;
              slot_tag[s] <= current_tag;
              slot_flush[s] <= 1'b0;
            end
          end
          SLOT_OPEN: begin
            if (close_open) begin
              slot_state[s] <= SLOT_CLOSED;
            end
          end
          SLOT_CLOSED: begin
            if (match_begin && (match_pick == 1'(s))) begin
              slot_state[s] <= SLOT_MATCHING;
            end
          end
          SLOT_MATCHING: begin
            if (match_done) begin
              slot_state[s] <= SLOT_MATCHED;
            end
          end
          SLOT_MATCHED: begin
            if (pass_begin && (older == 1'(s))) begin
              slot_state[s] <= SLOT_PASS;
            end
          end
          SLOT_PASS: begin
            if (pass_release) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[s] <= SLOT_FREE;
          end
        endcase

        if (flush_event && (slot_state[s] != SLOT_FREE)) begin
          slot_flush[s] <= 1'b1;
        end

        if (accept && (record_slot == 1'(s))) begin
          if (!into_open) begin
            slot_lefts[s] <= record_side ? 9'd0 : 9'd1;
            slot_rights[s] <= record_side ? 9'd1 : 9'd0;
          end else if (record_side) begin
            slot_rights[s] <= slot_rights[s] + 9'd1;
          end else begin
            slot_lefts[s] <= slot_lefts[s] + 9'd1;
          end
        end
      end

      // The older slot holds the band opened first
      if (open_new) begin
        if ((slot_state[!record_slot] == SLOT_FREE) || (pass_release && (older != record_slot))) begin
          older <= record_slot;
        end else begin
          older <= !record_slot;
        end
      end else if (pass_release) begin
        older <= !older;
      end
    end
  end

  // Start matching and the match pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_start <= 1'b0;
      match_slot <= 1'b0;
      match_nleft <= 9'd0;
      match_nright <= 9'd0;
      pass_start <= 1'b0;
      pass_slot <= 1'b0;
      pass_nleft <= 9'd0;
      pass_band <= 8'd0;
      pass_tag <= 1'b0;
    end else begin
      match_start <= match_begin;
      if (match_begin) begin
        match_slot <= match_pick;
        match_nleft <= slot_lefts[match_pick];
        match_nright <= slot_rights[match_pick];
      end
      pass_start <= pass_begin;
      if (pass_begin) begin
        pass_slot <= older;
        pass_nleft <= slot_lefts[older];
        pass_band <= slot_band[older];
        pass_tag <= slot_tag[older];
      end
    end
  end

  assign pass_flush = slot_flush[pass_slot];

  // Keypoint write senders
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      finishing[p] = kw_valid[p] && (beat[p] == 2'd3);
      sender_free[p] = !loaded[p] || finishing[p];
      preload[p] = record_valid && sender_free[p] && ((fill[1:0] == 2'(p)) || (p == 0));
      assigned[p] = accept && (target == 2'(p));
      waiting[p] = loaded[p] && !kw_valid[p];
      credit_return[p] = credit_seen[p] && !test_hold && (credits[p] != CREDITS_FULL);
      write_seen[p] = kw_valid[p] && kw_first[p];
      write_start[p] = !test_hold
                    && ((credits[p] != '0) || credit_return[p])
                    && (assigned[p] || waiting[p]);
    end
  end

  // Send four beats a record. A record already started finishes its beats
  // in the test hold, so that no partition is left with half a record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      beat <= '0;
      kw_valid <= '0;
      kw_first <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (assigned[p]) begin
          loaded[p] <= 1'b1;
          beat[p] <= 2'd0;
          kw_valid[p] <= write_start[p];
          kw_first[p] <= write_start[p];
        end else if (kw_valid[p] && (beat[p] != 2'd3)) begin
          beat[p] <= beat[p] + 2'd1;
          kw_first[p] <= 1'b0;
        end else if (finishing[p]) begin
          loaded[p] <= 1'b0;
          kw_valid[p] <= 1'b0;
          kw_first[p] <= 1'b0;
        end else if (waiting[p]) begin
          loaded[p] <= !test_hold;
          kw_valid[p] <= write_start[p];
          kw_first[p] <= write_start[p];
        end
      end
    end
  end

  // Load a free sender with the head record before the drop rules and the
  // band have settled, to keep the accept decision off the wide enables.
  // Sender 0 also loads for a record that may open a band. A sender starts
  // only once the record is accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kw_side <= '0;
      kw_slot <= '0;
      kw_entry <= '0;
      kw_x <= '0;
      kw_row <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (preload[p]) begin
          kw_side[p] <= record_side;
          kw_slot[p] <= record_slot;
          kw_entry[p] <= position[7:2];
          kw_x[p] <= record_x;
          kw_row[p] <= record_row;
        end
      end
    end
  end

  // Select word 0 whenever the sender is free, so that the preload only
  // gates the clock and does not steer the data.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (preload[p]) begin
        rest[p] <= descriptor[255:64];
      end
      if (preload[p] || (kw_valid[p] && (beat[p] != 2'd3))) begin
        if (sender_free[p]) begin
          kw_data[p] <= descriptor[63:0];
        end else begin
          case (beat[p])
            2'd0: kw_data[p] <= rest[p][63:0];
            2'd1: kw_data[p] <= rest[p][127:64];
            default: kw_data[p] <= rest[p][191:128];
          endcase
        end
      end
    end
  end

  // Track credits and the slot of each record in a partition's buffers.
  // A record is counted once its first beat is out, which is early enough
  // because a sender never starts again within four cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_seen <= '0;
      credits <= {PARTITIONS{CREDITS_FULL}};
      inflight_slot <= '0;
    end else begin
      credit_seen <= kw_credit;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (test_hold) begin
          credits[p] <= CREDITS_FULL;
          inflight_slot[p] <= '0;
        end else begin
          credits[p] <= credits[p] + CREDIT_BITS'(credit_return[p]) - CREDIT_BITS'(write_seen[p]);
          inflight_slot[p] <= next_inflight(inflight_slot[p], CREDITS_FULL - credits[p],
                                            credit_return[p], write_seen[p], kw_slot[p]);
        end
      end
    end
  end

  // work for the matcher's clock
  always_comb begin
    credits_out = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (credits[p] != CREDITS_FULL) begin
        credits_out = 1'b1;
      end
    end
  end

  // A band that waits in a slot for records, for the group control or for its
  // rows changes nothing until it closes, starts matching or starts its pass.
  assign busy = close_open || match_begin || any_matching || pass_begin
             || (|loaded) || credits_out || (|credit_seen)
             || ev_kp_accepted || ev_drop_range || ev_drop_late || ev_drop_full
             || start_seen || frame_event;

  function automatic logic [KW_CREDITS-1:0] next_inflight(
    input logic [KW_CREDITS-1:0]  slots,
    input logic [CREDIT_BITS-1:0] used,
    input logic                   returned,
    input logic                   started,
    input logic                   slot
  );
    logic [KW_CREDITS-1:0]  result;
    logic [CREDIT_BITS-1:0] kept;
    result = slots;
    kept = used;
    if (returned) begin
      result = slots >> 1;
      kept = used - CREDIT_BITS'(1);
    end
    for (int k = 0; k < KW_CREDITS; k++) begin
      if (started && (kept == CREDIT_BITS'(k))) begin
        result[k] = slot;
      end
    end
    return result;
  endfunction

endmodule
