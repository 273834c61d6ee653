// Entry memory ports
module smu_partition_entry (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hold,

  // port A reads
  input  logic                         x_read,
  input  logic                         x_slot,
  input  logic [5:0]                   x_entry,
  input  logic                         entry_read,
  input  logic                         entry_slot,
  input  logic                         entry_side,
  input  logic [5:0]                   entry_index,
  input  logic                         fetch_request,
  input  logic                         fetch_slot,
  input  logic [5:0]                   fetch_entry,
  output logic                         fetch_grant,
  output logic                         fetch_valid,
  output logic [10:0]                  fetch_x,
  output logic [8:0]                   fetch_stored,

  // port B writes
  input  logic                         best_valid,
  input  logic                         best_slot,
  input  logic [5:0]                   best_entry,
  input  logic [8:0]                   best_distance,
  input  logic [7:0]                   best_left,
  output logic                         best_issue,
  input  logic                         result_push,
  input  logic                         result_slot,
  input  logic [5:0]                   result_entry,
  input  logic [17:0]                  result_data,
  input  logic                         keypoint_request,
  input  logic [7:0]                   keypoint_addr,
  input  logic [31:0]                  keypoint_word,
  output logic                         keypoint_grant,

  // macro
  output logic                         read_enable,
  output logic [7:0]                   read_addr,
  input  logic [31:0]                  rdata,
  output logic                         write_enable,
  output logic [7:0]                   write_addr,
  output logic [31:0]                  wdata,
  output logic [31:0]                  wmask,

  // responses at the pins
  output logic [10:0]                  lrd_x,
  output logic                         ent_rd_data_valid,
  output logic [31:0]                  ent_rd_data,

  output logic                         results_pending,
  output logic                         busy
);

  localparam int RESULT_SLOTS = 4;
  localparam int SLOT_BITS = $clog2(RESULT_SLOTS);

  localparam logic [31:0] BEST_MASK = 32'h3FFF_E000;
  localparam logic [31:0] RESULT_MASK = 32'h7FFF_E000;
  localparam logic [31:0] FULL_MASK = 32'hFFFF_FFFF;

  typedef enum logic [1:0] {
    WRITE_BEST = 2'd0,
    WRITE_RESULT = 2'd1,
    WRITE_FULL = 2'd2
  } write_kind_t;

  // result queue
  logic [RESULT_SLOTS-1:0] queue_valid;
  logic [RESULT_SLOTS-1:0][6:0] queue_addr;
  logic [RESULT_SLOTS-1:0][17:0] queue_data;
  logic [SLOT_BITS-1:0] queue_head;
  logic [SLOT_BITS-1:0] queue_tail;
  logic queue_pop;

  // port B selection
  logic select_valid;
  write_kind_t select_kind;
  logic [7:0] select_addr;
  logic [31:0] select_data;

  // read pipeline
  logic [2:0] issue_tag;
  logic [2:0] capture_tag;
  logic [31:0] rdata_q;

  // port A requests in priority order
  assign fetch_grant = fetch_request && !x_read && !entry_read && !hold;
  assign read_enable = x_read || entry_read || fetch_grant;

  always_comb begin
    if (x_read) begin
      read_addr = {x_slot, 1'b0, x_entry};
    end else if (entry_read) begin
      read_addr = {entry_slot, entry_side, entry_index};
    end else begin
      read_addr = {fetch_slot, 1'b1, fetch_entry};
    end
  end

  // push and pop the result queue
  assign queue_pop = write_enable && select_kind == WRITE_RESULT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (hold) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 1'b1;
      end
      if (result_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      queue_addr[queue_tail] <= {result_slot, result_entry};
      queue_data[queue_tail] <= result_data;
    end
  end

  // choose the port B write
  always_comb begin
    select_valid = 1'b1;
    if (best_valid) begin
      select_kind = WRITE_BEST;
      select_addr = {best_slot, 1'b1, best_entry};
      select_data = {2'b00, best_left, best_distance, 13'd0};
    end else if (queue_valid[queue_head]) begin
      select_kind = WRITE_RESULT;
      select_addr = {queue_addr[queue_head][6], 1'b0, queue_addr[queue_head][5:0]};
      select_data = {1'b0, queue_data[queue_head], 13'd0};
    end else begin
      select_valid = keypoint_request;
      select_kind = WRITE_FULL;
      select_addr = keypoint_addr;
      select_data = keypoint_word;
    end
  end

  // Port B writes without looking at port A. The macro has no read-write conflict
  // handling, and a read returns the stored word, so an entry must never be read while
  // a write to it is pending here. The top's group sequence keeps to that rule.
  assign write_enable = select_valid && !hold;
  assign write_addr = select_addr;
  assign wdata = select_data;

  always_comb begin
    case (select_kind)
      WRITE_BEST: wmask = BEST_MASK;
      WRITE_RESULT: wmask = RESULT_MASK;
      default: wmask = FULL_MASK;
    endcase
  end

  assign best_issue = write_enable && select_kind == WRITE_BEST;
  assign keypoint_grant = write_enable && select_kind == WRITE_FULL;

  // follow each read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tag <= '0;
      capture_tag <= '0;
    end else if (hold) begin
      issue_tag <= '0;
      capture_tag <= '0;
    end else begin
      issue_tag <= {fetch_grant, entry_read && !x_read, x_read};
      capture_tag <= issue_tag;
    end
  end

  // capture the macro output with no logic in front
  always_ff @(posedge clk) begin
    rdata_q <= rdata;
  end

  assign fetch_valid = capture_tag[2];
  assign fetch_x = rdata_q[10:0];
  assign fetch_stored = rdata_q[21:13];

  // response flops at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrd_x <= '0;
      ent_rd_data_valid <= 1'b0;
      ent_rd_data <= '0;
    end else begin
      ent_rd_data_valid <= capture_tag[1] && !hold;
      if (capture_tag[0]) begin
        lrd_x <= rdata_q[10:0];
      end
      if (capture_tag[1]) begin
        ent_rd_data <= rdata_q;
      end
    end
  end

  assign results_pending = (|queue_valid) || result_push;
  assign busy = results_pending || (|issue_tag) || (|capture_tag) || ent_rd_data_valid;

endmodule
