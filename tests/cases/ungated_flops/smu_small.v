// Mostly ungated registers
module smu_small (clk, enable, d, q);
 input clk;
 input enable;
 input [3:0] d;
 output [4:0] q;

 wire gated_clk;
 wire clk_buffered;
 wire clk_inverted;

 sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
 sg13g2_buf_1 u_clock_buffer (.A(clk), .X(clk_buffered));
 sg13g2_inv_1 u_clock_inverter (.A(clk_buffered), .Y(clk_inverted));
 sg13g2_dfrbpq_1 \q_reg[0]  (.CLK(gated_clk), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
 sg13g2_dfrbpq_1 \q_reg[1]  (.CLK(clk), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
 sg13g2_dfrbpq_1 \q_reg[2]  (.CLK(clk_buffered), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
 sg13g2_dfrbpq_1 \q_reg[3]  (.CLK(clk_inverted), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
 sg13g2_dfrbpq_1 \q_reg[4]  (.CLK(clk), .D(q[3]), .RESET_B(1'b1), .Q(q[4]));
endmodule
