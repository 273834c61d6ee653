// Test hold and strip MBIST
module smu_test
  import smu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  bist_request,
  output logic                  test_hold,

  output logic [3:0]            bist_start,
  input  logic [3:0]            bist_done,
  input  logic [3:0][2:0]       bist_fail,

  output logic                  strip_bist_en,
  output logic [7:0]            strip_bist_men,
  output logic [7:0]            strip_bist_wen,
  output logic [7:0]            strip_bist_ren,
  output logic [7:0][8:0]       strip_bist_addr,
  output logic [7:0][63:0]      strip_bist_din,
  input  logic [7:0][63:0]      strip_rdata,

  output logic                  status_valid,
  output logic [2*MACROS:0]     status
);

  localparam int STRIP_BANKS = 8;

  // Wait four cycles after raising the hold: two for the pixel path to stop its strip
  // accesses and two idle ones before the BIST enable.
  localparam logic [3:0] HOLD_LAST = 4'd3;

  // Keep the hold for twelve cycles after bist_start falls, so that every partition has
  // dropped its own BIST enable before functional traffic can return.
  localparam logic [3:0] RELEASE_LAST = 4'd11;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENABLE,
    RUN,
    DRAIN,
    DISABLE,
    REPORT,
    RELEASE
  } test_state_t;

  test_state_t state;
  logic test_clk;
  logic work;
  logic [1:0] engine_trail;
  logic [3:0] wait_count;
  logic request;
  logic engine_start;
  logic engines_enabled;
  logic strip_finished;
  logic [STRIP_BANKS-1:0] engine_done;
  logic [STRIP_BANKS-1:0] engine_fail;
  logic [STRIP_BANKS-1:0] engine_men;
  logic [MACROS-1:0] macro_done;
  logic [MACROS-1:0] macro_fail;
  logic all_done;

  // bring the request into the core clock
  smu_sync u_request_sync (
    .clk,
    .rst_n,
    .d(bist_request),
    .q(request)
  );

  // Run the branch while a request is seen, the sequence is out of IDLE or
  // an engine still steps. An engine cut off by a withdrawal runs to its
  // end, and its last compare sets done two cycles after its last access.
  assign work = request || (state != IDLE) || (|engine_men) || (|engine_trail);

  smu_clock_gate u_root_gate (
    .clk,
    .enable(work),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_trail <= 2'd0;
    end else begin
      engine_trail <= {engine_trail[0], |engine_men};
    end
  end

  // sequence
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
      test_hold <= 1'b0;
      bist_start <= 4'd0;
      strip_bist_en <= 1'b0;
      engine_start <= 1'b0;
      engines_enabled <= 1'b0;
      strip_finished <= 1'b0;
    end else begin
      wait_count <= wait_count + 4'd1;
      engine_start <= 1'b0;

      if (state != IDLE && state != RELEASE && !request) begin
        state <= RELEASE;
        wait_count <= 4'd0;
        bist_start <= 4'd0;
        engines_enabled <= 1'b0;
        strip_finished <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (request) begin
              state <= HOLD;
              wait_count <= 4'd0;
              test_hold <= 1'b1;
            end
          end

          HOLD: begin
            if (wait_count == HOLD_LAST) begin
              state <= ENABLE;
              bist_start <= 4'hF;
              strip_bist_en <= 1'b1;
            end
          end

          // two cycles of enable before the first access
          ENABLE: begin
            state <= RUN;
            engine_start <= 1'b1;
          end

          // Connect the engines only once the start has reached them, because an
          // engine cut off by an earlier withdrawal may still be stepping.
          RUN: begin
            if (engine_start) begin
              engines_enabled <= 1'b1;
            end
            if (!engine_start && &engine_done) begin
              state <= DRAIN;
              wait_count <= 4'd0;
            end
          end

          DRAIN: begin
            if (wait_count == 4'd1) begin
              state <= DISABLE;
              wait_count <= 4'd0;
              strip_bist_en <= 1'b0;
            end
          end

          DISABLE: begin
            if (wait_count == 4'd1) begin
              state <= REPORT;
              strip_finished <= 1'b1;
            end
          end

          REPORT: begin
          end

          RELEASE: begin
            if (wait_count == 4'd1) begin
              strip_bist_en <= 1'b0;
            end
            if (wait_count == RELEASE_LAST) begin
              state <= IDLE;
              test_hold <= 1'b0;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // strip bank engines
  for (genvar bank = 0; bank < STRIP_BANKS; bank++) begin : g_strip
    smu_mbist_march #(
      .ADDR_BITS(9),
      .DATA_BITS(64)
    ) u_march (
      .clk(test_clk),
      .rst_n,
      .start(engine_start),
      .done(engine_done[bank]),
      .fail(engine_fail[bank]),
      .mem_men(engine_men[bank]),
      .mem_wen(strip_bist_wen[bank]),
      .mem_ren(strip_bist_ren[bank]),
      .mem_addr(strip_bist_addr[bank]),
      .mem_din(strip_bist_din[bank]),
      .mem_dout(strip_rdata[bank])
    );
  end

  // cut the engines off the macros when the request is withdrawn
  assign strip_bist_men = engine_men & {STRIP_BANKS{engines_enabled}};

  // Collect the results. Once every macro reports done, the word is frozen and
  // status_valid rises a cycle later, so the TAP only ever captures settled bits.
  // A withdrawal clears both at once, which is safe because the TAP needs several
  // TCK cycles to select BIST_STATUS again and its copy of status_valid falls first.
  assign all_done = &macro_done;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_done <= '0;
      macro_fail <= '0;
      status_valid <= 1'b0;
    end else if (state == IDLE || state == RELEASE) begin
      macro_done <= '0;
      macro_fail <= '0;
      status_valid <= 1'b0;
    end else begin
      if (!all_done) begin
        macro_done[STRIP_BANKS-1:0] <= engine_done & {STRIP_BANKS{strip_finished}};
        macro_fail[STRIP_BANKS-1:0] <= engine_fail & {STRIP_BANKS{strip_finished}};
        for (int p = 0; p < 4; p++) begin
          macro_done[STRIP_BANKS+3*p +: 3] <= {3{bist_done[p]}};
          macro_fail[STRIP_BANKS+3*p +: 3] <= bist_fail[p] & {3{bist_done[p]}};
        end
      end
      status_valid <= all_done;
    end
  end

  assign status = {macro_fail, macro_done, status_valid};

endmodule
