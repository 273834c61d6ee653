// Descriptor comparator
module smu_partition_comparator
  import smu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // descriptor load
  input  logic                   load,
  input  logic [1:0]             load_word,
  input  logic [63:0]            load_data,
  input  logic [10:0]            load_x,
  output logic [10:0]            x,

  // distance pipeline
  input  logic                   count_enable,
  input  logic [1:0]             count_word,
  input  logic [63:0]            right_word,
  input  logic                   sum_enable,
  input  logic                   sum_first,
  output logic [8:0]             distance,

  // keep-best
  input  logic                   clear,
  input  logic                   update,
  input  logic [5:0]             candidate,
  output logic [RESULT_BITS-1:0] result
);

  logic [3:0][63:0] descriptor;
  logic [63:0] difference;
  logic [3:0][4:0] slice_count;
  logic [6:0] word_count;
  logic [8:0] best_distance;
  logic [8:0] second_distance;
  logic [5:0] best_entry;

  // count the ones of a 16-bit slice as a balanced adder tree
  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // descriptor quarters
  for (genvar w = 0; w < 4; w++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (load && load_word == w) begin
        descriptor[w] <= load_data;
      end
    end
  end

  // position, sent with word 0
  always_ff @(posedge clk) begin
    if (load && load_word == 2'd0) begin
      x <= load_x;
    end
  end

  // count differing bits of the captured right word
  assign difference = right_word ^ descriptor[count_word];

  always_ff @(posedge clk) begin
    if (count_enable) begin
      for (int s = 0; s < 4; s++) begin
        slice_count[s] <= ones16(difference[16*s +: 16]);
      end
    end
  end

  // accumulate the four words of a candidate
  assign word_count = ({2'b00, slice_count[0]} + {2'b00, slice_count[1]})
                    + ({2'b00, slice_count[2]} + {2'b00, slice_count[3]});

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      distance <= (sum_first ? 9'd0 : distance) + {2'b00, word_count};
    end
  end

  // keep best and second best
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_distance <= DIST_NONE;
      second_distance <= DIST_NONE;
      best_entry <= '0;
    end else if (clear) begin
      best_distance <= DIST_NONE;
      second_distance <= DIST_NONE;
      best_entry <= '0;
    end else if (update) begin
      if (distance < best_distance) begin
        second_distance <= best_distance;
        best_distance <= distance;
        best_entry <= candidate;
      end else if (distance < second_distance) begin
        second_distance <= distance;
      end
    end
  end

  assign result = {best_entry, second_distance, best_distance};

endmodule
