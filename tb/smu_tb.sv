// Cornerstone-SMU testbench
module smu_tb;
  import smu_tb_pkg::*;

  // clocks and resets
  logic clk_core;
  logic clk_axil;
  logic clk_pix;
  logic jtag_tck;
  logic rst_core_n = 1'b0;
  logic rst_axil_n = 1'b0;
  logic rst_pix_n = 1'b0;

  // keypoint, pixel and match streams
  logic kp_valid;
  logic kp_ready;
  logic [287:0] kp_data;
  logic pix_left_valid;
  logic [7:0] pix_left_data;
  logic pix_left_sof;
  logic pix_left_eol;
  logic pix_right_valid;
  logic [7:0] pix_right_data;
  logic pix_right_sof;
  logic pix_right_eol;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;

  // register bus
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  // test access
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic jtag_trst_n;
  logic tck_enable;
  logic [15:0] scan_out;

  // Runs that replay a case in their next frame use a shorter vertical blanking,
  // which the expected results do not depend on.
  localparam int SHORT_BLANKING = 3;

  // bench state
  int core_cycle = 0;
  logic armed = 1'b0;
  int line_slot;
  int column;
  int frame_slots;
  bit hold_expected = 1'b0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Power window: one band time from the start of row 8 of frame 0, while
  // band 1 is matched and band 2 loaded. Every full-load band carries the
  // same records, and this is the first band time in that steady state.
  localparam int WINDOW_FIRST_SLOT = 8;
  localparam int WINDOW_ROWS = 4;
  longint window_from_ns = -1;
  longint window_to_ns = -1;

  initial begin
    wait (line_slot == WINDOW_FIRST_SLOT);
    window_from_ns = longint'($realtime / 1ns);
    wait (line_slot == WINDOW_FIRST_SLOT + WINDOW_ROWS);
    window_to_ns = longint'($realtime / 1ns);
  end

  smu_tb_clocks u_clocks (
    .tck_enable (tck_enable),
    .clk_core   (clk_core),
    .clk_axil   (clk_axil),
    .clk_pix    (clk_pix),
    .jtag_tck   (jtag_tck)
  );

  smu dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_axil        (clk_axil),
    .rst_axil_n      (rst_axil_n),
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .kp_valid        (kp_valid),
    .kp_ready        (kp_ready),
    .kp_data         (kp_data),
    .pix_left_valid  (pix_left_valid),
    .pix_left_data   (pix_left_data),
    .pix_left_sof    (pix_left_sof),
    .pix_left_eol    (pix_left_eol),
    .pix_right_valid (pix_right_valid),
    .pix_right_data  (pix_right_data),
    .pix_right_sof   (pix_right_sof),
    .pix_right_eol   (pix_right_eol),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .jtag_tck        (jtag_tck),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .jtag_trst_n     (jtag_trst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  smu_tb_axil_master u_axil (
    .clk_axil (clk_axil),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .awaddr   (s_axil_awaddr),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .bresp    (s_axil_bresp),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .araddr   (s_axil_araddr),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp)
  );

  smu_tb_jtag u_jtag (
    .tck           (jtag_tck),
    .tms           (jtag_tms),
    .tdi           (jtag_tdi),
    .tdo           (jtag_tdo),
    .trst_n        (jtag_trst_n),
    .clock_request (tck_enable)
  );

  smu_tb_pixel_source u_pixels (
    .clk_pix     (clk_pix),
    .core_cycle  (core_cycle),
    .left_valid  (pix_left_valid),
    .left_data   (pix_left_data),
    .left_sof    (pix_left_sof),
    .left_eol    (pix_left_eol),
    .right_valid (pix_right_valid),
    .right_data  (pix_right_data),
    .right_sof   (pix_right_sof),
    .right_eol   (pix_right_eol),
    .line_slot   (line_slot),
    .column      (column),
    .frame_slots (frame_slots)
  );

  smu_tb_keypoint_source u_keypoints (
    .clk_core    (clk_core),
    .core_cycle  (core_cycle),
    .line_slot   (line_slot),
    .column      (column),
    .frame_slots (frame_slots),
    .kp_valid    (kp_valid),
    .kp_ready    (kp_ready),
    .kp_data     (kp_data)
  );

  smu_tb_stream_sink u_sink (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .armed      (armed),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready),
    .tdata      (m_axis_tdata),
    .tlast      (m_axis_tlast)
  );

  smu_tb_checker u_checker (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .armed      (armed),
    .core_cycle (core_cycle),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready),
    .tdata      (m_axis_tdata),
    .tlast      (m_axis_tlast)
  );

  smu_tb_watchdog u_watchdog ();

  // The test hold must keep every record out.
  always @(posedge clk_core) if (hold_expected && kp_ready) fail("kp_ready high in the test hold");

  // The keypoint input holds no record from a core reset until it takes one, and kp_ready
  // falls only once its skid register fills (Cornerstone-SMU interface, Keypoint stream). Once
  // high after a core reset, kp_ready must therefore stay high until a record is taken. The
  // BIST run's test hold lowers it by design, so there the rule ends at the first request.
  // +kp_empty_rule=0 turns the rule off, so that the workload's check of records taken in
  // consecutive cycles can be seen to fail on its own.
  bit kp_input_empty = 1'b1;
  bit kp_ready_risen = 1'b0;
  bit kp_ready_failed = 1'b0;
  bit bist_requested = 1'b0;
  int kp_empty_rule = 1;

  initial void'($value$plusargs("kp_empty_rule=%d", kp_empty_rule));

  always @(negedge rst_core_n) begin
    kp_input_empty = 1'b1;
    kp_ready_risen = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && !bist_requested && kp_empty_rule != 0) begin
      if (kp_ready_risen && kp_input_empty && kp_ready !== 1'b1 && !kp_ready_failed) begin
        kp_ready_failed = 1'b1;
        fail($sformatf("kp_ready fell in core cycle %0d with no record taken since the core reset", core_cycle));
      end
      if (kp_ready === 1'b1) kp_ready_risen = 1'b1;
      if (kp_valid === 1'b1 && kp_ready === 1'b1) kp_input_empty = 1'b0;
    end
  end

  // core cycle in which kp_ready was last seen to fall
  int hold_cycle = -1;
  logic ready_before = 1'b0;

  always @(posedge clk_core) begin
    if (ready_before && !kp_ready) hold_cycle = core_cycle;
    ready_before <= kp_ready;
  end

  // ---------------------------------------------------------------------------------------------
  // case files and expected bands

  string test_name = "workload";
  string case_name = "";
  int height = 0;
  int comparators = 0;
  int cleared_transfers = 0;

  // output groups of the case, one a band
  int group_first[$];
  int group_size[$];
  int group_frame[$];
  int group_band[$];

  function automatic real now_us();
    return $realtime / 1us;
  endfunction

  // line time of the pixel timeline with a little room, for the watchdog
  function automatic real line_us();
    return LINE_SLOT * u_clocks.pix_period_ps * 1.002e-6;
  endfunction

  function automatic void progress(string message);
    $display("smu_tb: %9.2f us %s", now_us(), message);
  endfunction

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Find the frame of each output band from the left keypoint of its first record.
  function automatic void group_outputs();
    int first;
    int frame;
    int band;
    int last_frame;
    int last_band;
    bit found;
    group_first.delete();
    group_size.delete();
    group_frame.delete();
    group_band.delete();
    first = 0;
    last_frame = 0;
    last_band = -1;
    for (int i = 0; i < output_total; i++) begin
      if (!match_last(outputs[i])) continue;
      band = match_y(outputs[first]) / 4;
      found = 1'b0;
      for (frame = last_frame; frame < 16 && !found; frame++) begin
        if (frame == last_frame && band <= last_band) continue;
        for (int r = 0; r < record_total && !found; r++)
          if (record_frame(records[r]) == frame && !record_right(records[r]) &&
              record_x(records[r]) == match_x(outputs[first]) && record_y(records[r]) == match_y(outputs[first]))
            found = 1'b1;
        if (found) break;
      end
      if (!found) fail($sformatf("expected output %0d has no left keypoint in the case", first));
      group_first.push_back(first);
      group_size.push_back(i - first + 1);
      group_frame.push_back(frame);
      group_band.push_back(band);
      last_frame = frame;
      last_band = band;
      first = i + 1;
    end
    if (first != output_total) fail("expected.hex does not end with tlast");
  endfunction

  task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    if (!file_present({directory, "params.hex"}) || !file_present({directory, "records.hex"}) ||
        !file_present({directory, "expected.hex"})) begin
      fail({"case files missing in ", directory});
      $finish;
    end
    $readmemh({directory, "params.hex"}, params);
    record_total = int'(params[P_RECORDS]);
    output_total = int'(params[P_OUTPUTS]);
    if (record_total > MAX_RECORDS || output_total > MAX_OUTPUTS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      $finish;
    end
    if (record_total > 0) $readmemh({directory, "records.hex"}, records);
    if (output_total > 0) $readmemh({directory, "expected.hex"}, outputs);
    pixel_seed = params[P_SEED];
    pixel_shift = params[P_SHIFT];
    height = 12 * int'(params[P_FRAME_HEIGHT]);
    group_outputs();
    progress($sformatf("case %s: %0d records, %0d outputs in %0d bands, %0d rows, %0d frames", name,
                       record_total, output_total, group_first.size(), height, params[P_FRAMES]));
  endtask

  function automatic band_expectation group_expectation(int group, int frame_offset, match_mode_e mode);
    band_expectation expectation;
    logic [64:0] record;
    expectation = new(group_frame[group] + frame_offset, group_band[group]);
    for (int i = 0; i < group_size[group]; i++) begin
      record = outputs[group_first[group] + i];
      if (mode == MATCH_MAY_OVERRUN && match_border(record)) expectation.add(record, MATCH_EXACT);
      else expectation.add(record, mode);
    end
    return expectation;
  endfunction

  // smallest ratio setting that still passes a record
  function automatic int ratio_needed(logic [64:0] record);
    return (256 * match_d1(record)) / match_d2(record) + 1;
  endfunction

  // Keep the records of a group that a lower ratio still passes, and move tlast to the last one.
  function automatic band_expectation ratio_expectation(int group, int frame_offset, int ratio);
    band_expectation expectation;
    logic [64:0] record;
    expectation = new(group_frame[group] + frame_offset, group_band[group]);
    for (int i = 0; i < group_size[group]; i++) begin
      record = outputs[group_first[group] + i];
      record[64] = 1'b0;
      if (ratio_needed(record) <= ratio) expectation.add(record, MATCH_EXACT);
    end
    if (expectation.size() > 0) expectation.entries[expectation.size() - 1][64] = 1'b1;
    return expectation;
  endfunction

  // A band left without matches sends nothing.
  function automatic void expect_unless_empty(band_expectation expectation);
    if (expectation.size() > 0) u_checker.expect_band(expectation);
  endfunction

  function automatic void expect_groups(int frame_offset, int first_group, int last_group);
    for (int g = first_group; g <= last_group; g++) u_checker.expect_band(group_expectation(g, frame_offset, MATCH_EXACT));
  endfunction

  function automatic int records_expected();
    int total;
    total = 0;
    foreach (u_checker.pending[i]) total += u_checker.pending[i].size();
    return total;
  endfunction

  // index of the first record of a later band than the given one in frame 0
  function automatic int first_record_after(int band);
    for (int r = 0; r < record_total; r++)
      if (record_frame(records[r]) == 0 && record_y(records[r]) / 4 > band) return r;
    return record_total;
  endfunction

  function automatic int key(int frame, int band);
    return frame * 1024 + band;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // register access

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_axil.write(address, data);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_axil.read(address, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    u_axil.read(REG_STATUS, status);
  endtask

  task automatic configure(int frame_height, int disp_min, int disp_max, int ratio);
    u_axil.write_order = 0;
    write_register(REG_FRAME_HEIGHT, frame_height);
    u_axil.write_order = 1;
    write_register(REG_DISP_WINDOW, (disp_max << 16) | disp_min);
    u_axil.write_order = 2;
    write_register(REG_RATIO, ratio);
    u_axil.write_order = 0;
    u_axil.check(REG_FRAME_HEIGHT, frame_height, "FRAME_HEIGHT", 32'h7F);
    u_axil.check(REG_DISP_WINDOW, (disp_max << 16) | disp_min, "DISP_WINDOW", 32'h07FF_07FF);
    u_axil.check(REG_RATIO, ratio, "RATIO", 32'hFF);
  endtask

  task automatic configure_case();
    configure(params[P_FRAME_HEIGHT], params[P_DISP_MIN], params[P_DISP_MAX], params[P_RATIO]);
  endtask

  task automatic check_reset_registers();
    logic [31:0] data;
    read_register(REG_ID, data);
    check_id(data, "after reset");
    read_register(REG_COMPARATORS, data);
    comparators = int'(data[3:0]);
    if (comparators == 0 || data[31:4] != 0) fail($sformatf("COMPARATORS reads %h", data));
    u_axil.check(REG_DISP_WINDOW, DISP_WINDOW_RESET, "DISP_WINDOW after reset");
    u_axil.check(REG_RATIO, RATIO_RESET, "RATIO after reset");
    u_axil.check(REG_FRAME_HEIGHT, FRAME_HEIGHT_RESET, "FRAME_HEIGHT after reset");
    u_axil.check(REG_STATUS, 32'd0, "STATUS after reset");
    u_axil.check(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    for (logic [11:0] address = REG_BAND_CYCLES_LAST; address <= REG_FRAMES; address += 4)
      u_axil.check(address, 32'd0, $sformatf("register %h after reset", address));
    u_axil.check(12'h044, 32'd0, "unmapped 044");
    u_axil.check(12'hFFC, 32'd0, "unmapped FFC");
  endtask

  // Compare the counters, and check that every record taken at the port was counted once.
  task automatic check_counters(int accepted, int range, int late, int full, int match_count, int overruns,
                                int frames, int lines = 0);
    logic [31:0] value[4];
    u_axil.check(REG_KP_ACCEPTED, accepted, "KP_ACCEPTED");
    u_axil.check(REG_KP_DROPPED_RANGE, range, "KP_DROPPED_RANGE");
    u_axil.check(REG_KP_DROPPED_LATE, late, "KP_DROPPED_LATE");
    u_axil.check(REG_KP_DROPPED_FULL, full, "KP_DROPPED_FULL");
    u_axil.check(REG_MATCHES, match_count, "MATCHES");
    u_axil.check(REG_OVERRUNS, overruns, "OVERRUNS");
    u_axil.check(REG_FRAMES, frames, "FRAMES");
    if (lines >= 0) u_axil.check(REG_LINES_DISCARDED, (lines << 16) | lines, "LINES_DISCARDED");
    read_register(REG_KP_ACCEPTED, value[0]);
    read_register(REG_KP_DROPPED_RANGE, value[1]);
    read_register(REG_KP_DROPPED_LATE, value[2]);
    read_register(REG_KP_DROPPED_FULL, value[3]);
    if (value[0] + value[1] + value[2] + value[3] != u_keypoints.transfers - cleared_transfers)
      fail($sformatf("%0d records taken at the port, %0d counted", u_keypoints.transfers - cleared_transfers,
                     value[0] + value[1] + value[2] + value[3]));
    progress($sformatf("counters: %0d accepted, %0d range, %0d late, %0d full, %0d matches",
                       value[0], value[1], value[2], value[3], match_count));
  endtask

  // Check that each camera's discarded line count lies in the given range.
  task automatic check_lines_discarded(int least, int most);
    logic [31:0] data;
    read_register(REG_LINES_DISCARDED, data);
    if (data[15:0] < least || data[15:0] > most || data[31:16] < least || data[31:16] > most)
      fail($sformatf("LINES_DISCARDED reads %0d left, %0d right, expected %0d to %0d",
                     data[15:0], data[31:16], least, most));
    else progress($sformatf("%0d left and %0d right lines discarded", data[15:0], data[31:16]));
  endtask

  // Clear every counter by a write without strobes, which still acts, and check that it reads zero.
  task automatic clear_counters();
    for (logic [11:0] address = REG_BAND_CYCLES_MAX; address <= REG_FRAMES; address += 4)
      u_axil.write(address, 32'hFFFF_FFFF, 4'b0000);
    cleared_transfers = u_keypoints.transfers;
    for (logic [11:0] address = REG_BAND_CYCLES_MAX; address <= REG_FRAMES; address += 4)
      u_axil.check(address, 32'd0, $sformatf("counter %h after its clear", address));
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 32'h7);
    check_status(0, 32'h7, "after clearing the sticky bits");
  endtask

  task automatic check_status(logic [31:0] want, logic [31:0] mask, string when);
    u_axil.check(REG_STATUS, want, {"STATUS ", when}, mask);
  endtask

  // Check irq against the sticky bits, then clear them by W1C and check that irq falls.
  task automatic check_interrupt(int bit_index, string name);
    logic [31:0] status;
    read_status(status);
    if (!status[bit_index]) fail($sformatf("STATUS.%s not set", name));
    write_register(REG_IRQ_ENABLE, 32'd1 << bit_index);
    repeat (4) @(posedge clk_axil);
    if (irq !== 1'b1) fail($sformatf("irq low with STATUS.%s and its enable set", name));
    write_register(REG_IRQ_ENABLE, 32'd0);
    repeat (4) @(posedge clk_axil);
    if (irq !== 1'b0) fail($sformatf("irq high with STATUS.%s enable clear", name));
    write_register(REG_IRQ_ENABLE, 32'd7);
    u_axil.write(REG_STATUS, 32'd1 << bit_index, 4'b0000);
    repeat (4) @(posedge clk_axil);
    read_status(status);
    if (status[bit_index]) fail($sformatf("STATUS.%s not cleared by a write of one", name));
    if (irq !== 1'b0 && status[2:0] == 3'd0) fail($sformatf("irq high after STATUS.%s was cleared", name));
    write_register(REG_IRQ_ENABLE, 32'd0);
    progress($sformatf("STATUS.%s and irq set and cleared", name));
  endtask

  // ---------------------------------------------------------------------------------------------
  // common sequences

  task automatic start_up();
    logic [63:0] idcode;

    // hold every reset with the clocks running
    repeat (2) @(posedge clk_pix);
    if (kp_ready !== 1'b0 || m_axis_tvalid !== 1'b0 || irq !== 1'b0)
      fail("kp_ready, m_axis_tvalid or irq high in reset");

    // Release the resets in turn, each a fixed part of its own clock's period after an edge,
    // so that no release meets an edge at any core period.
    u_clocks.after_pix_edge(0.25);
    rst_pix_n = 1'b1;
    u_clocks.after_core_edge(0.25);
    rst_core_n = 1'b1;
    u_clocks.after_axil_edge(0.125);
    rst_axil_n = 1'b1;
    armed = 1'b1;
    u_jtag.release_reset();
    repeat (8) @(posedge clk_axil);
    progress("resets released");

    check_reset_registers();

    // IDCODE is selected after the TAP reset
    u_jtag.reset_by_tms();
    u_jtag.scan_dr(32, 64'd0, idcode);
    check_idcode(idcode[31:0], "after reset");
    progress($sformatf("%0d comparators a partition, IDCODE %h", comparators, idcode[31:0]));
  endtask

  task automatic start_frames(int frames);
    u_keypoints.height = height;
    u_pixels.start(frames, height);
  endtask

  task automatic send_in_background(int first, int last, int frame_offset);
    u_keypoints.send(first, last, frame_offset);
  endtask

  task automatic wait_records_sent();
    while (u_keypoints.busy) @(posedge clk_core);
  endtask

  task automatic wait_outputs();
    u_watchdog.phase = "waiting for match records";
    while (u_checker.pending.size() != 0) repeat (64) @(posedge clk_core);
  endtask

  // wait for the end of matching and a quiet output
  task automatic settle();
    logic [31:0] status;
    u_watchdog.phase = "waiting for the matcher to go idle";
    wait_records_sent();
    wait_outputs();
    do begin
      repeat (32) @(posedge clk_axil);
      read_status(status);
    end while (status[STATUS_MATCHING]);
    repeat (512) @(posedge clk_core);
    if (u_checker.received.size() != 0) fail("a band's output ended without tlast");
  endtask

  task automatic wait_frames_ended(int frames);
    wait (u_pixels.frames_ended >= frames);
  endtask

  task automatic finish_run();
    u_watchdog.phase = "final checks";
    if (u_checker.received.size() != 0) fail("a band's output ended without tlast");
    if (u_checker.pending.size() != 0) fail($sformatf("%0d bands never sent their output", u_checker.pending.size()));
    progress($sformatf("%0d match records checked in %0d bands", u_checker.records_seen, u_checker.bands_seen));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endtask

  // usual counters of a whole case
  task automatic check_case_counters(int frames);
    check_counters(params[P_ACCEPTED], params[P_DROPPED_RANGE], params[P_DROPPED_LATE],
                   params[P_DROPPED_FULL], params[P_MATCHES], 0, frames);
  endtask

  // records taken at the port up to the last reset pulse
  int transfers_at_reset = 0;

  // Pulse rst_core_n from a quarter to five eighths of a core period after an edge.
  task automatic pulse_core_reset();
    u_clocks.after_core_edge(0.25);
    rst_core_n = 1'b0;
    transfers_at_reset = u_keypoints.transfers;
    #(0.375 * u_clocks.core_period_ps * 1ps);
    if (kp_ready !== 1'b0 || m_axis_tvalid !== 1'b0) fail("kp_ready or m_axis_tvalid high in the core reset");
    rst_core_n = 1'b1;
  endtask

  // Pulse rst_pix_n from 0.2 to 0.32 of a pixel period after an edge, which is shorter
  // than a core period.
  task automatic pulse_pixel_reset();
    u_clocks.after_pix_edge(0.2);
    rst_pix_n = 1'b0;
    #(0.12 * u_clocks.pix_period_ps * 1ps);
    rst_pix_n = 1'b1;
  endtask

  // Pulse rst_axil_n from an eighth to three eighths of a register clock period after an edge,
  // which is half a core period.
  task automatic pulse_register_reset();
    u_clocks.after_axil_edge(0.125);
    rst_axil_n = 1'b0;
    #(0.25 * u_clocks.axil_period_ps * 1ps);
    if (irq !== 1'b0) fail("irq high in the register reset");
    rst_axil_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  // whole case, outputs and counters
  task automatic test_case(int stall_percent);
    int extra_late;
    extra_late = 0;
    load_case(case_name);
    u_watchdog.limit_us = (params[P_FRAMES] * (height + BLANK_LINES) + 6) * line_us() + 200.0;
    start_up();
    configure_case();
    expect_groups(0, 0, group_first.size() - 1);
    u_sink.stall_percent = stall_percent;
    start_frames(params[P_FRAMES]);
    send_in_background(0, record_total - 1, 0);
    if (case_name == "drops") inject_late_records(extra_late);
    watch_band_times();

    settle();
    check_counters(params[P_ACCEPTED], params[P_DROPPED_RANGE], params[P_DROPPED_LATE] + extra_late,
                   params[P_DROPPED_FULL], params[P_MATCHES], 0, params[P_FRAMES]);
    check_status(1 << STATUS_IN_SYNC | (params[P_DROPPED_RANGE] + params[P_DROPPED_LATE] +
                 params[P_DROPPED_FULL] != 0) << STATUS_DROP, 32'h0707, "after the case");
  endtask

  // The case over two frames, a stale record in the blanking, then a third frame that cuts the second short,
  // and a fourth that cuts the third short on the right camera alone.
  task automatic test_frame_boundary();
    int last_band;
    int cut_group;
    int cut_row;
    int split;
    int flushed_records;
    int stale;
    bit taken;
    case_name = "frame_boundary";
    load_case(case_name);
    u_watchdog.limit_us = (4 * (height + SHORT_BLANKING) + 6) * line_us() + 200.0;
    start_up();
    u_pixels.blank_lines = SHORT_BLANKING;
    configure_case();

    // The last band of frame 1 is open when the third frame starts two rows early.
    last_band = height / 4 - 1;
    cut_row = height - 2;
    cut_group = -1;
    for (int g = 0; g < group_first.size(); g++)
      if (group_frame[g] == 1 && group_band[g] == last_band) cut_group = g;
    if (cut_group < 0) begin
      fail("frame_boundary has no match in the last band of frame 1");
      return;
    end
    flushed_records = group_size[cut_group];
    for (int g = 0; g < group_first.size(); g++)
      u_checker.expect_band(group_expectation(g, 0, (g == cut_group) ? MATCH_FLUSHED : MATCH_EXACT));
    split = first_record_after(0);
    expect_groups(2, 0, 0);

    // Both cameras stop frame 1 two rows early, and only the right one stops frame 2. The
    // left camera then starts frame 3 first, 24 pixel times before the right one, whose
    // start cuts frame 2 short with the left camera ahead.
    u_keypoints.early_band_zero = 1'b1;
    u_sink.stall_percent = 10;
    u_pixels.cut_camera(0, 1, cut_row);
    u_pixels.cut_camera(1, 1, cut_row);
    u_pixels.cut_camera(1, 2, cut_row);
    u_pixels.pause_camera(1, 3, 0, 24);
    start_frames(4);
    send_in_background(0, record_total - 1, 0);

    // The frame height is copied at the start of frame, so a write in mid-frame waits for the next.
    u_pixels.wait_position(0, 2, 0);
    write_register(REG_FRAME_HEIGHT, 1);
    u_pixels.wait_position(0, 14, 0);
    write_register(REG_FRAME_HEIGHT, params[P_FRAME_HEIGHT]);
    progress("FRAME_HEIGHT lowered over rows 2 to 13 of frame 0");

    // A record of the last band after the frame end is late, and band 0 of frame 1 follows it.
    u_pixels.wait_position(0, height, 16);
    u_keypoints.offer({10'd0, 1'b0, 10'(height - 2), 11'd600, 256'h5A}, 64, taken);
    stale = taken;
    if (!taken) fail("stale record in the blanking not taken");
    progress($sformatf("record of band %0d offered after the end of frame 0", last_band));

    // band 0 again in the frame that cuts frame 1 short
    wait_records_sent();
    u_keypoints.early_band_zero = 1'b0;
    send_in_background(0, split - 1, 2);
    settle();
    if (u_checker.flushes_seen != flushed_records)
      fail($sformatf("%0d records with the flush flag, expected %0d", u_checker.flushes_seen, flushed_records));
    progress($sformatf("frame 1 cut after %0d rows, %0d records flushed", cut_row, u_checker.flushes_seen));

    // frame 2 cut by the right camera with the left one in frame 3
    u_pixels.wait_position(3, 1, 0);
    progress($sformatf("frame 2 cut after %0d rows of the right camera", cut_row));
    check_counters(params[P_ACCEPTED] + split, params[P_DROPPED_RANGE], params[P_DROPPED_LATE] + stale,
                   params[P_DROPPED_FULL], u_checker.records_seen, 0, 4, -1);
    check_lines_discarded(0, 1);
    check_status(1 << STATUS_IN_SYNC | 1 << STATUS_DROP | 1 << STATUS_RESYNC, 32'h0707, "after the cut frame");
    check_interrupt(STATUS_RESYNC, "RESYNC");
  endtask

  // Read IRQ_ENABLE in full beside each new band time until the last band has sent its
  // output, so that no bit of BAND_CYCLES_LAST shows in its neighbour's read. The last
  // band's output can end before its time is read.
  task automatic watch_band_times();
    logic [31:0] band_time;
    logic [31:0] last_time;
    logic [15:0] ones_seen;
    int cycles;
    int times;
    last_time = '0;
    ones_seen = '0;
    times = 0;
    while (u_checker.pending.size() != 0) begin
      read_register(REG_BAND_CYCLES_LAST, band_time);
      if (band_time != last_time) begin
        cycles = int'(band_time[15:0]);
        if (band_time[31:16] != 0) fail($sformatf("BAND_CYCLES_LAST reads %h", band_time));
        u_axil.check(REG_IRQ_ENABLE, 32'd0, $sformatf("IRQ_ENABLE beside BAND_CYCLES_LAST %0d", cycles));
        progress($sformatf("IRQ_ENABLE read beside BAND_CYCLES_LAST %0d", cycles));
        ones_seen |= band_time[15:0];
        last_time = band_time;
        times++;
      end
      repeat (256) @(posedge clk_core);
    end
    if (times < group_first.size() - 1)
      fail($sformatf("%0d band times seen for %0d bands", times, group_first.size()));
    progress($sformatf("IRQ_ENABLE read beside %0d band times, bits %h of them seen high", times, ones_seen));
  endtask

  // Offer a record more than two bands ahead of the pixel rows, and one below their band.
  task automatic inject_late_records(output int injected);
    bit taken;
    injected = 0;
    u_pixels.wait_position(0, 2, 0);
    u_keypoints.pause = 1'b1;
    u_keypoints.offer({10'd0, 1'b0, 10'd16, 11'd100, 256'd1}, 64, taken);
    u_keypoints.pause = 1'b0;
    injected += taken;
    u_pixels.wait_position(0, 4, 40);
    u_keypoints.pause = 1'b1;
    u_keypoints.offer({10'd0, 1'b1, 10'd2, 11'd200, 256'd2}, 64, taken);
    u_keypoints.pause = 1'b0;
    injected += taken;
    if (injected != 2) fail("late records not taken");
    progress("records for band 4 in row 2 and for band 0 in row 4 offered");
  endtask

  // A camera that pauses this long before row H-4 ends the frame after the other camera
  // has started the next one. The bands before row H-4 have sent their matches by then,
  // and band H/4-2 keeps about 1,000 pixel times for its SAD.
  localparam int AHEAD_PIXELS = SHORT_BLANKING * LINE_SLOT + 300;

  // One_right, then border_sad in the next frame with its own pixels, on lines that run
  // three pixels past column 1279. The left camera runs ahead into frame 1 and the right
  // camera into frame 2.
  task automatic test_one_right();
    case_name = "one_right";
    load_case(case_name);
    u_watchdog.limit_us = (2 * (height + BLANK_LINES) + 6) * line_us() + 200.0;
    start_up();
    u_pixels.blank_lines = SHORT_BLANKING;
    configure_case();
    expect_groups(0, 0, group_first.size() - 1);
    u_sink.stall_percent = 20;
    u_pixels.extra_pixels = 3;
    u_pixels.pause_camera(1, 0, height - 4, AHEAD_PIXELS);
    start_frames(3);
    send_in_background(0, record_total - 1, 0);
    watch_band_times();
    settle();
    wait_frames_ended(1);

    // Frame 1 starts when the trailing camera ends frame 0, and nothing is discarded.
    check_counters(params[P_ACCEPTED], params[P_DROPPED_RANGE], params[P_DROPPED_LATE], params[P_DROPPED_FULL],
                   params[P_MATCHES], 0, 2);
    check_status(1 << STATUS_IN_SYNC, 32'h0707, "after the left camera ran ahead");
    progress($sformatf("left camera %0d pixel times ahead at the end of frame 0", AHEAD_PIXELS));
    clear_counters();

    // next case before its first band's rows
    load_case("border_sad");
    if (height != u_pixels.height || params[P_DISP_MIN] != 0 || params[P_DISP_MAX] != 127 || params[P_RATIO] != 204)
      fail("border_sad needs another setting than one_right");
    if (line_slot >= u_pixels.slot_of(1, 4)) fail("border_sad loaded after its first band began");
    u_pixels.pause_camera(0, 1, height - 4, AHEAD_PIXELS + u_pixels.lag(1));
    expect_groups(1, 0, group_first.size() - 1);
    send_in_background(0, record_total - 1, 1);
    settle();

    // The left camera's start of frame 2 starts the frame.
    u_pixels.wait_position(2, 1, 0);
    check_case_counters(1);
    check_status(1 << STATUS_IN_SYNC, 32'h0707, "after the right camera ran ahead");
    progress($sformatf("right camera %0d pixel times ahead at the end of frame 1", AHEAD_PIXELS));
  endtask

  // Workload, with the band time read back and bounded by the time seen at the ports.
  task automatic test_workload();
    logic [31:0] band_cycles_max;
    logic [31:0] band_cycles_last;
    int bound;
    int last_window;
    int close;
    int frame;
    int band;
    bit bound_known;
    test_case(0);

    read_register(REG_BAND_CYCLES_MAX, band_cycles_max);
    read_register(REG_BAND_CYCLES_LAST, band_cycles_last);
    $display("FIGURE band_cycles %0d", band_cycles_max[15:0]);
    $display("FIGURE comparators %0d", comparators);
    if (window_to_ns < 0) fail("the workload ended before its power window closed");
    $display("FIGURE window_from_ns %0d", window_from_ns);
    $display("FIGURE window_to_ns %0d", window_to_ns);

    // Matching starts after the band closes and ends before its first record.
    bound = 0;
    last_window = 0;
    bound_known = 1'b1;
    foreach (u_keypoints.band_transfers[entry]) begin
      frame = entry / 1024;
      band = entry % 1024;
      if (!u_checker.band_output_cycle.exists(entry)) begin
        bound_known = 1'b0;
        continue;
      end
      close = 32'h7FFF_FFFF;
      for (int later = band + 1; later < 256; later++)
        if (u_keypoints.band_first_cycle.exists(key(frame, later))) begin
          close = u_keypoints.band_first_cycle[key(frame, later)];
          break;
        end
      if (4 * band + 4 < height && u_pixels.row_start_cycle.exists(u_pixels.slot_of(frame, 4 * band + 4)))
        close = (u_pixels.row_start_cycle[u_pixels.slot_of(frame, 4 * band + 4)] < close) ?
                u_pixels.row_start_cycle[u_pixels.slot_of(frame, 4 * band + 4)] : close;
      if (u_pixels.frame_end_cycle.exists(frame) && u_pixels.frame_end_cycle[frame] < close)
        close = u_pixels.frame_end_cycle[frame];
      last_window = u_checker.band_output_cycle[entry] - close;
      if (last_window > bound) bound = last_window;
      progress($sformatf("band %0d: closed by cycle %0d, first record at cycle %0d", band, close,
                         u_checker.band_output_cycle[entry]));
    end
    if (!bound_known) fail("a workload band sent no match, so its matching time is not bounded");

    // Each band's records are offered back to back, as a detector may send them at one a
    // cycle (Cornerstone-SMU integration guide, Keypoints and frames). kp_ready falls only
    // while the skid register is full, so some records of every band are taken in the cycle
    // after another.
    foreach (u_keypoints.band_transfers[entry]) begin
      if (u_keypoints.band_followers[entry] == 0)
        fail($sformatf("frame %0d band %0d: none of its %0d records was taken in the cycle after another",
                       entry / 1024, entry % 1024, u_keypoints.band_transfers[entry]));
      progress($sformatf("band %0d: %0d records taken, %0d of them in the cycle after another", entry % 1024,
                         u_keypoints.band_transfers[entry], u_keypoints.band_followers[entry]));
    end
    if (band_cycles_max[31:16] != 0 || band_cycles_last[31:16] != 0) fail("BAND_CYCLES bits 31:16 set");
    if (band_cycles_max[15:0] == 0) fail("BAND_CYCLES_MAX is zero after the workload");
    if (band_cycles_last[15:0] > band_cycles_max[15:0]) fail("BAND_CYCLES_LAST above BAND_CYCLES_MAX");
    if (band_cycles_last[15:0] == 0 || band_cycles_last[15:0] > last_window)
      fail($sformatf("BAND_CYCLES_LAST %0d is zero or exceeds the last band's %0d cycles from close to first record",
                     band_cycles_last[15:0], last_window));
    if (band_cycles_max[15:0] > bound)
      fail($sformatf("BAND_CYCLES_MAX %0d exceeds the %0d cycles from a band's close to its first record",
                     band_cycles_max[15:0], bound));
    if (band_cycles_max[15:0] * comparators > 13000 * 6)
      fail($sformatf("BAND_CYCLES_MAX %0d at %0d comparators is over 13,000 cycles at six",
                     band_cycles_max[15:0], comparators));
    progress($sformatf("band cycles: last %0d, max %0d, at most %0d seen at the ports, %0d at six comparators",
                       band_cycles_last[15:0], band_cycles_max[15:0], bound, band_cycles_max[15:0] * comparators / 6));

    // The neighbours of the band times read back in full while those are not zero.
    write_register(REG_IRQ_ENABLE, 32'd5);
    u_axil.check(REG_IRQ_ENABLE, 32'd5, "IRQ_ENABLE beside a non-zero BAND_CYCLES_LAST");
    write_register(REG_IRQ_ENABLE, 32'd0);
    u_axil.check(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE beside a non-zero BAND_CYCLES_LAST");
    u_axil.check(REG_STATUS, 1 << STATUS_IN_SYNC, "STATUS beside a non-zero BAND_CYCLES_LAST");
    u_axil.check(REG_MATCHES, params[P_MATCHES], "MATCHES beside a non-zero BAND_CYCLES_MAX");
    clear_counters();
  endtask

  // Pixels only: nothing may be sent, and every counter but FRAMES stays zero.
  task automatic test_idle();
    case_name = "idle";
    load_case(case_name);
    u_watchdog.limit_us = 12 * line_us() + 300.0;
    start_up();
    check_register_access();
    configure_case();
    start_frames(1);

    // run a third of the frame
    u_pixels.wait_position(0, 12, 0);
    settle();
    check_counters(0, 0, 0, 0, 0, 0, 1);
    check_status(1 << STATUS_IN_SYNC, 32'h0707, "when idle");
    u_axil.check(REG_BAND_CYCLES_MAX, 0, "BAND_CYCLES_MAX when idle");
    u_axil.check(REG_BAND_CYCLES_LAST, 0, "BAND_CYCLES_LAST when idle");
    if (u_keypoints.transfers != 0 || u_checker.records_seen != 0) fail("traffic in the idle run");
    clear_counters();
  endtask

  // Register slave corners: strobes, ignored writes, read-only and unmapped registers, and order.
  task automatic check_register_access();
    logic [31:0] data;
    bit same_cycle;

    // byte strobes on the window
    u_axil.write(REG_DISP_WINDOW, 32'h0456_0123, 4'b0011);
    u_axil.check(REG_DISP_WINDOW, 32'h007F_0123, "DISP_WINDOW after a low-half write", 32'h07FF_07FF);
    u_axil.write(REG_DISP_WINDOW, 32'h0456_0777, 4'b1100);
    u_axil.check(REG_DISP_WINDOW, 32'h0456_0123, "DISP_WINDOW after a high-half write", 32'h07FF_07FF);
    u_axil.write(REG_DISP_WINDOW, 32'h0000_0000, 4'b0000);
    u_axil.check(REG_DISP_WINDOW, 32'h0456_0123, "DISP_WINDOW after a write without strobes", 32'h07FF_07FF);
    u_axil.write(REG_RATIO, 32'hFFFF_FF00, 4'b1110);
    u_axil.check(REG_RATIO, RATIO_RESET, "RATIO after a write to its unused bytes", 32'hFF);

    // frame heights of 0 and above 80 are ignored
    u_axil.write(REG_FRAME_HEIGHT, 32'd7);
    u_axil.write(REG_FRAME_HEIGHT, 32'd0);
    u_axil.check(REG_FRAME_HEIGHT, 32'd7, "FRAME_HEIGHT after a write of 0", 32'h7F);
    u_axil.write(REG_FRAME_HEIGHT, 32'd81);
    u_axil.check(REG_FRAME_HEIGHT, 32'd7, "FRAME_HEIGHT after a write of 81", 32'h7F);
    u_axil.write(REG_FRAME_HEIGHT, 32'd80);
    u_axil.check(REG_FRAME_HEIGHT, 32'd80, "FRAME_HEIGHT after a write of 80", 32'h7F);

    // read-only and unmapped addresses
    u_axil.write(REG_ID, 32'h0);
    u_axil.write(REG_COMPARATORS, 32'h0);
    u_axil.write(12'h100, 32'hFFFF_FFFF);
    read_register(REG_ID, data);
    check_id(data, "after a write");
    u_axil.check(REG_COMPARATORS, comparators, "COMPARATORS after a write");
    u_axil.check(12'h100, 32'd0, "unmapped 100 after a write");

    // interrupt enables with nothing pending, and a write of ones to STATUS
    u_axil.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_axil.check(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE", 32'h7);
    u_axil.write(REG_IRQ_ENABLE, 32'h0, 4'b1110);
    u_axil.check(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after a write without its low strobe");
    u_axil.write(REG_STATUS, 32'hFFFF_FFFF);
    u_axil.check(REG_STATUS, 32'd0, "STATUS after writing ones");
    if (irq !== 1'b0) fail("irq high with no STATUS bit set");
    u_axil.write(REG_IRQ_ENABLE, 32'h0);

    // address before data, and data before address
    u_axil.write_order = 1;
    u_axil.write(REG_RATIO, 32'h33);
    u_axil.check(REG_RATIO, 32'h33, "RATIO written address first");
    u_axil.write_order = 2;
    u_axil.write(REG_RATIO, 32'h44);
    u_axil.check(REG_RATIO, 32'h44, "RATIO written data first");
    u_axil.write_order = 0;

    // A read beside a write returns the value from before the write when both go in one cycle.
    fork
      u_axil.write(REG_RATIO, 32'h55);
      u_axil.read(REG_RATIO, data);
    join
    same_cycle = u_axil.read_accept_cycle <= u_axil.write_accept_cycle;
    if (data[7:0] != (same_cycle ? 8'h44 : 8'h55))
      fail($sformatf("RATIO read beside its write returned %h (read in cycle %0d, write in %0d)", data,
                     u_axil.read_accept_cycle, u_axil.write_accept_cycle));
    if (same_cycle) progress("register access checked, concurrent read taken with or before the write");
    else progress("register access checked, concurrent read taken after the write");
  endtask

  // Back-pressure over a band's pass until its rows are overwritten, then recovery.
  task automatic test_backpressure();
    int target;
    int band;
    case_name = "partial";
    load_case(case_name);
    u_watchdog.limit_us = (height + 6) * line_us() + 200.0;
    start_up();
    configure_case();

    // pick the first band with enough records and a later band
    target = -1;
    for (int g = 0; g + 1 < group_first.size() && target < 0; g++)
      if (group_size[g] >= 16 && group_frame[g] == 0 && 4 * group_band[g] + 8 < height) target = g;
    if (target < 0) begin
      fail("the case has no band to overrun");
      return;
    end
    band = group_band[target];
    for (int g = 0; g < group_first.size(); g++)
      u_checker.expect_band(group_expectation(g, 0, (g == target) ? MATCH_MAY_OVERRUN : MATCH_EXACT));

    start_frames(1);
    send_in_background(0, record_total - 1, 0);

    // hold the sink from before the pass until row 4B+8 has started
    u_pixels.wait_position(0, 4 * band + 5, 0);
    u_sink.hold_low = 1'b1;
    progress($sformatf("m_axis_tready held low over band %0d", band));

    // The band has ended its matching once it offers a record, and the next band closes only at row 4B+8.
    while (!m_axis_tvalid && line_slot < u_pixels.slot_of(0, 4 * band + 8)) @(posedge clk_core);
    if (!m_axis_tvalid) fail($sformatf("band %0d offered no record before row %0d", band, 4 * band + 8));
    repeat (64) @(posedge clk_core);
    check_status(1 << STATUS_MATCHING, 1 << STATUS_MATCHING, "while a refined record waits");
    progress($sformatf("STATUS.MATCHING high while band %0d waits at the sink", band));
    u_pixels.wait_position(0, 4 * band + 8, 300);
    u_sink.hold_low = 1'b0;
    progress("m_axis_tready released");

    // wait for the band and check the status
    while (!u_checker.band_output_cycle.exists(key(0, band))) @(posedge clk_core);
    if (u_checker.overruns_seen == 0) fail($sformatf("band %0d sent no record with the overrun flag", band));
    progress($sformatf("%0d records of band %0d sent with the overrun flag", u_checker.overruns_seen, band));
    check_interrupt(STATUS_OVERRUN, "OVERRUN");

    settle();
    check_counters(params[P_ACCEPTED], params[P_DROPPED_RANGE], params[P_DROPPED_LATE], params[P_DROPPED_FULL],
                   params[P_MATCHES], u_checker.overruns_seen, 1);
    check_status(1 << STATUS_IN_SYNC, 32'h0707, "after the overrun");
  endtask

  // Window and ratio writes while a band is matched.
  task automatic test_window_ratio();
    int needed[$];
    int ratio;
    int first_band;
    int second_band;
    case_name = "window_ratio";
    load_case(case_name);
    u_watchdog.limit_us = (height + 6) * line_us() + 200.0;
    start_up();
    configure_case();
    if (group_first.size() < 4) begin
      fail("window_ratio needs four bands with matches");
      return;
    end

    // Choose a ratio that drops about half of the later matches.
    for (int g = 2; g < group_first.size(); g++)
      for (int i = 0; i < group_size[g]; i++) needed.push_back(ratio_needed(outputs[group_first[g] + i]));
    needed.sort();
    ratio = needed[needed.size() / 2];
    if (ratio >= int'(params[P_RATIO])) ratio = int'(params[P_RATIO]) - 1;
    first_band = group_band[1];
    second_band = group_band[2];

    // The band matched during a write keeps the old setting, and the next takes the new one.
    expect_groups(0, 0, 1);
    expect_unless_empty(ratio_expectation(2, 0, ratio));

    // End each line one pixel past column 1279, so that two words reach each pixel FIFO back to back.
    u_pixels.extra_pixels = 1;
    start_frames(1);
    send_in_background(0, record_total - 1, 0);
    write_during_matching(first_band, REG_RATIO, ratio);
    write_during_matching(second_band, REG_DISP_WINDOW, 32'h0000_03FF);
    settle();
    check_counters(params[P_ACCEPTED], params[P_DROPPED_RANGE], params[P_DROPPED_LATE], params[P_DROPPED_FULL],
                   u_checker.records_seen, 0, 1);
  endtask

  // Wait until a band of frame 0 closes, by a later record or by its pixels.
  task automatic wait_band_close(int band);
    while (!u_keypoints.band_first_cycle.exists(key(0, band + 1)) &&
           line_slot < u_pixels.slot_of(0, 4 * band + 4)) @(posedge clk_core);
  endtask

  // Poll STATUS until a band is being matched.
  task automatic wait_matching(int band);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[STATUS_MATCHING] && polls < 64);
    if (!status[STATUS_MATCHING]) fail($sformatf("band %0d was never seen matching", band));
  endtask

  // Write a setting while a band is matched, and check that it was still matching afterwards.
  task automatic write_during_matching(int band, logic [11:0] address, logic [31:0] value);
    logic [31:0] status;
    wait_band_close(band);
    wait_matching(band);
    write_register(address, value);
    read_status(status);
    if (!status[STATUS_MATCHING]) fail($sformatf("band %0d finished matching before the write to %h", band, address));
    progress($sformatf("register %h set to %h while band %0d was matched", address, value, band));
  endtask

  // Short core reset in mid-traffic, then the next frame.
  task automatic test_reset_core();
    int band;
    int pulse_transfers;
    int pulse_row;
    case_name = "one_right";
    load_case(case_name);
    u_watchdog.limit_us = (2 * (height + BLANK_LINES) + 6) * line_us() + 200.0;
    start_up();
    u_pixels.blank_lines = SHORT_BLANKING;
    configure_case();

    // Band 2 is matched when the reset hits the records of band 3, so earlier bands are out.
    band = 2;
    for (int g = 0; g < group_first.size(); g++)
      if (group_frame[g] == 0 && group_band[g] < band) u_checker.expect_band(group_expectation(g, 0, MATCH_EXACT));
    expect_groups(1, 0, group_first.size() - 1);

    start_frames(2);
    send_in_background(0, record_total - 1, 0);
    while (!u_keypoints.band_transfers.exists(key(0, band + 1)) || u_keypoints.band_transfers[key(0, band + 1)] < 8)
      @(posedge clk_core);
    if (u_checker.pending.size() != group_first.size()) fail("bands before the reset had not sent their output");
    pulse_row = line_slot;
    pulse_core_reset();
    pulse_transfers = transfers_at_reset;
    if (!kp_valid) fail("no record offered in the first cycle after the core reset");
    progress($sformatf("rst_core_n pulsed in row %0d, record offered at release", pulse_row));

    // counters and sync are cleared, the configuration stays
    check_status(0, 32'h0701, "after the core reset");
    u_axil.check(REG_KP_ACCEPTED, 0, "KP_ACCEPTED after the core reset");
    u_axil.check(REG_MATCHES, 0, "MATCHES after the core reset");
    u_axil.check(REG_FRAMES, 0, "FRAMES after the core reset");
    u_axil.check(REG_FRAME_HEIGHT, params[P_FRAME_HEIGHT], "FRAME_HEIGHT after the core reset", 32'h7F);
    u_axil.check(REG_DISP_WINDOW, (params[P_DISP_MAX] << 16) | params[P_DISP_MIN], "DISP_WINDOW after the core reset",
                 32'h07FF_07FF);
    u_axil.check(REG_RATIO, params[P_RATIO], "RATIO after the core reset", 32'hFF);

    // records until the next frame are dropped as late
    wait_records_sent();
    wait_frames_ended(1);
    cleared_transfers = pulse_transfers;
    check_counters(0, 0, u_keypoints.transfers - pulse_transfers, 0, 0, 0, 0, -1);
    check_lines_discarded(height - pulse_row - 1, height - pulse_row);
    check_status(1 << STATUS_DROP, 32'h0703, "before the next frame");
    clear_counters();
    clear_status();

    // the next frame matches as usual
    send_in_background(0, record_total - 1, 1);
    settle();
    check_case_counters(1);
    check_status(1 << STATUS_IN_SYNC, 32'h0707, "after the next frame");
  endtask

  // Short pixel reset between two bands, then the next frame.
  task automatic test_reset_pix();
    int band;
    int split;
    int pulse_transfers;
    int pulse_row;
    int flushed_records;
    case_name = "one_right";
    load_case(case_name);
    u_watchdog.limit_us = (2 * (height + BLANK_LINES) + 6) * line_us() + 200.0;
    start_up();
    u_pixels.blank_lines = SHORT_BLANKING;
    configure_case();

    // Band 2 has closed on its pixels and waits for rows when the reset flushes it.
    band = 2;
    flushed_records = 0;
    split = first_record_after(band);
    for (int g = 0; g < group_first.size(); g++)
      if (group_frame[g] == 0 && group_band[g] < band) u_checker.expect_band(group_expectation(g, 0, MATCH_EXACT));
      else if (group_frame[g] == 0 && group_band[g] == band) begin
        u_checker.expect_band(group_expectation(g, 0, MATCH_FLUSHED));
        flushed_records = group_size[g];
      end
    expect_groups(1, 0, group_first.size() - 1);

    start_frames(2);
    u_keypoints.send(0, split - 1, 0);
    wait_records_sent();
    u_pixels.wait_position(0, 4 * band + 5, 100);
    if (u_checker.pending.size() != group_first.size() + 1) fail("bands before the reset had not sent their output");
    pulse_transfers = u_keypoints.transfers;
    pulse_row = line_slot;
    pulse_pixel_reset();
    progress($sformatf("rst_pix_n pulsed in row %0d", pulse_row));

    // Give the core side a few cycles to see the reset, because the documents set no time for it.
    repeat (16) @(posedge clk_core);
    send_in_background(split, record_total - 1, 0);

    // a second pulse while the matcher waits for the next start of frame
    u_pixels.wait_position(0, pulse_row + 2, 600);
    pulse_pixel_reset();
    progress($sformatf("rst_pix_n pulsed again in row %0d", pulse_row + 2));

    // the rest of the frame is discarded
    wait_records_sent();
    wait_frames_ended(1);
    while (u_checker.pending.size() != group_first.size()) repeat (64) @(posedge clk_core);
    if (u_checker.flushes_seen != flushed_records)
      fail($sformatf("%0d records with the flush flag, expected %0d", u_checker.flushes_seen, flushed_records));
    check_status(1 << STATUS_RESYNC | 1 << STATUS_DROP, 32'h0707, "after the pixel reset");
    check_counters(pulse_transfers, 0, u_keypoints.transfers - pulse_transfers, 0, u_checker.records_seen, 0, 1, -1);
    check_lines_discarded(height - pulse_row - 1, height - pulse_row);
    check_interrupt(STATUS_RESYNC, "RESYNC");
    clear_counters();
    clear_status();

    // the next frame matches as usual
    send_in_background(0, record_total - 1, 1);
    settle();
    check_case_counters(1);
    check_status(1 << STATUS_IN_SYNC, 32'h0707, "after the next frame");
  endtask

  // Register reset and TAP reset in mid-traffic, with a lowered ratio that a wrong copy would show.
  task automatic test_reset_axil_tap();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] accepted;
    logic [63:0] shifted;
    logic [3:0] captured;
    int needed[$];
    int ratio;
    int band;
    bit taken;
    bit same_cycle;
    case_name = "partial";
    load_case(case_name);
    u_watchdog.limit_us = (height + 6) * line_us() + 200.0;
    start_up();

    // lower the ratio so that about a third of the matches drop out
    for (int i = 0; i < output_total; i++) needed.push_back(ratio_needed(outputs[i]));
    needed.sort();
    ratio = needed[needed.size() * 2 / 3];
    if (ratio >= int'(params[P_RATIO])) ratio = int'(params[P_RATIO]) - 1;
    configure(params[P_FRAME_HEIGHT], params[P_DISP_MIN], params[P_DISP_MAX], ratio);
    for (int g = 0; g < group_first.size(); g++) expect_unless_empty(ratio_expectation(g, 0, ratio));
    progress($sformatf("ratio lowered to %0d, %0d of %0d matches remain", ratio, records_expected(), output_total));

    // an out-of-range record sets DROP before the register reset
    start_frames(1);
    u_pixels.wait_position(0, 1, 64);
    u_keypoints.offer({10'd0, 1'b0, 10'd1, 11'd2047, 256'd0}, 64, taken);
    if (!taken) fail("out-of-range record not taken");
    send_in_background(0, record_total - 1, 0);
    write_register(REG_IRQ_ENABLE, 32'd1 << STATUS_DROP);
    repeat (4) @(posedge clk_axil);
    if (irq !== 1'b1) fail("irq low with STATUS.DROP and its enable set");

    // reset the registers while band 2 is matched
    band = 2;
    wait_band_close(band);
    wait_matching(band);
    read_register(REG_KP_ACCEPTED, accepted);
    pulse_register_reset();

    // restore the ratio in the first cycle after release, reading it beside the write
    fork
      u_axil.write(REG_RATIO, ratio);
      u_axil.read(REG_RATIO, data);
    join
    same_cycle = u_axil.read_accept_cycle <= u_axil.write_accept_cycle;
    if (data[7:0] != (same_cycle ? RATIO_RESET[7:0] : ratio[7:0]))
      fail($sformatf("RATIO read beside its first write after reset returned %h", data));
    progress($sformatf("RATIO read %h beside its first write after the register reset", data[7:0]));

    // the rest of the configuration is back at its reset values
    u_axil.check(REG_FRAME_HEIGHT, FRAME_HEIGHT_RESET, "FRAME_HEIGHT after the register reset");
    u_axil.check(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after the register reset");
    u_axil.check(REG_DISP_WINDOW, DISP_WINDOW_RESET, "DISP_WINDOW after the register reset");
    write_register(REG_FRAME_HEIGHT, params[P_FRAME_HEIGHT]);
    read_status(status);
    if (!status[STATUS_DROP]) fail("STATUS.DROP lost in the register reset");
    if (!status[STATUS_MATCHING]) fail("band 2 finished matching before the ratio was restored");
    read_register(REG_KP_ACCEPTED, data);
    if (data < accepted) fail("KP_ACCEPTED went back in the register reset");
    if (irq !== 1'b0) fail("irq high after the register reset");
    progress("rst_axil_n pulsed while band 2 was matched");
    check_interrupt(STATUS_DROP, "DROP");

    // leave the TAP in Shift-DR of BYPASS, reset it, and load IDCODE from the first edge
    u_jtag.load_ir(IR_BYPASS, captured);
    u_jtag.step(1'b1, 1'b0, taken);
    u_jtag.step(1'b0, 1'b0, taken);
    u_jtag.step(1'b0, 1'b0, taken);
    u_jtag.step(1'b0, 1'b1, taken);
    u_jtag.pulse_reset();
    u_jtag.load_ir(IR_IDCODE, captured);
    if (captured != IR_CAPTURE) fail($sformatf("IR captured %b after the TAP reset", captured));
    u_jtag.scan_dr(32, 64'd0, shifted);
    check_idcode(shifted[31:0], "after the TAP reset");
    progress("jtag_trst_n pulsed, IDCODE loaded from the first TCK edge");

    // BYPASS and an unused code are one-bit registers
    u_jtag.load_ir(IR_BYPASS, captured);
    u_jtag.scan_dr(9, 64'h0A5, shifted);
    if (shifted[8:0] != 9'h14A) fail($sformatf("BYPASS shifted %h out of 0A5", shifted[8:0]));
    u_jtag.load_ir(4'b0110, captured);
    u_jtag.scan_dr(9, 64'h15A, shifted);
    if (shifted[8:0] != 9'h0B4) fail($sformatf("instruction 0110 shifted %h out of 15A", shifted[8:0]));
    check_tap_paths();

    settle();
    check_counters(params[P_ACCEPTED], params[P_DROPPED_RANGE] + 1, params[P_DROPPED_LATE], params[P_DROPPED_FULL],
                   u_checker.records_seen, 0, 1);
  endtask

  // Take the TAP along the arcs that the usual scans skip, and check the register selected after each.
  task automatic check_tap_paths();
    logic [63:0] shifted;
    logic [3:0] captured;
    bit unused;

    // Update-IR straight to Select-DR, then Update-DR straight to Select-DR
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift(4, {60'd0, IR_BYPASS}, shifted);
    captured = shifted[3:0];
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift(9, 64'h0A5, shifted);
    if (captured != IR_CAPTURE || shifted[8:0] != 9'h14A)
      fail($sformatf("BYPASS after Update-IR to Select-DR: IR captured %b, shifted %h out of 0A5", captured,
                     shifted[8:0]));
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift(5, 64'h13, shifted);
    if (shifted[4:0] != 5'h06) fail($sformatf("BYPASS after Update-DR to Select-DR shifted %h out of 13", shifted[4:0]));

    // pause the data shift and resume it through Exit2-DR
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift(4, 64'h5, shifted);
    if (shifted[3:0] != 4'hB) fail($sformatf("BYPASS resumed from Pause-DR shifted %h out of 5", shifted[3:0]));
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);

    // pause the instruction shift halfway and resume it through Exit2-IR
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift(2, {62'd0, IR_IDCODE[1:0]}, shifted);
    captured[1:0] = shifted[1:0];
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift(2, {62'd0, IR_IDCODE[3:2]}, shifted);
    captured[3:2] = shifted[1:0];
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.scan_dr(32, 64'd0, shifted);
    if (captured != IR_CAPTURE) fail($sformatf("IR captured %b on the load through Pause-IR", captured));
    check_idcode(shifted[31:0], "after a load through Pause-IR");

    // Capture-IR to Update-IR without a shift loads the captured 0101, an unused code
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.scan_dr(9, 64'h0A5, shifted);
    if (shifted[8:0] != 9'h14A) fail($sformatf("instruction 0101 shifted %h out of 0A5", shifted[8:0]));

    // Capture-DR straight to Exit1-DR keeps the captured bit for a shift through Exit2-DR
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift(5, 64'h13, shifted);
    if (shifted[4:0] != 5'h06)
      fail($sformatf("BYPASS from Capture-DR through Exit1-DR shifted %h out of 13", shifted[4:0]));
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);

    // Select-IR to Test-Logic-Reset selects IDCODE again
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.scan_dr(32, 64'd0, shifted);
    check_idcode(shifted[31:0], "after Select-IR to Test-Logic-Reset");
    progress("TAP checked along the Update, Capture, Pause and Exit2 arcs");
  endtask

  // Cut a BIST run this many core cycles after kp_ready falls for its hold. The port A
  // engine of each entry SRAM has then made its last reads of ones. It steps about five
  // cycles more with the macro cut off before the partition's clock gate stops it, and
  // five more when the next request wakes it, which brings it into the closing reads of
  // zeros with ones still on the port. These must not count against the new run. The
  // window is 2,300 to 2,308 cycles.
  localparam int CUT_CYCLES = 2304;

  // BIST through the TAP in mid-band, then traffic again at the next frame.
  task automatic test_bist();
    string plan;
    int sessions;
    int request_row;
    int request_cycle;
    logic [31:0] accepted;
    logic [31:0] late;
    logic [3:0] captured;
    case_name = "one_right";
    load_case(case_name);
    plan = "-";
    void'($value$plusargs("fault=%s", plan));
    sessions = plan.len();
    u_watchdog.limit_us = (2 * (height + BLANK_LINES) + 6) * line_us() + 200.0 + 120.0 * sessions;
    start_up();
    u_pixels.blank_lines = SHORT_BLANKING;
    configure_case();

    // the bands of the first frame are abandoned
    expect_groups(1, 0, group_first.size() - 1);
    start_frames(2);
    u_jtag.load_ir(IR_BIST_CTRL, captured);
    u_jtag.prepare_dr_bit(1'b1);
    u_pixels.wait_position(0, 0, 64);
    offer_scan_band();
    u_keypoints.gap_cycles = 8;
    send_in_background(first_record_after(0), record_total - 1, 0);

    // request the BIST while band 1 arrives and band 0 is scanned
    while (!u_keypoints.band_transfers.exists(key(0, 1)) || u_keypoints.band_transfers[key(0, 1)] < 6)
      @(posedge clk_core);
    request_row = line_slot;
    request_cycle = core_cycle;
    bist_requested = 1'b1;
    u_jtag.update_paused_dr();
    repeat (16) @(posedge clk_core);
    hold_expected = 1'b1;
    progress($sformatf("BIST requested in row %0d after %0d records of band 1", request_row,
                       u_keypoints.band_transfers[key(0, 1)]));
    repeat (200) @(posedge clk_core);
    u_keypoints.abandon = 1'b1;
    wait_records_sent();
    u_keypoints.abandon = 1'b0;
    u_keypoints.gap_cycles = 0;
    check_status(1 << STATUS_TEST_HOLD, 1 << STATUS_TEST_HOLD | 1 << STATUS_IN_SYNC, "in the test hold");
    run_bist(plan[0], request_cycle);

    // further runs with the planned faults
    for (int s = 1; s < sessions; s++) begin
      u_jtag.load_ir(IR_BIST_CTRL, captured);
      u_jtag.prepare_dr_bit(1'b1);
      request_cycle = core_cycle;
      u_jtag.update_paused_dr();
      repeat (16) @(posedge clk_core);
      hold_expected = 1'b1;
      run_bist(plan[s], request_cycle);
    end

    // requests withdrawn in the partitions' quiet cycles and in their settle cycles
    withdraw_bist(1);
    withdraw_bist(2);

    // a TAP reset ends a run and the hold
    request_bist_hold();
    repeat (16) @(posedge clk_core);
    hold_expected = 1'b1;
    repeat (1000) @(posedge clk_core);
    check_status(1 << STATUS_TEST_HOLD, 1 << STATUS_TEST_HOLD, "in a BIST run");
    while (core_cycle < hold_cycle + CUT_CYCLES) @(posedge clk_core);
    hold_expected = 1'b0;
    reset_tap();
    progress($sformatf("BIST run ended by jtag_trst_n %0d cycles into the hold", CUT_CYCLES));

    // The engines step on from where the cut left them, each kept off its macro until its own
    // start reaches it, and the run must still pass.
    u_jtag.load_ir(IR_BIST_CTRL, captured);
    u_jtag.prepare_dr_bit(1'b1);
    request_cycle = core_cycle;
    u_jtag.update_paused_dr();
    repeat (16) @(posedge clk_core);
    hold_expected = 1'b1;
    progress("BIST requested again after the cut run");
    run_bist("-", request_cycle);

    // runs ended in port B's march by BIST_CTRL and by a TAP reset
    cut_in_port_b(1'b0);
    cut_in_port_b(1'b1);

    // the rest of the frame is discarded
    wait_frames_ended(1);
    check_lines_discarded(height - request_row - 1, height - request_row);

    // A record taken as the hold begins is dropped as late.
    read_register(REG_KP_ACCEPTED, accepted);
    read_register(REG_KP_DROPPED_LATE, late);
    if (accepted + late != u_keypoints.transfers)
      fail($sformatf("%0d records taken, %0d accepted and %0d dropped", u_keypoints.transfers, accepted, late));
    check_status((late != 0) << STATUS_DROP, 32'h0707, "before the next frame");
    progress($sformatf("%0d records accepted before the hold, %0d dropped", accepted, late));
    clear_counters();
    clear_status();
    send_in_background(0, record_total - 1, 1);
    settle();
    check_case_counters(1);
    check_status(1 << STATUS_IN_SYNC, 32'h0707, "after the next frame");
  endtask

  // Fill band 0 with two groups of lefts and 256 rights inside every left's window. Each
  // partition then scans 64 rights a group, four words each, and is still busy with band 0
  // when a BIST request made as band 1 arrives reaches it, so its res_busy falls inside the hold.
  task automatic offer_scan_band();
    bit taken;
    int taken_count;
    taken_count = 0;
    for (int i = 0; i < 2 * comparators; i++) begin
      u_keypoints.offer({10'd0, 1'b0, 10'd1, 11'(700 + i), {8{32'(i * 32'h9E37_79B9)}}}, 64, taken);
      taken_count += taken;
    end
    for (int i = 0; i < 256; i++) begin
      u_keypoints.offer({10'd0, 1'b1, 10'd2, 11'(580 + i * 120 / 256), {8{32'(i * 32'h85EB_CA6B)}}}, 64, taken);
      taken_count += taken;
    end
    if (taken_count != 2 * comparators + 256) fail($sformatf("%0d records of the scan band taken", taken_count));
    progress($sformatf("band 0 filled with %0d lefts and 256 rights", 2 * comparators));
  endtask

  // Request the BIST and wait for kp_ready to fall as the hold begins.
  task automatic request_bist_hold();
    logic [3:0] captured;
    int waited;
    u_jtag.load_ir(IR_BIST_CTRL, captured);
    u_jtag.prepare_dr_bit(1'b1);
    hold_cycle = -1;
    u_jtag.update_paused_dr();
    waited = 0;
    while (hold_cycle < 0 && waited < 64) begin
      @(posedge clk_core);
      waited++;
    end
    if (hold_cycle < 0) fail("kp_ready did not fall for the test hold");
  endtask

  // Pulse jtag_trst_n from a quarter to three quarters of a core period after the edge just
  // taken, because the cycle of the hold in which it acts is counted on the core clock.
  task automatic reset_tap();
    #(0.25 * u_clocks.core_period_ps * 1ps);
    u_jtag.trst_n = 1'b0;
    #(0.5 * u_clocks.core_period_ps * 1ps);
    u_jtag.trst_n = 1'b1;
    u_jtag.reset_by_tms();
    repeat (16) @(posedge clk_core);
    check_status(0, 1 << STATUS_TEST_HOLD | 1 << STATUS_IN_SYNC, "after a TAP reset in a BIST request");
  endtask

  // Withdraw a request by a TAP reset the given number of core cycles into its hold.
  task automatic withdraw_bist(int cycles);
    request_bist_hold();
    while (core_cycle < hold_cycle + cycles) @(posedge clk_core);
    reset_tap();
    progress($sformatf("BIST request withdrawn %0d cycles into the hold", cycles));
  endtask

  // A BIST run must report done within this many core cycles of its Update-DR.
  localparam int BIST_CYCLES = 5300;

  // core cycles from request to done of the last full run
  int full_run_cycles = 0;

  // Poll BIST_STATUS until the run ends, check it, and withdraw the request. Near the end
  // only the done bit is shifted, which sees the end within about 30 cycles.
  task automatic run_bist(byte fault, int request_cycle);
    logic [63:0] status;
    logic [3:0] captured;
    logic [MACROS-1:0] fails_wanted;
    int polls;
    int done_cycle;
    fails_wanted = '0;
    if (fault == "a") fails_wanted[FAULT_MACRO] = 1'b1;
    if (fault == "b") fails_wanted = ENTRY_MACROS;
    u_watchdog.phase = "BIST";
    u_jtag.load_ir(IR_BIST_STATUS, captured);
    polls = 0;
    do begin
      if (core_cycle - request_cycle < BIST_CYCLES - 500) begin
        repeat (50) @(posedge clk_core);
        done_cycle = core_cycle;
        u_jtag.scan_dr(BIST_STATUS_BITS, 64'd0, status);
        if (!status[0] && status[40:0] != 0) fail($sformatf("BIST_STATUS %h before the run ended", status[40:0]));
      end else begin
        done_cycle = core_cycle;
        u_jtag.scan_dr(1, 64'd0, status);
      end
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0]) fail("BIST did not end");
    u_jtag.scan_dr(BIST_STATUS_BITS, 64'd0, status);
    if (status[20:1] != {MACROS{1'b1}}) fail($sformatf("BIST done bits %h", status[20:1]));
    if (status[40:21] != fails_wanted)
      fail($sformatf("BIST fail bits %h, expected %h (fault plan %c)", status[40:21], fails_wanted, fault));
    if (done_cycle - request_cycle > BIST_CYCLES)
      fail($sformatf("BIST took %0d core cycles from its request, more than %0d", done_cycle - request_cycle,
                     BIST_CYCLES));
    progress($sformatf("BIST ended within %0d core cycles of the request: done %h, fail %h",
                       done_cycle - request_cycle, status[20:1], status[40:21]));
    full_run_cycles = done_cycle - request_cycle;

    // end the run and the hold
    u_jtag.load_ir(IR_BIST_CTRL, captured);
    u_jtag.prepare_dr_bit(1'b0);
    hold_expected = 1'b0;
    u_jtag.update_paused_dr();
    repeat (16) @(posedge clk_core);
    check_status(0, 1 << STATUS_TEST_HOLD | 1 << STATUS_IN_SYNC, "after the BIST");
  endtask

  // Cut a run this many core cycles after kp_ready falls for its hold. Port A of the entry
  // SRAMs starts 9 cycles into the hold, and its March C- of 256 words takes 2,560 cycles, so
  // port B marches from cycle 2,573 to 5,134. The cut falls 1,100 cycles into port B's march
  // and leaves its engine about 1,400 cycles of the march to step through after the next
  // request wakes it, while port A marches the same macro again.
  localparam int PORT_B_CUT_CYCLES = 3700;

  // End a run in port B's march by loading BIST_CTRL with 0 or by pulsing jtag_trst_n, then
  // run the BIST again.
  task automatic cut_in_port_b(bit tap_reset);
    logic [3:0] captured;
    int request_cycle;
    string cause;
    cause = tap_reset ? "jtag_trst_n" : "BIST_CTRL 0";

    // check the cut against a full run, whose second half is port B's march
    if (full_run_cycles == 0) fail("no full BIST run to place the cut in port B's march");
    else if (PORT_B_CUT_CYCLES < full_run_cycles / 2 || PORT_B_CUT_CYCLES > full_run_cycles)
      fail($sformatf("cut at %0d cycles outside port B's march in a run of %0d cycles", PORT_B_CUT_CYCLES,
                     full_run_cycles));

    // start the run and cut it
    request_bist_hold();
    repeat (16) @(posedge clk_core);
    hold_expected = 1'b1;
    if (tap_reset) begin
      while (core_cycle < hold_cycle + PORT_B_CUT_CYCLES) @(posedge clk_core);
      hold_expected = 1'b0;
      reset_tap();
    end else begin
      u_jtag.load_ir(IR_BIST_CTRL, captured);
      u_jtag.prepare_dr_bit(1'b0);
      while (core_cycle < hold_cycle + PORT_B_CUT_CYCLES) @(posedge clk_core);
      hold_expected = 1'b0;
      u_jtag.update_paused_dr();
      repeat (16) @(posedge clk_core);
      check_status(0, 1 << STATUS_TEST_HOLD | 1 << STATUS_IN_SYNC, "after BIST_CTRL 0 in a BIST run");
    end
    progress($sformatf("BIST run ended by %s %0d cycles into the hold, in port B's march", cause,
                       PORT_B_CUT_CYCLES));

    // request a new run, which must pass
    u_jtag.load_ir(IR_BIST_CTRL, captured);
    u_jtag.prepare_dr_bit(1'b1);
    request_cycle = core_cycle;
    u_jtag.update_paused_dr();
    repeat (16) @(posedge clk_core);
    hold_expected = 1'b1;
    progress($sformatf("BIST requested again after the run ended by %s", cause));
    run_bist("-", request_cycle);
  endtask

  // ---------------------------------------------------------------------------------------------
  // error responses and revision

  localparam int MAP_WORDS = REG_FRAMES / 4 + 1;

  // addresses outside the map: both ends, and each address bit above the map set alone
  localparam logic [11:0] UNMAPPED[9] = '{12'h044, 12'h048, 12'h07C, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
                                          12'hFFC};

  logic [31:0] map_values[MAP_WORDS];

  // Read an address and check its response and data.
  task automatic expect_read(logic [11:0] address, logic [31:0] want, logic [1:0] want_response, string name);
    logic [31:0] data;
    logic [1:0] response;
    u_axil.read_access(address, data, response);
    if (response != want_response)
      fail($sformatf("%s: read of %h answered %b, expected %b", name, address, response, want_response));
    if (data != want) fail($sformatf("%s: read of %h returned %h, expected %h", name, address, data, want));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [1:0] want_response, string name);
    logic [1:0] response;
    u_axil.write_access(address, data, 4'hF, response);
    if (response != want_response)
      fail($sformatf("%s: write to %h answered %b, expected %b", name, address, response, want_response));
  endtask

  // Check the answers to a read and a write that went together.
  function automatic void check_answers(string name, logic [31:0] data, logic [1:0] read_response,
                                        logic [1:0] write_response, logic [31:0] want,
                                        logic [1:0] want_read_response, logic [1:0] want_write_response);
    if (read_response != want_read_response)
      fail($sformatf("%s: read answered %b, expected %b", name, read_response, want_read_response));
    if (data != want) fail($sformatf("%s: read returned %h, expected %h", name, data, want));
    if (write_response != want_write_response)
      fail($sformatf("%s: write answered %b, expected %b", name, write_response, want_write_response));
  endfunction

  // Keep the value of every mapped register, and later check that none has changed.
  task automatic save_map();
    for (int word = 0; word < MAP_WORDS; word++) u_axil.read(12'(4 * word), map_values[word]);
  endtask

  task automatic check_map(string after);
    logic [31:0] data;
    for (int word = 0; word < MAP_WORDS; word++) begin
      u_axil.read(12'(4 * word), data);
      if (data != map_values[word])
        fail($sformatf("register %h reads %h after %s, %h before", 12'(4 * word), data, after, map_values[word]));
    end
  endtask

  // SLVERR outside the register map and the ID and IDCODE under test. Run alone, or after
  // another run with +register_errors, it needs no frame and no case.
  task automatic test_register_errors();
    logic [31:0] data;
    logic [31:0] ratio;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [63:0] shifted;
    logic [3:0] captured;
    int release_cycle;
    string partner;
    bit taken;
    u_watchdog.limit_us = now_us() + 300.0;
    u_watchdog.phase = "register errors";

    // read ID, and write to it
    expect_read(REG_ID, id_value(), RESP_OKAY, "ID");
    expect_write(REG_ID, 32'd0, RESP_OKAY, "ID");
    expect_read(REG_ID, id_value(), RESP_OKAY, "ID after a write");
    progress("ID checked before and after a write");

    // read every mapped register, and write the read-only and cleared-by-write ones
    for (int word = 0; word < MAP_WORDS; word++) begin
      u_axil.read_access(12'(4 * word), data, read_response);
      if (read_response != RESP_OKAY) fail($sformatf("mapped read of %h answered %b", 12'(4 * word), read_response));
    end
    expect_write(REG_COMPARATORS, 32'hFFFF_FFFF, RESP_OKAY, "COMPARATORS");
    expect_write(REG_STATUS, 32'd0, RESP_OKAY, "STATUS");
    expect_write(REG_FRAMES, 32'hFFFF_FFFF, RESP_OKAY, "FRAMES");
    expect_read(REG_FRAMES, 32'd0, RESP_OKAY, "FRAMES after its clear");
    progress($sformatf("responses of the %0d mapped registers checked", MAP_WORDS));

    // move the settings from reset and drop a record, so that a stray write would show
    write_register(REG_DISP_WINDOW, 32'h0123_0045);
    write_register(REG_RATIO, 32'h96);
    write_register(REG_FRAME_HEIGHT, 32'd9);
    write_register(REG_IRQ_ENABLE, 32'd4);
    u_keypoints.offer({10'd0, 1'b0, 10'd1, 11'd2047, 256'd0}, 64, taken);
    if (!taken) fail("out-of-range record not taken");
    repeat (8) @(posedge clk_axil);
    save_map();
    if (map_values[REG_KP_DROPPED_RANGE / 4] == 0 || !map_values[REG_STATUS / 4][STATUS_DROP])
      fail("the out-of-range record set no counter or STATUS.DROP");

    // access unmapped addresses beside the last mapped register, in every write order
    for (int order = 0; order < 3; order++) begin
      u_axil.write_order = order;
      foreach (UNMAPPED[i]) begin
        expect_write(UNMAPPED[i], order == 1 ? 32'd0 : 32'hFFFF_FFFF, RESP_SLVERR,
                     $sformatf("unmapped, write order %0d", order));
        expect_read(UNMAPPED[i], 32'd0, RESP_SLVERR, "unmapped");
        expect_read(REG_FRAMES, map_values[REG_FRAMES / 4], RESP_OKAY, "FRAMES after an unmapped read");
      end
      expect_write(REG_FRAMES, 32'd0, RESP_OKAY, "FRAMES");
    end
    u_axil.write_order = 0;

    // hold the ready low with the address bus moved on
    u_axil.ready_delay = 3;
    expect_write(12'h044, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped with bready low");
    expect_read(12'h044, 32'd0, RESP_SLVERR, "unmapped with rready low");
    expect_write(REG_FRAMES, 32'd0, RESP_OKAY, "FRAMES with bready low");
    expect_read(REG_FRAMES, map_values[REG_FRAMES / 4], RESP_OKAY, "FRAMES with rready low");
    expect_write(12'hFFC, 32'hFFFF_FFFF, RESP_SLVERR, "unmapped with bready low");
    expect_read(12'hFFC, 32'd0, RESP_SLVERR, "unmapped with rready low");
    u_axil.ready_delay = 0;
    check_map("unmapped writes");
    progress($sformatf("%0d unmapped addresses from 044 to FFC checked beside FRAMES, no register changed",
                       $size(UNMAPPED)));

    // take a read and a write in one cycle, one of them outside the map
    ratio = map_values[REG_RATIO / 4];
    for (int with_data = 1; with_data >= 0; with_data--) begin
      ratio = ratio ^ 32'hFF;
      if (with_data) partner = "data";
      else partner = "address";
      u_axil.read_beside_write(12'h044, REG_RATIO, ratio, with_data, data, read_response, write_response);
      check_answers({"unmapped read taken with a RATIO write's ", partner}, data, read_response, write_response,
                    32'd0, RESP_SLVERR, RESP_OKAY);
      expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO written beside an unmapped read");
      u_axil.read_beside_write(REG_RATIO, 12'hFFC, ~ratio, with_data, data, read_response, write_response);
      check_answers({"RATIO read taken with an unmapped write's ", partner}, data, read_response, write_response,
                    ratio, RESP_OKAY, RESP_SLVERR);
      expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO after an unmapped write beside its read");
      progress({"read and write taken with the write's ", partner, " checked, each of them unmapped in turn"});
    end

    // present unmapped accesses in the first cycle after a register reset, after mapped ones
    u_axil.write(REG_RATIO, ratio);
    u_axil.read(REG_RATIO, data);
    pulse_register_reset();
    release_cycle = u_axil.cycle;
    fork
      u_axil.write_access(12'hFFC, 32'hFFFF_FFFF, 4'hF, write_response);
      u_axil.read_access(12'h044, data, read_response);
    join
    check_answers("unmapped accesses after the register reset", data, read_response, write_response, 32'd0,
                  RESP_SLVERR, RESP_SLVERR);
    expect_read(REG_RATIO, RATIO_RESET, RESP_OKAY, "RATIO after the register reset");
    progress($sformatf("unmapped read and write from the first cycle after rst_axil_n checked, taken %0d cycles on",
                       u_axil.read_accept_cycle - release_cycle));

    // present mapped ones after unmapped ones
    u_axil.write(12'h044, 32'hFFFF_FFFF);
    u_axil.read(12'h044, data);
    pulse_register_reset();
    fork
      u_axil.write_access(REG_RATIO, ratio, 4'hF, write_response);
      u_axil.read_access(REG_ID, data, read_response);
    join
    check_answers("mapped accesses after the register reset", data, read_response, write_response, id_value(),
                  RESP_OKAY, RESP_OKAY);
    expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO written in the first cycle after the register reset");
    progress("mapped read and write presented in the first cycle after rst_axil_n checked");

    // access the registers while rst_core_n alone is low
    u_clocks.after_core_edge(0.25);
    rst_core_n = 1'b0;
    fork
      u_axil.write_access(12'h044, 32'hFFFF_FFFF, 4'hF, write_response);
      u_axil.read_access(12'hFFC, data, read_response);
    join
    check_answers("unmapped accesses in the core reset", data, read_response, write_response, 32'd0, RESP_SLVERR,
                  RESP_SLVERR);
    expect_read(REG_ID, id_value(), RESP_OKAY, "ID in the core reset");
    expect_read(REG_RATIO, ratio, RESP_OKAY, "RATIO in the core reset");
    expect_read(REG_KP_DROPPED_RANGE, 32'd0, RESP_OKAY, "KP_DROPPED_RANGE in the core reset");
    u_clocks.after_core_edge(0.25);
    rst_core_n = 1'b1;
    progress("unmapped and mapped accesses checked while rst_core_n alone was low");

    // Select IDCODE by TRST alone. The pulse sits between a falling and a rising TCK edge, so
    // that no falling edge in Test-Logic-Reset selects the IDCODE instead.
    u_jtag.load_ir(IR_BYPASS, captured);
    u_jtag.scan_dr(9, 64'h0A5, shifted);
    if (shifted[8:0] != 9'h14A) fail($sformatf("BYPASS shifted %h out of 0A5 before the TAP reset", shifted[8:0]));
    u_jtag.pulse_reset();
    u_jtag.scan_dr(32, 64'd0, shifted);
    check_idcode(shifted[31:0], "after jtag_trst_n");
    progress($sformatf("IDCODE %h after jtag_trst_n", shifted[31:0]));

    // select IDCODE by Test-Logic-Reset, entered with TMS high
    u_jtag.load_ir(IR_BYPASS, captured);
    u_jtag.scan_dr(9, 64'h0A5, shifted);
    if (shifted[8:0] != 9'h14A) fail($sformatf("BYPASS shifted %h out of 0A5 before Test-Logic-Reset", shifted[8:0]));
    u_jtag.reset_by_tms();
    u_jtag.scan_dr(32, 64'd0, shifted);
    check_idcode(shifted[31:0], "after Test-Logic-Reset by TMS");
    progress($sformatf("IDCODE %h after Test-Logic-Reset by TMS", shifted[31:0]));
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    progress({"test ", test_name});

    // take the revision under test, the current release's by default
    void'($value$plusargs("revision=%d", revision));
    void'($value$plusargs("idcode_version=%d", idcode_version));
    if (revision < 0 || revision > 15 || idcode_version < 0 || idcode_version > 15) begin
      fail($sformatf("revision %0d or IDCODE version %0d does not fit in four bits", revision, idcode_version));
      $finish;
    end
    progress($sformatf("expecting ID %h and IDCODE %h", id_value(), idcode_value()));
    case (test_name)
      "workload": test_workload();
      "partial": test_case(30);
      "idle": test_idle();
      "backpressure": test_backpressure();
      "frame_boundary": test_frame_boundary();
      "one_right": test_one_right();
      "drops": begin
        test_case(20);
        check_interrupt(STATUS_DROP, "DROP");
      end
      "window_ratio": test_window_ratio();
      "reset_core": test_reset_core();
      "reset_pix": test_reset_pix();
      "reset_axil_tap": test_reset_axil_tap();
      "bist": test_bist();
      "register_errors": begin
        start_up();
        test_register_errors();
      end
      default: begin
        if (file_present({"tests/cases/", case_name, "/params.hex"})) test_case(0);
        else fail({"unknown test ", test_name});
      end
    endcase

    // The sign-off takes twelve runs at most, so these cases also follow another run.
    if (test_name != "register_errors" && $test$plusargs("register_errors")) test_register_errors();
    finish_run();
  end

endmodule
