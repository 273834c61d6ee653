// Keypoint record source
module smu_tb_keypoint_source
  import smu_tb_pkg::*;
(
  input  logic         clk_core,
  input  int           core_cycle,
  input  int           line_slot,
  input  int           column,
  input  int           frame_slots,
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

  // records first to last of the case, moved on by frame_offset frames
  int next_index = 0;
  int last_index = -1;
  int frame_offset = 0;
  int gap_left = 0;

  // a single record offered outside the case
  logic [287:0] extra_data = '0;
  bit extra_pending = 1'b0;
  bit extra_taken = 1'b0;
  int extra_cycles = 0;

  // what is on the port
  bit offering_extra = 1'b0;
  bit offering_job = 1'b0;
  int offered_frame = 0;
  int offered_band = 0;

  // transfers seen at the port
  int transfers = 0;
  int band_first_cycle[int];
  int band_transfers[int];
  // records of a band taken in the cycle after another record
  int band_followers[int];
  int last_transfer_cycle = -2;

  initial begin
    kp_valid = 1'b0;
    kp_data = '0;
  end

  function automatic int band_key(int frame, int band);
    return frame * 1024 + band;
  endfunction

  // tell whether the rows of a record have started
  function automatic bit released(int frame, int band);
    int row;
    int slot;
    row = 4 * ((band < height / 4) ? band : height / 4 - 1);
    slot = frame * frame_slots + row;
    if (early_band_zero && band == 0 && frame > 0) slot = (frame - 1) * frame_slots + height;
    return line_slot > slot || (line_slot == slot && column >= ROW_MARGIN);
  endfunction

  always @(posedge clk_core) begin
    logic [291:0] record;
    int frame;
    int band;

    // note a transfer, a timeout or an abandoned record
    if (kp_valid && kp_ready) begin
      transfers++;
      if (offering_extra) begin
        extra_taken = 1'b1;
        extra_pending = 1'b0;
      end else begin
        if (!band_first_cycle.exists(band_key(offered_frame, offered_band))) begin
          band_first_cycle[band_key(offered_frame, offered_band)] = core_cycle;
          band_transfers[band_key(offered_frame, offered_band)] = 0;
          band_followers[band_key(offered_frame, offered_band)] = 0;
        end
        band_transfers[band_key(offered_frame, offered_band)]++;
        if (core_cycle == last_transfer_cycle + 1) band_followers[band_key(offered_frame, offered_band)]++;
        gap_left = gap_cycles;
      end
      offering_job = 1'b0;
      last_transfer_cycle = core_cycle;
      kp_valid <= 1'b0;
    end else if (kp_valid && offering_extra) begin
      extra_cycles--;
      if (extra_cycles <= 0) begin
        extra_pending = 1'b0;
        kp_valid <= 1'b0;
      end
    end else if (kp_valid && abandon) begin
      offering_job = 1'b0;
      kp_valid <= 1'b0;
    end

    // offer the next record once the port is free
    if (!kp_valid || kp_ready) begin
      if (gap_left > 0) gap_left--;
      else if (extra_pending) begin
        offering_extra = 1'b1;
        kp_valid <= 1'b1;
        kp_data <= extra_data;
      end else if (!abandon && !pause && next_index <= last_index) begin
        record = records[next_index];
        frame = record_frame(record) + frame_offset;
        band = record_y(record) / 4;
        if (released(frame, band)) begin
          offering_extra = 1'b0;
          offering_job = 1'b1;
          offered_frame = frame;
          offered_band = band;
          kp_valid <= 1'b1;
          kp_data <= record[287:0];
          next_index++;
        end
      end
    end
    if (abandon) next_index = last_index + 1;
    busy = next_index <= last_index || offering_job;
  end

  // Queue records first to last of the case, moved on by the given number of frames.
  function automatic void send(int first, int last, int offset);
    next_index = first;
    last_index = last;
    frame_offset = offset;
    busy = first <= last;
  endfunction

  // Offer one record until it is taken or the time runs out, and return whether it was taken.
  task automatic offer(logic [287:0] data, int cycles, output bit taken);
    extra_data = data;
    extra_cycles = cycles;
    extra_taken = 1'b0;
    extra_pending = 1'b1;
    wait (!extra_pending);
    taken = extra_taken;
  endtask

endmodule
