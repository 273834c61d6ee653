// JTAG driver
module smu_tb_jtag (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n,
  output logic clock_request
);

  localparam int TCK_PERIOD_PS = 40000;

  // TCK runs while steps are taken and for a few cycles after
  bit stepping = 1'b0;
  int quiet_cycles = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  end

  always @(posedge tck) quiet_cycles <= stepping ? 0 : (quiet_cycles < 4 ? quiet_cycles + 1 : 4);
  assign clock_request = stepping || quiet_cycles < 4;

  // Drive on the falling edge and sample on the rising edge, where the TAP moves.
  task automatic step(bit mode_select, bit data_in, output bit data_out);
    stepping = 1'b1;
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    stepping = 1'b0;
  endtask

  task automatic idle_cycles(int cycles);
    bit unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // go to Run-Test/Idle through Test-Logic-Reset
  task automatic reset_by_tms();
    bit unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // shift from Shift-IR or Shift-DR, leaving in Exit1
  task automatic shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // load an instruction from Run-Test/Idle and return the captured bits
  task automatic load_ir(logic [3:0] code, output logic [3:0] captured);
    bit unused;
    logic [63:0] shifted;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift(4, {60'd0, code}, shifted);
    captured = shifted[3:0];
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // scan a data register from Run-Test/Idle
  task automatic scan_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift(length, data_in, data_out);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift a one-bit value and wait in Pause-DR, so that a later update lands within two TCK cycles.
  task automatic prepare_dr_bit(bit value);
    bit unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, value, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // leave Pause-DR through Update-DR to Run-Test/Idle
  task automatic update_paused_dr();
    bit unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Release the TAP reset between a falling and the next rising edge.
  task automatic release_reset();
    stepping = 1'b1;
    @(negedge tck);
    #(TCK_PERIOD_PS / 4 * 1ps);
    trst_n = 1'b1;
    @(posedge tck);
    stepping = 1'b0;
  endtask

  // Pulse the TAP reset between a falling and the next rising edge, with TMS already low, so
  // that no edge falls in Test-Logic-Reset and the rising edge goes to Run-Test/Idle. The
  // instruction is then the one that the reset alone has selected.
  task automatic pulse_reset();
    stepping = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    #(TCK_PERIOD_PS / 8 * 1ps);
    trst_n = 1'b0;
    #(TCK_PERIOD_PS / 4 * 1ps);
    trst_n = 1'b1;
    @(posedge tck);
    stepping = 1'b0;
  endtask

endmodule
