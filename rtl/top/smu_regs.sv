// AXI4-Lite register file
module smu_regs (
  input  logic        clk,
  input  logic        rst_n,

  // byte offsets and data bits outside the fields are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic [11:0] s_axil_araddr,
  input  logic [31:0] s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  output logic [10:0] cfg_disp_min,
  output logic [10:0] cfg_disp_max,
  output logic [7:0]  cfg_ratio,
  output logic [6:0]  cfg_frame_height,

  input  logic [2:0]  status_sticky,
  input  logic [2:0]  status_state,
  input  logic [15:0] band_cycles_last,
  input  logic [15:0] band_cycles_max,
  input  logic [31:0] count_matches,
  input  logic [31:0] count_kp_accepted,
  input  logic [31:0] count_kp_dropped_range,
  input  logic [31:0] count_kp_dropped_late,
  input  logic [31:0] count_kp_dropped_full,
  input  logic [31:0] count_lines_discarded,
  input  logic [31:0] count_overruns,
  input  logic [31:0] count_frames,
  output logic [8:0]  clear_counter,
  output logic [2:0]  clear_status
);

  // word addresses
  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_COMPARATORS      = 10'h001;
  localparam logic [9:0] ADDR_DISP_WINDOW      = 10'h002;
  localparam logic [9:0] ADDR_RATIO            = 10'h003;
  localparam logic [9:0] ADDR_FRAME_HEIGHT     = 10'h004;
  localparam logic [9:0] ADDR_STATUS           = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE       = 10'h006;
  localparam logic [9:0] ADDR_BAND_CYCLES_LAST = 10'h007;
  localparam logic [9:0] ADDR_BAND_CYCLES_MAX  = 10'h008;
  localparam logic [9:0] ADDR_MATCHES          = 10'h009;
  localparam logic [9:0] ADDR_KP_ACCEPTED      = 10'h00A;
  localparam logic [9:0] ADDR_KP_DROPPED_RANGE = 10'h00B;
  localparam logic [9:0] ADDR_KP_DROPPED_LATE  = 10'h00C;
  localparam logic [9:0] ADDR_KP_DROPPED_FULL  = 10'h00D;
  localparam logic [9:0] ADDR_LINES_DISCARDED  = 10'h00E;
  localparam logic [9:0] ADDR_OVERRUNS         = 10'h00F;
  localparam logic [9:0] ADDR_FRAMES           = 10'h010;

  localparam logic [31:0] BLOCK_ID = 32'h534D_5532;
  localparam logic [6:0] FRAME_HEIGHT_MAX = 7'd80;

  logic active;
  logic aw_held;
  logic [2:0] irq_enable;

  logic aw_take;
  logic write_now;
  logic [9:0] write_addr;
  logic read_now;
  logic [31:0] read_value;
  logic read_unmapped;
  logic read_error;

  // hold off every transfer until the slave is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // Take the address first and the data in a later cycle. The ready outputs then
  // come from flops, because the port budgets leave no time for a path from valid.
  assign s_axil_awready = active & !aw_held & !s_axil_bvalid;
  assign s_axil_wready = active & aw_held & !s_axil_bvalid;
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign write_now = s_axil_wvalid & s_axil_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
    end else if (aw_take) begin
      aw_held <= 1'b1;
    end else if (write_now) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_addr <= s_axil_awaddr[11:2];
    end
  end

  // write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_now) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // An access outside the register map is answered with SLVERR. The address
  // register is not reset, so the response is gated with its valid.
  assign s_axil_bresp = {s_axil_bvalid & (write_addr > ADDR_FRAMES), 1'b0};

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_disp_min <= 11'd0;
      cfg_disp_max <= 11'd127;
      cfg_ratio <= 8'd204;
      cfg_frame_height <= 7'd80;
      irq_enable <= 3'd0;
    end else if (write_now) begin
      case (write_addr)
        ADDR_DISP_WINDOW: begin
          if (s_axil_wstrb[0]) cfg_disp_min[7:0] <= s_axil_wdata[7:0];
          if (s_axil_wstrb[1]) cfg_disp_min[10:8] <= s_axil_wdata[10:8];
          if (s_axil_wstrb[2]) cfg_disp_max[7:0] <= s_axil_wdata[23:16];
          if (s_axil_wstrb[3]) cfg_disp_max[10:8] <= s_axil_wdata[26:24];
        end
        ADDR_RATIO: begin
          if (s_axil_wstrb[0]) cfg_ratio <= s_axil_wdata[7:0];
        end
        ADDR_FRAME_HEIGHT: begin
          if (s_axil_wstrb[0] && s_axil_wdata[6:0] != 7'd0 && s_axil_wdata[6:0] <= FRAME_HEIGHT_MAX) begin
            cfg_frame_height <= s_axil_wdata[6:0];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (s_axil_wstrb[0]) irq_enable <= s_axil_wdata[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Hold each clear for one cycle of this clock. The counters take it once, on the
  // first core edge, and the write response keeps two clears at least a cycle apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_counter <= 9'd0;
      clear_status <= 3'd0;
    end else begin
      clear_counter <= 9'd0;
      clear_status <= 3'd0;
      for (int i = 0; i < 9; i++) begin
        if (write_now && write_addr == ADDR_BAND_CYCLES_MAX + 10'(i)) begin
          clear_counter[i] <= 1'b1;
        end
      end
      if (write_now && write_addr == ADDR_STATUS) begin
        clear_status <= s_axil_wdata[2:0];
      end
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_sticky & irq_enable);
    end
  end

  // read mux
  always_comb begin
    read_value = 32'd0;
    case (s_axil_araddr[11:2])
      ADDR_ID:               read_value = BLOCK_ID;
      ADDR_COMPARATORS:      read_value[3:0] = 4'(smu_pkg::COMPARATORS);
      ADDR_DISP_WINDOW:      read_value = {5'd0, cfg_disp_max, 5'd0, cfg_disp_min};
      ADDR_RATIO:            read_value[7:0] = cfg_ratio;
      ADDR_FRAME_HEIGHT:     read_value[6:0] = cfg_frame_height;
      ADDR_STATUS:           read_value[10:0] = {status_state, 5'd0, status_sticky};
      ADDR_IRQ_ENABLE:       read_value[2:0] = irq_enable;
      ADDR_BAND_CYCLES_LAST: read_value[15:0] = band_cycles_last;
      ADDR_BAND_CYCLES_MAX:  read_value[15:0] = band_cycles_max;
      ADDR_MATCHES:          read_value = count_matches;
      ADDR_KP_ACCEPTED:      read_value = count_kp_accepted;
      ADDR_KP_DROPPED_RANGE: read_value = count_kp_dropped_range;
      ADDR_KP_DROPPED_LATE:  read_value = count_kp_dropped_late;
      ADDR_KP_DROPPED_FULL:  read_value = count_kp_dropped_full;
      ADDR_LINES_DISCARDED:  read_value = count_lines_discarded;
      ADDR_OVERRUNS:         read_value = count_overruns;
      ADDR_FRAMES:           read_value = count_frames;
      default:               read_value = 32'd0;
    endcase
  end

  // Sample the read data in the cycle the address is taken, so that a write accepted
  // in the same cycle is not yet visible. Counter values arrive from clk_core flops.
  assign s_axil_arready = active & !s_axil_rvalid;
  assign read_unmapped = s_axil_araddr[11:2] > ADDR_FRAMES;
  assign read_now = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_now) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= 32'd0;
      read_error <= 1'b0;
    end else if (read_now) begin
      s_axil_rdata <= read_value;
      read_error <= read_unmapped;
    end
  end

  assign s_axil_rresp = {read_error, 1'b0};

endmodule
