// Match record checker
module smu_tb_checker
  import smu_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        armed,
  input  int          core_cycle,
  input  logic        tvalid,
  input  logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast
);

  band_expectation pending[$];

  // records of the band being received
  logic [64:0] received[$];
  int band_valid_cycle = 0;
  logic waiting = 1'b0;

  // results seen at the port
  int records_seen = 0;
  int overruns_seen = 0;
  int flushes_seen = 0;
  int bands_seen = 0;
  int band_output_cycle[int];
  int band_output_records[int];

  function automatic int band_key(int frame, int band);
    return frame * 1024 + band;
  endfunction

  function void expect_band(band_expectation expectation);
    pending.push_back(expectation);
  endfunction

  // bands still owed that must send something
  function automatic int bands_owed();
    int count;
    count = 0;
    foreach (pending[i]) if (!pending[i].may_be_empty) count++;
    return count;
  endfunction

  // Compare one record with its expectation, and return an empty string when it fits.
  function automatic string record_error(logic [64:0] got, logic [64:0] want, match_mode_e mode,
                                         inout bit overrun_started);
    string reason;
    if (got[63:59] != 5'd0) return "reserved bits 63:59 set";
    case (mode)
      MATCH_EXACT: begin
        if (got != want) return "differs";
      end
      MATCH_FLUSHED: begin
        reason = integer_form_error(got, want);
        if (reason != "") return reason;
        if (!match_flush(got)) return "flush flag clear";
        if (match_overrun(got)) return "overrun flag set on a flushed record";
      end
      MATCH_MAY_OVERRUN: begin
        if (got == want && !overrun_started) return "";
        reason = integer_form_error(got, want);
        if (reason != "") return overrun_started ? {"after an overrun: ", reason} : reason;
        if (!match_overrun(got)) return "integer disparity without the overrun flag";
        if (match_border(got) || match_flush(got)) return "border or flush flag set on an overrun record";
        overrun_started = 1'b1;
      end
      default: return "unknown mode";
    endcase
    return "";
  endfunction

  // compare a received band with one alternative
  function automatic string band_error(logic [64:0] want[$], match_mode_e modes[$]);
    bit overrun_started;
    string reason;
    overrun_started = 1'b0;
    if (received.size() != want.size())
      return $sformatf("%0d records where %0d were expected", received.size(), want.size());
    foreach (received[i]) begin
      reason = record_error(received[i], want[i], modes[i], overrun_started);
      if (reason != "")
        return $sformatf("record %0d %s\n    got  %s\n    want %s", i, reason,
                         describe_match(received[i]), describe_match(want[i]));
    end
    return "";
  endfunction

  // Match a finished band against the bands owed, skipping those allowed to send nothing.
  function automatic void close_band();
    band_expectation expectation;
    string first_reason;
    string second_reason;
    string note;
    int band;
    band = match_y(received[0]) / 4;
    foreach (received[i])
      if (match_y(received[i]) / 4 != band)
        fail($sformatf("band %0d output holds a record of row %0d", band, match_y(received[i])));

    forever begin
      if (pending.size() == 0) begin
        fail($sformatf("unexpected output of band %0d: %s", band, describe_match(received[0])));
        break;
      end
      expectation = pending.pop_front();
      first_reason = band_error(expectation.first_records, expectation.first_modes);
      second_reason = "";
      if (first_reason != "" && expectation.alternatives > 1)
        second_reason = band_error(expectation.second_records, expectation.second_modes);
      if (first_reason == "" || (expectation.alternatives > 1 && second_reason == "")) begin
        band_output_cycle[band_key(expectation.frame, expectation.band)] = band_valid_cycle;
        band_output_records[band_key(expectation.frame, expectation.band)] = received.size();
        note = "";
        if (first_reason != "") note = " with the second setting";
        $display("smu_tb: %9.2f us frame %0d band %0d: %0d records as expected%s", $realtime / 1us,
                 expectation.frame, expectation.band, received.size(), note);
        break;
      end
      if (!expectation.may_be_empty || expectation.band == band) begin
        if (second_reason != "") first_reason = {first_reason, "; against the second setting: ", second_reason};
        fail($sformatf("frame %0d band %0d output: %s", expectation.frame, expectation.band, first_reason));
        break;
      end
    end
    received.delete();
  endfunction

  always @(posedge clk_core) begin
    if (armed && rst_core_n) begin
      // note when each record was first offered
      if (tvalid && !waiting && received.size() == 0) band_valid_cycle = core_cycle;
      waiting = tvalid && !tready;

      if (tvalid && tready) begin
        received.push_back({tlast, tdata});
        records_seen++;
        if (tdata[57]) overruns_seen++;
        if (tdata[58]) flushes_seen++;
        if (tlast) begin
          bands_seen++;
          close_band();
        end
      end
    end else begin
      waiting = 1'b0;
    end
  end

  // Drop a band cut short by a core reset.
  function automatic void discard_partial();
    if (received.size() != 0) fail($sformatf("core reset cut a band after %0d records", received.size()));
    received.delete();
  endfunction

endmodule
