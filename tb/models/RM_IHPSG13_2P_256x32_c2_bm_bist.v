// Two-port 256x32 SRAM model with a BIST read fault
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [7:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [7:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;
  input B_CLK;
  input B_MEN;
  input B_WEN;
  input B_REN;
  input [7:0] B_ADDR;
  input [31:0] B_DIN;
  input B_DLY;
  output [31:0] B_DOUT;
  input [31:0] B_BM;
  input B_BIST_CLK;
  input B_BIST_EN;
  input B_BIST_MEN;
  input B_BIST_WEN;
  input B_BIST_REN;
  input [7:0] B_BIST_ADDR;
  input [31:0] B_BIST_DIN;
  input [31:0] B_BIST_BM;

  // A bit that reads as zero through a faulty port while BIST_EN is high.
  localparam FAULT_BIT = 17;

  reg [31:0] memory [0:255];
  reg [31:0] a_read_data;
  reg [31:0] b_read_data;

  // BIST pin selection
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // Fault plan: +fault=LETTERS gives one letter a BIST session, a for port A of the
  // first partition, b for port B of every partition, any other letter for none.
  reg [8*16-1:0] fault_plan;
  reg fault_here;
  reg bist_en_before;
  integer session;
  integer plan_length;
  reg [7:0] session_letter;
  reg a_faulty;
  reg b_faulty;

  // A session starts where BIST_EN was sampled low and then high. The first sample counts
  // as high, so that a random start before the reset can't open a session.
  initial begin
    fault_plan = 0;
    fault_here = 0;
    bist_en_before = 1;
    session = 0;
    plan_length = 0;
    session_letter = 0;
    a_faulty = 0;
    b_faulty = 0;
    if ($value$plusargs("fault=%s", fault_plan)) begin
      fault_here = in_first_partition(0);
      while (plan_length < 16 && fault_plan[8*plan_length +: 8] != 0) plan_length = plan_length + 1;
    end
  end

  // tell whether this instance sits under u_partition_0
  function in_first_partition(input integer unused);
    reg [8*256-1:0] path;
    integer i;
    begin
      path = 0;
      $sformat(path, "%m");
      in_first_partition = 0;
      for (i = 0; i < 256 - 13; i = i + 1)
        if (path[8*i +: 8*13] == "u_partition_0") in_first_partition = 1;
    end
  endfunction

  // count BIST sessions and pick the port that fails in this one
  always @(posedge A_CLK) begin
    if (A_BIST_EN && !bist_en_before) begin
      session = session + 1;
      session_letter = (session <= plan_length) ? fault_plan[8*(plan_length-session) +: 8] : 8'h2D;
      a_faulty <= fault_here && session_letter == "a";
      b_faulty <= fault_plan != 0 && session_letter == "b";
    end else if (!A_BIST_EN) begin
      a_faulty <= 0;
      b_faulty <= 0;
    end
    bist_en_before <= A_BIST_EN;
  end

  // port A
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read) a_read_data <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_enable && a_read) begin
      a_read_data <= memory[a_address];
      if (A_BIST_EN && a_faulty) a_read_data[FAULT_BIT] <= 1'b0;
    end
  end

  // port B
  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read) b_read_data <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_enable && b_read) begin
      b_read_data <= memory[b_address];
      if (B_BIST_EN && b_faulty) b_read_data[FAULT_BIT] <= 1'b0;
    end
  end

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

endmodule
