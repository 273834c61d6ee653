// Two flops in one cluster
module smu_eco_test;

  // A cluster holds one spare flop, so the second must fail.
  (* spare_cluster = 2 *)
  sg13g2_sdfrbpq_1 eco_test_first (.CLK(@clk_axil), .D(eco_test_first_d), .Q(eco_test_first_q));
  (* spare_cluster = 2 *)
  sg13g2_sdfrbpq_1 eco_test_second (.CLK(@clk_axil), .D(eco_test_second_d), .Q(eco_test_second_q));

endmodule
