// Partition memory self-test
module smu_partition_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // functional side
  output logic        hold,
  output logic        busy,

  // macro BIST pins
  output logic        bist_enable,
  output logic        left_men,
  output logic        left_wen,
  output logic        left_ren,
  output logic [8:0]  left_addr,
  output logic [63:0] left_din,
  input  logic [63:0] left_dout,
  output logic        right_men,
  output logic        right_wen,
  output logic        right_ren,
  output logic [8:0]  right_addr,
  output logic [63:0] right_din,
  input  logic [63:0] right_dout,
  output logic        entry_a_men,
  output logic        entry_a_wen,
  output logic        entry_a_ren,
  output logic [7:0]  entry_a_addr,
  output logic [31:0] entry_a_din,
  input  logic [31:0] entry_a_dout,
  output logic        entry_b_men,
  output logic        entry_b_wen,
  output logic        entry_b_ren,
  output logic [7:0]  entry_b_addr,
  output logic [31:0] entry_b_din,
  input  logic [31:0] entry_b_dout,

  // status at the pins
  output logic        done,
  output logic [2:0]  fail
);

  typedef enum logic [2:0] {
    IDLE          = 3'd0,
    QUIET_BEFORE  = 3'd1,
    SETTLE_BEFORE = 3'd2,
    RUN           = 3'd3,
    SETTLE_AFTER  = 3'd4,
    QUIET_AFTER   = 3'd5,
    REPORT        = 3'd6
  } state_t;

  state_t state;
  state_t next_state;
  logic second_cycle;
  logic aborted;
  logic [3:0] engine_start;
  logic [3:0] engine_started;
  logic [3:0] engine_done;
  logic [3:0] engine_fail;
  logic [3:0] engine_men;
  logic [3:0] finished;
  logic all_finished;

  // march engines, one a macro port
  smu_mbist_march #(.ADDR_BITS(9), .DATA_BITS(64)) u_march_left (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start[0]),
    .done(engine_done[0]),
    .fail(engine_fail[0]),
    .mem_men(engine_men[0]),
    .mem_wen(left_wen),
    .mem_ren(left_ren),
    .mem_addr(left_addr),
    .mem_din(left_din),
    .mem_dout(left_dout)
  );

  smu_mbist_march #(.ADDR_BITS(9), .DATA_BITS(64)) u_march_right (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start[1]),
    .done(engine_done[1]),
    .fail(engine_fail[1]),
    .mem_men(engine_men[1]),
    .mem_wen(right_wen),
    .mem_ren(right_ren),
    .mem_addr(right_addr),
    .mem_din(right_din),
    .mem_dout(right_dout)
  );

  smu_mbist_march #(.ADDR_BITS(8), .DATA_BITS(32)) u_march_entry_a (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start[2]),
    .done(engine_done[2]),
    .fail(engine_fail[2]),
    .mem_men(engine_men[2]),
    .mem_wen(entry_a_wen),
    .mem_ren(entry_a_ren),
    .mem_addr(entry_a_addr),
    .mem_din(entry_a_din),
    .mem_dout(entry_a_dout)
  );

  smu_mbist_march #(.ADDR_BITS(8), .DATA_BITS(32)) u_march_entry_b (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start[3]),
    .done(engine_done[3]),
    .fail(engine_fail[3]),
    .mem_men(engine_men[3]),
    .mem_wen(entry_b_wen),
    .mem_ren(entry_b_ren),
    .mem_addr(entry_b_addr),
    .mem_din(entry_b_din),
    .mem_dout(entry_b_dout)
  );

  // Connect an engine to its macro only once its own start has reached it. An engine has
  // no stop input, so one cut off by a withdrawn request keeps its old march, and it steps
  // on as soon as the clock runs again, until its next start restarts it.
  assign left_men = engine_men[0] && engine_started[0] && state == RUN;
  assign right_men = engine_men[1] && engine_started[1] && state == RUN;
  assign entry_a_men = engine_men[2] && engine_started[2] && state == RUN;
  assign entry_b_men = engine_men[3] && engine_started[3] && state == RUN;

  // Count an engine's done only after its start pulse, because the level stays up from
  // the previous run until then.
  assign finished = engine_started & ~engine_start & engine_done;
  assign all_finished = finished[0] && finished[1] && finished[3];

  // step the sequence
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = QUIET_BEFORE;
        end
      end
      QUIET_BEFORE: begin
        if (!start) begin
          next_state = IDLE;
        end else if (second_cycle) begin
          next_state = SETTLE_BEFORE;
        end
      end
      SETTLE_BEFORE: begin
        if (!start) begin
          next_state = SETTLE_AFTER;
        end else if (second_cycle) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (!start || all_finished) begin
          next_state = SETTLE_AFTER;
        end
      end
      SETTLE_AFTER: begin
        if (second_cycle) begin
          next_state = QUIET_AFTER;
        end
      end
      QUIET_AFTER: begin
        if (second_cycle) begin
          next_state = (start && !aborted) ? REPORT : IDLE;
        end
      end
      REPORT: begin
        if (!start) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second_cycle <= 1'b0;
      aborted <= 1'b0;
      engine_start <= '0;
      engine_started <= '0;
      bist_enable <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      state <= next_state;

      // count two cycles in each waiting state
      if (next_state != state) begin
        second_cycle <= 1'b0;
      end else begin
        second_cycle <= !second_cycle;
      end

      // note a request withdrawn during the run
      if (state == IDLE) begin
        aborted <= 1'b0;
      end else if (!start) begin
        aborted <= 1'b1;
      end

      // Start the left, right and port A marches together, and port B after port A
      // on the same macro.
      engine_start[2:0] <= (next_state == RUN && state != RUN) ? 3'b111 : 3'b000;
      engine_start[3] <= state == RUN && finished[2] && !engine_started[3] && !engine_start[3];
      if (state == IDLE) begin
        engine_started <= '0;
      end else begin
        engine_started <= engine_started | engine_start;
      end

      // macro BIST enable, with two quiet cycles on each side
      if (state == SETTLE_AFTER && next_state == QUIET_AFTER) begin
        bist_enable <= 1'b0;
      end else if (state == QUIET_BEFORE && next_state == SETTLE_BEFORE) begin
        bist_enable <= 1'b1;
      end

      // status
      if (next_state == REPORT && state != REPORT) begin
        done <= 1'b1;
        fail <= {engine_fail[2] || engine_fail[3], engine_fail[1], engine_fail[0]};
      end else if (next_state == IDLE) begin
        done <= 1'b0;
        fail <= '0;
      end
    end
  end

  assign hold = start || state != IDLE;
  assign busy = (state == IDLE) ? start : !(state == REPORT && start);

endmodule
