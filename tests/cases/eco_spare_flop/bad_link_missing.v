// Scan link to a flop that is not in the base
module smu_eco_test;

  (* spare_cluster = 2, scan_link = "u_regs.no_such_flop" *)
  sg13g2_sdfrbpq_1 eco_test_flop (.CLK(@clk_axil), .D(eco_test_d), .Q(eco_test_q));

endmodule
