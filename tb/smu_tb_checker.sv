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
  bit band_overrun = 1'b0;

  // results seen at the port
  int records_seen = 0;
  int overruns_seen = 0;
  int flushes_seen = 0;
  int bands_seen = 0;
  int band_output_cycle[int];

  function automatic int band_key(int frame, int band);
    return frame * 1024 + band;
  endfunction

  function void expect_band(band_expectation expectation);
    pending.push_back(expectation);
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

  // Compare a record with the next one owed as it arrives, and close the band at tlast.
  function automatic void take_record(logic [64:0] record);
    band_expectation expectation;
    string reason;
    int index;
    if (pending.size() == 0) begin
      fail($sformatf("unexpected match record: %s", describe_match(record)));
      return;
    end
    expectation = pending[0];
    index = received.size();
    if (index >= expectation.size()) reason = "beyond the band's expected records";
    else reason = record_error(record, expectation.entries[index], expectation.modes[index], band_overrun);
    if (reason != "") begin
      if (index < expectation.size())
        reason = {reason, "\n    got  ", describe_match(record), "\n    want ", describe_match(expectation.entries[index])};
      fail($sformatf("frame %0d band %0d record %0d: %s", expectation.frame, expectation.band, index, reason));
    end
    received.push_back(record);

    if (match_last(record)) begin
      band_output_cycle[band_key(expectation.frame, expectation.band)] = band_valid_cycle;
      $display("smu_tb: %9.2f us frame %0d band %0d: %0d records as expected", $realtime / 1us,
               expectation.frame, expectation.band, received.size());
      void'(pending.pop_front());
      received.delete();
      band_overrun = 1'b0;
      bands_seen++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (armed && rst_core_n) begin
      // note when a band's first record is offered
      if (tvalid && !waiting && received.size() == 0) band_valid_cycle = core_cycle;
      waiting = tvalid && !tready;

      if (tvalid && tready) begin
        records_seen++;
        if (tdata[57]) overruns_seen++;
        if (tdata[58]) flushes_seen++;
        take_record({tlast, tdata});
      end
    end else begin
      waiting = 1'b0;
    end
  end

endmodule
