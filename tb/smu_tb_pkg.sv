// Testbench case data and record fields
package smu_tb_pkg;

  // case file sizes
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_OUTPUTS = 8192;
  localparam int PARAM_WORDS = 14;

  // params.hex word order
  localparam int P_FRAME_HEIGHT = 0;
  localparam int P_DISP_MIN = 1;
  localparam int P_DISP_MAX = 2;
  localparam int P_RATIO = 3;
  localparam int P_SEED = 4;
  localparam int P_SHIFT = 5;
  localparam int P_FRAMES = 6;
  localparam int P_RECORDS = 7;
  localparam int P_OUTPUTS = 8;
  localparam int P_ACCEPTED = 9;
  localparam int P_DROPPED_RANGE = 10;
  localparam int P_DROPPED_LATE = 11;
  localparam int P_DROPPED_FULL = 12;
  localparam int P_MATCHES = 13;

  // pixel stream timing
  localparam int LINE_PIXELS = 1280;
  localparam int LINE_GAP = 20;
  localparam int LINE_SLOT = LINE_PIXELS + LINE_GAP;
  localparam int BLANK_LINES = 8;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMPARATORS = 12'h004;
  localparam logic [11:0] REG_DISP_WINDOW = 12'h008;
  localparam logic [11:0] REG_RATIO = 12'h00C;
  localparam logic [11:0] REG_FRAME_HEIGHT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_BAND_CYCLES_LAST = 12'h01C;
  localparam logic [11:0] REG_BAND_CYCLES_MAX = 12'h020;
  localparam logic [11:0] REG_MATCHES = 12'h024;
  localparam logic [11:0] REG_KP_ACCEPTED = 12'h028;
  localparam logic [11:0] REG_KP_DROPPED_RANGE = 12'h02C;
  localparam logic [11:0] REG_KP_DROPPED_LATE = 12'h030;
  localparam logic [11:0] REG_KP_DROPPED_FULL = 12'h034;
  localparam logic [11:0] REG_LINES_DISCARDED = 12'h038;
  localparam logic [11:0] REG_OVERRUNS = 12'h03C;
  localparam logic [11:0] REG_FRAMES = 12'h040;

  // responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses above FRAMES, byte offsets 0x044 to 0xFFC, are answered with SLVERR.
  function automatic logic [1:0] map_response(logic [11:0] address);
    return (address[11:2] > REG_FRAMES[11:2]) ? RESP_SLVERR : RESP_OKAY;
  endfunction

  // STATUS bits
  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_DROP = 1;
  localparam int STATUS_RESYNC = 2;
  localparam int STATUS_MATCHING = 8;
  localparam int STATUS_IN_SYNC = 9;
  localparam int STATUS_TEST_HOLD = 10;

  // reset values
  localparam logic [31:0] DISP_WINDOW_RESET = 32'h007F_0000;
  localparam logic [31:0] RATIO_RESET = 32'h0000_00CC;
  localparam logic [31:0] FRAME_HEIGHT_RESET = 32'h0000_0050;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int BIST_STATUS_BITS = 41;
  localparam int MACROS = 20;

  // the entry SRAM of partition 0, which the SRAM model can make fail through port A
  localparam int FAULT_MACRO = 10;

  // entry SRAMs of all four partitions, which fail together through port B
  localparam logic [MACROS-1:0] ENTRY_MACROS = 20'h92400;

  // failure report for every part of the bench
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL: %0.3f ns: %s", $realtime / 1ns, reason);
    $error("%s", reason);
  endfunction

  // ID and IDCODE fields that no revision changes
  localparam logic [27:0] ID_FIXED = 28'h534_D553;
  localparam logic [15:0] IDCODE_PART = 16'h534D;
  localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;

  // Revision digit of ID and version of the IDCODE, from +revision and +idcode_version.
  int revision = 2;
  int idcode_version = 3;

  function automatic logic [31:0] id_value();
    return {ID_FIXED, 4'(revision)};
  endfunction

  function automatic logic [31:0] idcode_value();
    return {4'(idcode_version), IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
  endfunction

  function automatic string join_reasons(string first, string second);
    if (first == "") return second;
    if (second == "") return first;
    return {first, ", ", second};
  endfunction

  // Name each field of ID that differs.
  function automatic string id_error(logic [31:0] value);
    string reason;
    reason = "";
    if (value[31:4] !== ID_FIXED) reason = $sformatf("fixed field %h, expected %h", value[31:4], ID_FIXED);
    if (value[3:0] !== 4'(revision))
      reason = join_reasons(reason, $sformatf("revision %0d, expected %0d", value[3:0], revision));
    return reason;
  endfunction

  // Name each field of the IDCODE that differs.
  function automatic string idcode_error(logic [31:0] value);
    string reason;
    reason = "";
    if (value[31:28] !== 4'(idcode_version))
      reason = $sformatf("version %0d, expected %0d", value[31:28], idcode_version);
    if (value[27:12] !== IDCODE_PART)
      reason = join_reasons(reason, $sformatf("part number %h, expected %h", value[27:12], IDCODE_PART));
    if (value[11:1] !== IDCODE_MANUFACTURER)
      reason = join_reasons(reason, $sformatf("manufacturer %h, expected %h", value[11:1], IDCODE_MANUFACTURER));
    if (value[0] !== 1'b1) reason = join_reasons(reason, "bit 0 low");
    return reason;
  endfunction

  function automatic void check_id(logic [31:0] value, string when);
    string reason;
    reason = id_error(value);
    if (reason != "") fail($sformatf("ID reads %h %s: %s", value, when, reason));
  endfunction

  function automatic void check_idcode(logic [31:0] value, string when);
    string reason;
    reason = idcode_error(value);
    if (reason != "") fail($sformatf("IDCODE reads %h %s: %s", value, when, reason));
  endfunction

  // how an output record is compared
  typedef enum int {
    MATCH_EXACT,
    MATCH_FLUSHED,
    MATCH_MAY_OVERRUN
  } match_mode_e;

  // case data
  logic [31:0] params[PARAM_WORDS];
  logic [291:0] records[MAX_RECORDS];
  logic [64:0] outputs[MAX_OUTPUTS];
  int record_total = 0;
  int output_total = 0;

  // pixel pattern of the case
  int unsigned pixel_seed = 0;
  int unsigned pixel_shift = 0;

  function automatic logic [7:0] left_pixel(int unsigned x, int unsigned y);
    int unsigned sum;
    sum = x * x + 3 * y * y + 5 * x * y + 11 * x + 7 * y + 13 * pixel_seed;
    return sum[7:0];
  endfunction

  function automatic logic [7:0] right_pixel(int unsigned x, int unsigned y);
    int unsigned shifted;
    int unsigned sum;
    shifted = x + pixel_shift;
    if (shifted <= LINE_PIXELS - 1) return left_pixel(shifted, y);
    sum = x + 2 * y + pixel_seed;
    return sum[7:0];
  endfunction

  // keypoint record fields
  function automatic int record_frame(logic [291:0] record);
    return int'(record[291:288]);
  endfunction

  function automatic int record_x(logic [291:0] record);
    return int'(record[266:256]);
  endfunction

  function automatic int record_y(logic [291:0] record);
    return int'(record[276:267]);
  endfunction

  function automatic bit record_right(logic [291:0] record);
    return record[277];
  endfunction

  // match record fields, bit 64 is tlast
  function automatic int match_x(logic [64:0] match);
    return int'(match[10:0]);
  endfunction

  function automatic int match_y(logic [64:0] match);
    return int'(match[20:11]);
  endfunction

  function automatic int match_disparity(logic [64:0] match);
    return int'($signed(match[36:21]));
  endfunction

  function automatic int match_d1(logic [64:0] match);
    return int'(match[45:37]);
  endfunction

  function automatic int match_d2(logic [64:0] match);
    return int'(match[54:46]);
  endfunction

  function automatic bit match_subpixel(logic [64:0] match);
    return match[55];
  endfunction

  function automatic bit match_border(logic [64:0] match);
    return match[56];
  endfunction

  function automatic bit match_overrun(logic [64:0] match);
    return match[57];
  endfunction

  function automatic bit match_flush(logic [64:0] match);
    return match[58];
  endfunction

  function automatic bit match_last(logic [64:0] match);
    return match[64];
  endfunction

  function automatic string describe_match(logic [64:0] match);
    return $sformatf("x %0d y %0d disparity %0d d1 %0d d2 %0d sub %0d border %0d overrun %0d flush %0d last %0d",
                     match_x(match), match_y(match), match_disparity(match), match_d1(match),
                     match_d2(match), match_subpixel(match), match_border(match),
                     match_overrun(match), match_flush(match), match_last(match));
  endfunction

  // Check an integer-disparity record against the refined one. The fit moves the
  // disparity by at most half a pixel, so 16 d lies within 8 of the expected value.
  function automatic string integer_form_error(logic [64:0] got, logic [64:0] want);
    int disparity;
    int offset;
    disparity = match_disparity(got);
    offset = disparity - match_disparity(want);
    if (got[20:0] != want[20:0] || got[54:37] != want[54:37]) return "position or distances differ";
    if (match_last(got) != match_last(want)) return "tlast differs";
    if (match_subpixel(got)) return "subpixel flag set on an integer disparity";
    if (disparity % 16 != 0) return "disparity is not an integer";
    if (offset > 8 || offset < -8) return "integer disparity too far from the refined one";
    if (!match_subpixel(want) && offset != 0) return "integer disparity differs";
    if (got[63:59] != 5'd0) return "reserved bits set";
    return "";
  endfunction

  // expected output of one band
  class band_expectation;
    int frame;
    int band;
    logic [64:0] entries[$];
    match_mode_e modes[$];

    function new(int frame_index, int band_index);
      frame = frame_index;
      band = band_index;
    endfunction

    function void add(logic [64:0] record, match_mode_e mode);
      entries.push_back(record);
      modes.push_back(mode);
    endfunction

    function int size();
      return entries.size();
    endfunction
  endclass

endpackage
