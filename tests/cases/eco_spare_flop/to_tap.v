// Spare flop taken into the TAP on release 2.1's top
module smu_eco_test;

  // The TAP's flops are on no chain, so cluster 28's spare flop only
  // leaves its chain.
  (* spare_cluster = 28 *)
  sg13g2_sdfrbpq_1 eco_test_tap_flop (.CLK(@jtag_tck), .D(eco_test_tap_d), .Q(eco_test_tap_q));

endmodule
