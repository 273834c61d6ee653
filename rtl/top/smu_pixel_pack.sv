// Pixel word packer
module smu_pixel_pack
  import smu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [7:0]  pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        word_valid,
  output logic        word_sof,
  output logic        word_eol,
  output logic [63:0] word_pixels
);

  logic [10:0]     column;
  logic [6:0][7:0] held;
  logic            held_sof;
  logic [10:0]     position;
  logic            in_line;
  logic [2:0]      lane;

  // restart the word at column 0 on a start of frame
  assign position = pix_sof ? 11'd0 : column;
  assign in_line = position < 11'(IMAGE_WIDTH);
  assign lane = position[2:0];

  // close the word at lane 7 or at the end of the line
  assign word_valid = pix_valid & ((in_line & (lane == 3'd7)) | pix_eol);
  assign word_sof = pix_sof | held_sof;
  assign word_eol = pix_eol;

  // assemble the word, unfilled lanes zero
  always_comb begin
    word_pixels = '0;
    if (in_line) begin
      for (int i = 0; i < 7; i++) begin
        if (3'(i) < lane) begin
          word_pixels[8*i +: 8] = held[i];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (3'(i) == lane) begin
          word_pixels[8*i +: 8] = pix_data;
        end
      end
    end
  end

  // count columns, saturating past the line width
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      held_sof <= 1'b0;
    end else if (pix_valid) begin
      if (pix_eol) begin
        column <= '0;
      end else if (in_line) begin
        column <= position + 11'd1;
      end
      held_sof <= word_sof & ~word_valid;
    end
  end

  // hold lanes 0 to 6 of the open word
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      if (pix_valid && in_line && lane == 3'(i)) begin
        held[i] <= pix_data;
      end
    end
  end

endmodule
