// Keypoint record buffers
module smu_partition_write
  import smu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hold,

  // captured beat
  input  logic                         beat,
  input  logic                         first,
  input  logic                         side,
  input  logic                         slot,
  input  logic [5:0]                   entry,
  input  logic [10:0]                  x,
  input  logic [1:0]                   row,
  input  logic [63:0]                  data,

  // descriptor word to the left or right macro
  output logic                         left_request,
  output logic                         right_request,
  input  logic                         left_grant,
  output logic [8:0]                   word_addr,
  output logic [63:0]                  word_data,

  // entry word through port B
  output logic                         entry_request,
  input  logic                         entry_grant,
  output logic [7:0]                   entry_addr,
  output logic [31:0]                  entry_word,

  output logic                         credit,
  output logic                         busy
);

  localparam int RECORD_BITS = (KW_CREDITS > 1) ? $clog2(KW_CREDITS) : 1;
  localparam logic [RECORD_BITS-1:0] LAST_RECORD = RECORD_BITS'(KW_CREDITS - 1);

  logic [KW_CREDITS-1:0] record_busy;
  logic [KW_CREDITS-1:0] record_side;
  logic [KW_CREDITS-1:0] record_slot;
  logic [KW_CREDITS-1:0][5:0] record_entry;
  logic [KW_CREDITS-1:0][10:0] record_x;
  logic [KW_CREDITS-1:0][1:0] record_row;
  logic [KW_CREDITS-1:0][3:0][63:0] record_data;
  logic [KW_CREDITS-1:0][2:0] received;
  logic [KW_CREDITS-1:0][2:0] written;
  logic [KW_CREDITS-1:0] entry_done;
  logic [KW_CREDITS-1:0] pending;
  logic [KW_CREDITS-1:0][7:0] pending_addr;
  logic [KW_CREDITS-1:0][31:0] pending_word;

  logic [RECORD_BITS-1:0] fill_record;
  logic [1:0] fill_word;
  logic [RECORD_BITS-1:0] drain_record;

  logic [1:0] beat_word;
  logic word_pending;
  logic word_written;
  logic record_free;

  // word position of this beat
  assign beat_word = first ? 2'd0 : fill_word;

  // fill side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_record <= '0;
      fill_word <= '0;
    end else if (hold) begin
      fill_record <= '0;
      fill_word <= '0;
    end else if (beat) begin
      if (beat_word == 2'd3) begin
        fill_record <= (fill_record == LAST_RECORD) ? '0 : fill_record + 1'b1;
        fill_word <= '0;
      end else begin
        fill_word <= beat_word + 2'd1;
      end
    end
  end

  // descriptor words
  for (genvar r = 0; r < KW_CREDITS; r++) begin : g_record
    for (genvar w = 0; w < 4; w++) begin : g_word
      always_ff @(posedge clk) begin
        if (beat && fill_record == r && beat_word == w) begin
          record_data[r][w] <= data;
        end
      end
    end

    // header, taken from the first beat
    always_ff @(posedge clk) begin
      if (beat && first && fill_record == r) begin
        record_side[r] <= side;
        record_slot[r] <= slot;
        record_entry[r] <= entry;
        record_x[r] <= x;
        record_row[r] <= row;
      end
    end

    // record state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_busy[r] <= 1'b0;
        received[r] <= '0;
        written[r] <= '0;
        entry_done[r] <= 1'b0;
      end else if (hold) begin
        record_busy[r] <= 1'b0;
        received[r] <= '0;
        written[r] <= '0;
        entry_done[r] <= 1'b0;
      end else begin
        if (beat && fill_record == r) begin
          if (first) begin
            record_busy[r] <= 1'b1;
            received[r] <= 3'd1;
            written[r] <= '0;
            entry_done[r] <= 1'b0;
          end else begin
            received[r] <= received[r] + 3'd1;
          end
        end
        if (drain_record == r) begin
          if (word_written) begin
            written[r] <= written[r] + 3'd1;
          end
          if (entry_grant) begin
            entry_done[r] <= 1'b1;
          end
          if (record_free) begin
            record_busy[r] <= 1'b0;
          end
        end
      end
    end

    // entry word of this record
    assign pending[r] = record_busy[r] && !entry_done[r];
    assign pending_addr[r] = {record_slot[r], record_side[r], record_entry[r]};
    assign pending_word[r] = {2'b00,
                              record_side[r] ? {8'd0, DIST_NONE} : 17'd0,
                              record_row[r],
                              record_x[r]};
  end

  // drain the oldest record, word by word
  assign word_pending = record_busy[drain_record] && written[drain_record] < received[drain_record];
  assign left_request = word_pending && !record_side[drain_record];
  assign right_request = word_pending && record_side[drain_record];
  assign word_written = right_request || (left_request && left_grant);
  assign word_addr = {record_slot[drain_record], record_entry[drain_record], written[drain_record][1:0]};
  assign word_data = record_data[drain_record][written[drain_record][1:0]];

  // entry word of the oldest record, beside its descriptor words
  assign entry_request = pending[drain_record];
  assign entry_addr = pending_addr[drain_record];
  assign entry_word = pending_word[drain_record];

  // release a record once all five writes are done
  assign record_free = record_busy[drain_record] && written[drain_record] == 3'd4 && entry_done[drain_record];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_record <= '0;
      credit <= 1'b0;
    end else if (hold) begin
      drain_record <= '0;
      credit <= 1'b0;
    end else begin
      credit <= record_free;
      if (record_free) begin
        drain_record <= (drain_record == LAST_RECORD) ? '0 : drain_record + 1'b1;
      end
    end
  end

  assign busy = (|record_busy) || credit;

endmodule
