// Match records and stream master
module smu_match_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_hold,
  input  logic        alloc_valid,
  input  logic        alloc_done,
  input  logic [10:0] alloc_x,
  input  logic [9:0]  alloc_y,
  input  logic [11:0] alloc_disparity,
  input  logic [8:0]  alloc_d1,
  input  logic [8:0]  alloc_d2,
  input  logic        alloc_last,
  input  logic        alloc_border,
  input  logic        alloc_overrun,
  input  logic        alloc_flush,
  output logic        record_space,
  output logic [1:0]  record_index,
  input  logic        late_overrun_valid,
  input  logic [1:0]  late_overrun_index,
  input  logic        fit_valid,
  input  logic [1:0]  fit_index,
  input  logic        fit_subpixel,
  input  logic [4:0]  fit_offset,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        ev_match_sent,
  output logic        ev_overrun_sent,
  output logic        busy
);

  localparam int RECORDS = 4;

  logic [RECORDS-1:0][10:0] entry_x;
  logic [RECORDS-1:0][9:0]  entry_y;
  logic [RECORDS-1:0][11:0] entry_disparity;
  logic [RECORDS-1:0][8:0]  entry_d1;
  logic [RECORDS-1:0][8:0]  entry_d2;
  logic [RECORDS-1:0]       entry_last;
  logic [RECORDS-1:0]       entry_border;
  logic [RECORDS-1:0]       entry_overrun;
  logic [RECORDS-1:0]       entry_flush;
  logic [RECORDS-1:0]       entry_subpixel;
  logic [RECORDS-1:0][4:0]  entry_offset;
  logic [RECORDS-1:0]       entry_done;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;
  logic [1:0]               head;
  logic                     load;
  logic                     head_subpixel;
  logic [15:0]              head_disparity;
  logic [63:0]              head_record;

  // records wait in order, completed out of the SAD in the same order
  assign record_index = write_pointer[1:0];
  assign record_space = (write_pointer - read_pointer) != 3'(RECORDS);
  assign head = read_pointer[1:0];

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_x[record_index] <= alloc_x;
      entry_y[record_index] <= alloc_y;
      entry_disparity[record_index] <= alloc_disparity;
      entry_d1[record_index] <= alloc_d1;
      entry_d2[record_index] <= alloc_d2;
      entry_last[record_index] <= alloc_last;
      entry_border[record_index] <= alloc_border;
      entry_flush[record_index] <= alloc_flush;
    end
    for (int i = 0; i < RECORDS; i++) begin
      if (alloc_valid && record_index == 2'(i)) begin
        entry_overrun[i] <= alloc_overrun;
        entry_subpixel[i] <= 1'b0;
        entry_offset[i] <= '0;
      end else begin
        if (late_overrun_valid && late_overrun_index == 2'(i)) begin
          entry_overrun[i] <= 1'b1;
        end
        if (fit_valid && fit_index == 2'(i)) begin
          entry_subpixel[i] <= fit_subpixel;
          entry_offset[i] <= fit_offset;
        end
      end
    end
  end

  // mark a record complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_done <= '0;
    end else if (test_hold) begin
      entry_done <= '0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (alloc_valid && record_index == 2'(i)) begin
          entry_done[i] <= alloc_done;
        end else if (fit_valid && fit_index == 2'(i)) begin
          entry_done[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (test_hold) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (alloc_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // build the record, an overrun found after the fit cancels the fraction
  assign head_subpixel = entry_subpixel[head] & ~entry_overrun[head];
  assign head_disparity = {entry_disparity[head], 4'b0000}
                        + (head_subpixel ? {{11{entry_offset[head][4]}}, entry_offset[head]} : 16'd0);
  assign head_record = {5'b00000, entry_flush[head], entry_overrun[head], entry_border[head], head_subpixel,
                        entry_d2[head], entry_d1[head], head_disparity, entry_y[head], entry_x[head]};

  // Load the output register only while it is empty, so that tready reaches
  // nothing but the valid flop and the event flops.
  assign load = ~m_axis_tvalid & (write_pointer != read_pointer) & entry_done[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      ev_match_sent <= 1'b0;
      ev_overrun_sent <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= head_record;
        m_axis_tlast <= entry_last[head];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      ev_match_sent <= m_axis_tvalid & m_axis_tready;
      ev_overrun_sent <= m_axis_tvalid & m_axis_tready & m_axis_tdata[57];
    end
  end

  assign busy = (write_pointer != read_pointer) | m_axis_tvalid;

endmodule
