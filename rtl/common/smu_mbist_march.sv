// March C- engine
module smu_mbist_march #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,
  output logic                 fail,
  output logic                 mem_men,
  output logic                 mem_wen,
  output logic                 mem_ren,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [DATA_BITS-1:0] mem_din,
  input  logic [DATA_BITS-1:0] mem_dout
);

  // march elements
  typedef enum logic [2:0] {
    UP_W0     = 3'd0,
    UP_R0W1   = 3'd1,
    UP_R1W0   = 3'd2,
    DOWN_R0W1 = 3'd3,
    DOWN_R1W0 = 3'd4,
    UP_R0     = 3'd5
  } element_t;

  localparam logic [ADDR_BITS-1:0] ADDR_FIRST = '0;
  localparam logic [ADDR_BITS-1:0] ADDR_LAST = '1;

  element_t element;
  logic second_op;
  logic running;
  logic write_value;
  logic check_pending;
  logic check_value;

  element_t next_element;
  logic next_second_op;
  logic next_running;
  logic [ADDR_BITS-1:0] next_addr;
  logic next_write;
  logic next_value;
  logic element_end;
  logic read_error;

  // step through the current element
  always_comb begin
    next_element = element;
    next_second_op = 1'b0;
    next_running = running;
    next_addr = mem_addr;
    element_end = 1'b0;

    if (element == UP_W0 || element == UP_R0) begin
      element_end = mem_addr == ADDR_LAST;
    end else if (!second_op) begin
      next_second_op = 1'b1;
    end else if (element == DOWN_R0W1 || element == DOWN_R1W0) begin
      element_end = mem_addr == ADDR_FIRST;
    end else begin
      element_end = mem_addr == ADDR_LAST;
    end

    // advance the address or start the next element
    if (element_end) begin
      case (element)
        UP_W0: begin
          next_element = UP_R0W1;
          next_addr = ADDR_FIRST;
        end
        UP_R0W1: begin
          next_element = UP_R1W0;
          next_addr = ADDR_FIRST;
        end
        UP_R1W0: begin
          next_element = DOWN_R0W1;
          next_addr = ADDR_LAST;
        end
        DOWN_R0W1: begin
          next_element = DOWN_R1W0;
          next_addr = ADDR_LAST;
        end
        DOWN_R1W0: begin
          next_element = UP_R0;
          next_addr = ADDR_FIRST;
        end
        default: begin
          next_running = 1'b0;
        end
      endcase
    end else if (!next_second_op) begin
      if (element == DOWN_R0W1 || element == DOWN_R1W0) begin
        next_addr = mem_addr - 1'b1;
      end else begin
        next_addr = mem_addr + 1'b1;
      end
    end
  end

  // decode the operation of the next step
  always_comb begin
    next_write = 1'b0;
    next_value = 1'b0;
    case (next_element)
      UP_W0: begin
        next_write = 1'b1;
        next_value = 1'b0;
      end
      UP_R0W1, DOWN_R0W1: begin
        next_write = next_second_op;
        next_value = next_second_op;
      end
      UP_R1W0, DOWN_R1W0: begin
        next_write = next_second_op;
        next_value = !next_second_op;
      end
      default: begin
        next_write = 1'b0;
        next_value = 1'b0;
      end
    endcase
  end

  // sequence and memory controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= UP_W0;
      second_op <= 1'b0;
      running <= 1'b0;
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
      write_value <= 1'b0;
    end else if (start) begin
      element <= UP_W0;
      second_op <= 1'b0;
      running <= 1'b1;
      mem_men <= 1'b1;
      mem_wen <= 1'b1;
      mem_ren <= 1'b0;
      mem_addr <= ADDR_FIRST;
      write_value <= 1'b0;
    end else if (running) begin
      element <= next_element;
      second_op <= next_second_op;
      running <= next_running;
      mem_men <= next_running;
      mem_wen <= next_running & next_write;
      mem_ren <= next_running & !next_write;
      mem_addr <= next_addr;
      write_value <= next_value;
    end
  end

  assign mem_din = {DATA_BITS{write_value}};

  // Capture the macro output in a flop before the compare, because the read
  // leaves too little of the period for a 64-bit reduction behind it.
  logic [DATA_BITS-1:0] read_data;
  logic compare_pending;
  logic compare_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
      compare_pending <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      check_pending <= mem_men & mem_ren & !start;
      compare_pending <= check_pending & !start;
      compare_value <= check_value;
      if (mem_men & mem_ren) begin
        check_value <= write_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_pending) begin
      read_data <= mem_dout;
    end
  end

  assign read_error = compare_value ? !(&read_data) : (|read_data);

  // flag the result with the last compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (compare_pending && read_error) begin
        fail <= 1'b1;
      end
      if (compare_pending && !check_pending && !running) begin
        done <= 1'b1;
      end
    end
  end

endmodule
