// Keypoint input
module smu_kp_input (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         test_hold,
  input  logic         kp_valid,
  output logic         kp_ready,
  input  logic [277:0] kp_data,
  output logic         record_valid,
  output logic [277:0] record_data,
  input  logic         record_take,
  output logic         busy
);

  logic         offered;
  logic         ready_last;
  logic         capture_held;
  logic [277:0] capture;
  logic         capture_valid;

  logic         skid_valid;
  logic [277:0] skid;

  logic         skid_taken;
  logic         capture_taken;
  logic         skid_load;
  logic         skid_valid_next;
  logic         capture_kept;

  // Capture the pins with nothing in front of the flops, because the
  // record arrives 5.6 ns into the cycle. The register holds while
  // kp_ready is low. The pin stage runs on the free clock, since a record
  // can arrive in any cycle in which kp_ready is high.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      offered <= kp_valid;
      ready_last <= kp_ready;
    end
  end

  always_ff @(posedge free_clk) begin
    if (kp_ready) begin
      capture <= kp_data;
    end
  end

  assign capture_valid = ready_last ? offered : capture_held;

  // Offer the older record, the skid entry first
  assign record_valid = skid_valid | capture_valid;
  assign record_data = skid_valid ? skid : capture;

  // Copy the capture into an empty skid entry whether or not it is taken,
  // so that the wide enable does not wait for the band control. A capture
  // behind a full skid entry stays where it is, since kp_ready is low then.
  assign skid_taken = record_take & skid_valid;
  assign capture_taken = record_take & !skid_valid;
  assign skid_load = capture_valid & !skid_valid;
  assign skid_valid_next = skid_valid ? !skid_taken : (capture_valid & !capture_taken);
  assign capture_kept = capture_valid & skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      capture_held <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      capture_held <= capture_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid <= capture;
    end
  end

  // Lower ready while both entries could be full, counting a record
  // that may still arrive in this cycle
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_ready <= 1'b0;
    end else begin
      kp_ready <= !test_hold && !(skid_valid_next && (kp_ready || capture_kept));
    end
  end

  // work for the matcher's clock
  assign busy = record_valid | capture_held;

endmodule
