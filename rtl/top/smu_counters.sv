// Event counters and status
module smu_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_kp_accepted,
  input  logic        ev_drop_range,
  input  logic        ev_drop_late,
  input  logic        ev_drop_full,
  input  logic        band_cycles_valid,
  input  logic [15:0] band_cycles,
  input  logic        matching_busy,
  input  logic        ev_match_sent,
  input  logic        ev_overrun_sent,
  input  logic        ev_line_discarded_left,
  input  logic        ev_line_discarded_right,
  input  logic        sad_busy,
  input  logic        frame_start,
  input  logic        frame_cut,
  input  logic        frame_in_sync,
  input  logic        test_hold,

  input  logic [8:0]  clear_counter,
  input  logic [2:0]  clear_status,

  output logic [2:0]  status_sticky,
  output logic [2:0]  status_state,
  output logic [15:0] band_cycles_last,
  output logic [15:0] band_cycles_max,
  output logic [31:0] count_matches,
  output logic [31:0] count_kp_accepted,
  output logic [31:0] count_kp_dropped_range,
  output logic [31:0] count_kp_dropped_late,
  output logic [31:0] count_kp_dropped_full,
  output logic [31:0] count_lines_discarded,
  output logic [31:0] count_overruns,
  output logic [31:0] count_frames
);

  // clear_counter bits
  localparam int CLEAR_BAND_CYCLES_MAX  = 0;
  localparam int CLEAR_MATCHES          = 1;
  localparam int CLEAR_KP_ACCEPTED      = 2;
  localparam int CLEAR_KP_DROPPED_RANGE = 3;
  localparam int CLEAR_KP_DROPPED_LATE  = 4;
  localparam int CLEAR_KP_DROPPED_FULL  = 5;
  localparam int CLEAR_LINES_DISCARDED  = 6;
  localparam int CLEAR_OVERRUNS         = 7;
  localparam int CLEAR_FRAMES           = 8;

  logic counter_clk;
  logic work;
  logic [2:0] status_next;
  logic clear_seen;
  logic clear_first;
  logic [8:0] clear_counter_now;
  logic [2:0] clear_status_now;
  logic [2:0] status_set;
  logic [6:0] counter_event;
  logic [6:0] counter_clear;
  logic [6:0][31:0] counter;
  logic [1:0] line_event;
  logic [1:0][15:0] line_counter;

  // Run the branch on an event, a clear or a change of the read-only status
  assign status_next = {test_hold, frame_in_sync, matching_busy | sad_busy};
  assign work = (|counter_event) || (|line_event) || band_cycles_valid || frame_cut
             || (|clear_counter) || (|clear_status) || clear_seen || (status_state != status_next);

  smu_clock_gate u_root_gate (
    .clk(clk),
    .enable(work),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // Take each clear on the first core cycle only, because the request stays up for
  // a whole clk_axil cycle, which is two core cycles.
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= |{clear_counter, clear_status};
    end
  end

  assign clear_first = !clear_seen;
  assign clear_counter_now = clear_counter & {9{clear_first}};
  assign clear_status_now = clear_status & {3{clear_first}};

  // 32-bit event counters
  assign counter_event = {frame_start, ev_overrun_sent, ev_drop_full, ev_drop_late, ev_drop_range,
                          ev_kp_accepted, ev_match_sent};
  assign counter_clear = {clear_counter_now[CLEAR_FRAMES], clear_counter_now[CLEAR_OVERRUNS],
                          clear_counter_now[CLEAR_KP_DROPPED_FULL], clear_counter_now[CLEAR_KP_DROPPED_LATE],
                          clear_counter_now[CLEAR_KP_DROPPED_RANGE], clear_counter_now[CLEAR_KP_ACCEPTED],
                          clear_counter_now[CLEAR_MATCHES]};

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= 32'(counter_event[i]);
        end else if (counter_event[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  assign count_matches = counter[0];
  assign count_kp_accepted = counter[1];
  assign count_kp_dropped_range = counter[2];
  assign count_kp_dropped_late = counter[3];
  assign count_kp_dropped_full = counter[4];
  assign count_overruns = counter[5];
  assign count_frames = counter[6];

  // discarded lines, one 16-bit field a camera
  assign line_event = {ev_line_discarded_right, ev_line_discarded_left};

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_counter <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (clear_counter_now[CLEAR_LINES_DISCARDED]) begin
          line_counter[i] <= 16'(line_event[i]);
        end else if (line_event[i]) begin
          line_counter[i] <= line_counter[i] + 16'd1;
        end
      end
    end
  end

  assign count_lines_discarded = {line_counter[1], line_counter[0]};

  // band matching time
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_cycles_last <= 16'd0;
    end else if (band_cycles_valid) begin
      band_cycles_last <= band_cycles;
    end
  end

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_cycles_max <= 16'd0;
    end else if (clear_counter_now[CLEAR_BAND_CYCLES_MAX]) begin
      band_cycles_max <= band_cycles_valid ? band_cycles : 16'd0;
    end else if (band_cycles_valid && band_cycles > band_cycles_max) begin
      band_cycles_max <= band_cycles;
    end
  end

  // sticky status, a set in the cycle of its clear wins
  assign status_set[0] = ev_overrun_sent;
  assign status_set[1] = ev_drop_range | ev_drop_late | ev_drop_full;
  assign status_set[2] = frame_cut;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= 3'd0;
    end else begin
      status_sticky <= (status_sticky & ~clear_status_now) | status_set;
    end
  end

  // read-only status
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_state <= 3'd0;
    end else begin
      status_state <= status_next;
    end
  end

endmodule
