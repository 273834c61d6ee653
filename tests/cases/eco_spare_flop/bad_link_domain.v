// Scan link on a chain of another clock
module smu_eco_test;

  // The flop goes to clk_axil, but the link named is on a clk_core chain.
  (* spare_cluster = 2, scan_link = "u_counters.counter[54]$_DFFE_PP0P_" *)
  sg13g2_sdfrbpq_1 eco_test_flop (.CLK(@clk_axil), .D(eco_test_d), .Q(eco_test_q));

endmodule
