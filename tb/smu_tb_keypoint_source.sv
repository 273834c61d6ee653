// Keypoint record source
module smu_tb_keypoint_source
  import smu_tb_pkg::*;
(
  input  logic         clk_core,
  input  int           core_cycle,
  input  int           line_slot,
  input  int           column,
  output logic         kp_valid,
  input  logic         kp_ready,
  output logic [287:0] kp_data
);

  // Records of band B are offered once row 4B of their frame has run this many
  // pixels, which leaves the pixel FIFO time to carry the row start into the core.
  localparam int ROW_MARGIN = 64;

  int height = 0;
  bit early_band_zero = 1'b0;
  int gap_cycles = 0;

  // sequence control from the test
  bit pause = 1'b0;
  bit abandon = 1'b0;
  bit busy = 1'b0;

  // transfers seen at the port
  int transfers = 0;
  int band_first_cycle[int];
  int band_last_cycle[int];
  int band_transfers[int];

  initial begin
    kp_valid = 1'b0;
    kp_data = '0;
  end

  function automatic int band_key(int frame, int band);
    return frame * 1024 + band;
  endfunction

  // first line slot and pixel at which a record may be offered
  function automatic int release_slot(int frame, int band);
    int row;
    row = 4 * ((band < height / 4) ? band : height / 4 - 1);
    if (early_band_zero && band == 0 && frame > 0) return (frame - 1) * (height + BLANK_LINES) + height;
    return frame * (height + BLANK_LINES) + row;
  endfunction

  // wait for the next core edge and step off it before driving
  task automatic next_cycle();
    @(posedge clk_core);
    #1ns;
  endtask

  // Send records first to last of the case, moved on by frame_offset frames.
  task automatic send(int first, int last, int frame_offset);
    int frame;
    int band;
    int slot;
    int taken_cycle;
    bit taken;
    logic [291:0] record;
    busy = 1'b1;
    for (int index = first; index <= last && !abandon; index++) begin
      record = records[index];
      frame = record_frame(record) + frame_offset;
      band = record_y(record) / 4;
      slot = release_slot(frame, band);

      // wait for the record's rows
      while (!abandon && (pause || line_slot < slot || (line_slot == slot && column < ROW_MARGIN))) next_cycle();
      if (abandon) break;

      // offer it until taken
      kp_valid = 1'b1;
      kp_data = record[287:0];
      do begin
        @(posedge clk_core);
        taken = kp_ready;
        taken_cycle = core_cycle;
        #1ns;
      end while (!taken && !abandon);
      kp_valid = 1'b0;
      if (taken) begin
        transfers++;
        if (!band_first_cycle.exists(band_key(frame, band))) begin
          band_first_cycle[band_key(frame, band)] = taken_cycle;
          band_transfers[band_key(frame, band)] = 0;
        end
        band_last_cycle[band_key(frame, band)] = taken_cycle;
        band_transfers[band_key(frame, band)]++;
      end

      // leave idle cycles between records when asked
      repeat (gap_cycles) next_cycle();
    end
    kp_valid = 1'b0;
    busy = 1'b0;
  endtask

  // Offer one record until it is taken or the time runs out, and return whether it was taken.
  task automatic offer(logic [287:0] data, int cycles, output bit taken);
    taken = 1'b0;
    next_cycle();
    kp_valid = 1'b1;
    kp_data = data;
    repeat (cycles) begin
      @(posedge clk_core);
      taken = kp_ready;
      #1ns;
      if (taken) begin
        transfers++;
        break;
      end
    end
    kp_valid = 1'b0;
  endtask

endmodule
