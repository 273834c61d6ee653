// Power activity window
`timescale 1ns / 1ps

module smu_power_window;

  // one band time from the start of row 8 of frame 0, while band 1 is matched and band 2 loaded
  localparam int FIRST_SLOT = 8;
  localparam int BAND_ROWS = 4;

  int keypoints;
  int match_records;

  initial begin
    wait (smu_tb.u_pixels.line_slot == FIRST_SLOT);
    keypoints = smu_tb.u_keypoints.transfers;
    match_records = smu_tb.u_checker.records_seen;
    $display("power: window opens at %0d ps, core cycle %0d", longint'($realtime / 1ps), smu_tb.core_cycle);

    wait (smu_tb.u_pixels.line_slot == FIRST_SLOT + BAND_ROWS);
    $display("power: window closes at %0d ps, core cycle %0d, %0d keypoints taken and %0d match records checked in it",
             longint'($realtime / 1ps), smu_tb.core_cycle, smu_tb.u_keypoints.transfers - keypoints,
             smu_tb.u_checker.records_seen - match_records);
    $finish;
  end

endmodule
