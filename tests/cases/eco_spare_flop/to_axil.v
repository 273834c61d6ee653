// Spare flop moved to clk_axil on release 2.1's top
module smu_eco_test;

  // Cluster 2 lies beside the register file. Its flop leaves its clk_pix
  // chain for the nearest free clk_axil leaf and the nearest link of chain 14.
  (* spare_cluster = 2 *)
  sg13g2_sdfrbpq_1 eco_test_axil_flop (.CLK(@clk_axil), .D(eco_test_axil_d), .Q(eco_test_axil_q));

endmodule
