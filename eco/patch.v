// Release 1.2 gate patch on release 1.1's routed top
//
// Cells named after a base instance keep their place and get the listed pins
// moved. Every other cell is a spare
// of the given kind, chosen by the mapping script. Nets named here that are not
// in the base netlist are new.
module smu_eco_patch;

  // read response register, on the read data's gated clock and reset
  sg13g2_dfrbpq_1 read_error (.CLK(clknet_0__01813_), .RESET_B(net23231), .D(eco_read_error_d), .Q(eco_read_error));

  // Shift through the new register between two clk_axil flops of one chain.
  sg13g2_sdfrbpq_1 \u_regs.clear_status[2]$_DFF_PP0_ (.SCD(eco_read_error));

  // scan select: the chain in shift, the next response otherwise. The two
  // terms never meet, so an XOR joins them.
  sg13g2_inv_1 read_error_d_gate (.A(eco_read_error_d_n), .Y(eco_read_error_d));
  sg13g2_xor2_1 read_scan_gate (.A(eco_read_shift_n), .B(eco_read_function), .X(eco_read_error_d_n));
  sg13g2_nand2_1 read_shift_gate (.A(net18288), .B(\u_regs.clear_status[0] ), .Y(eco_read_shift_n));
  sg13g2_nor2_1 read_function_gate (.A(net18288), .B(eco_read_next_n), .Y(eco_read_function));

  // The gated clock runs whenever a read address is valid, so the register
  // holds unless the address is also taken, as the read data flops do. Nets
  // net8644 and net13533 are the inverted address ready.
  sg13g2_a21oi_1 read_hold_gate (.A1(net8644), .A2(eco_read_error), .B1(eco_read_taken_far), .Y(eco_read_next_n));

  // A word address above 0x010 reads from no register. The AOI's three inputs
  // are decode terms of the base read multiplexer.
  sg13g2_a21oi_1 read_unmapped_gate (.A1(_33148_), .A2(_33144_), .B1(net24982), .Y(eco_read_unmapped));
  sg13g2_inv_4 read_mapped_gate (.A(eco_read_unmapped), .Y(eco_read_mapped));
  sg13g2_nor2_1 read_taken_gate (.A(net13533), .B(eco_read_mapped), .Y(eco_read_taken));
  sg13g2_buf_8 read_taken_buffer (.A(eco_read_taken), .X(eco_read_taken_far));

  // Drive the read response port from a buffer of its own. The old tie keeps
  // a net with no load, as an emptied spare tie does, and stays in the netlist.
  sg13g2_buf_8 rresp_port_buffer (.A(eco_read_error), .X(s_axil_rresp[1]));
  sg13g2_tielo smu_4 (.L_LO(eco_rresp_tie_open));

  // write decode from the held write address: above 0x010 unless bits 9:8 are
  // zero and bits 7:4 are zero, or bits 7:4 are 1 and bits 3:0 are zero
  sg13g2_nand2_1 write_low_gate (.A(_04979_), .B(_04505_), .Y(eco_write_low_n));
  sg13g2_inv_1 write_low_inverter (.A(eco_write_low_n), .Y(eco_write_low));
  sg13g2_a21oi_1 write_mapped_gate (.A1(net13764), .A2(eco_write_low), .B1(net10962), .Y(eco_write_above_n));
  sg13g2_inv_4 write_mapped_inverter (.A(eco_write_above_n), .Y(eco_write_in_map));
  sg13g2_buf_8 write_map_buffer (.A(eco_write_in_map), .X(eco_write_in_map_far));

  // Gate the decode with the response valid, because the write address is not reset.
  sg13g2_a21oi_1 write_error_gate (.A1(_04241_), .A2(eco_write_in_map_far), .B1(_31743_), .Y(eco_write_error));

  // write response port
  sg13g2_buf_2 bresp_port_buffer (.A(eco_write_error), .X(s_axil_bresp[1]));
  sg13g2_tielo smu_2 (.L_LO(eco_bresp_tie_open));

  // ID reads 0x534D5531. Net _33211_ is bit 0 of the read value before the
  // hold, which is 0 whenever word 0 is addressed, so an XOR with that decode
  // sets it.
  sg13g2_xor2_1 id_revision_gate (.A(_33211_), .B(_33269_), .X(eco_id_bit_0));
  sg13g2_buf_8 id_revision_buffer (.A(eco_id_bit_0), .X(eco_id_bit_0_far));
  sg13g2_a22oi_1 _65026_ (.B2(eco_id_bit_0_far));

  // IDCODE version 1. In Capture-DR with IDCODE selected, bit 28's old next
  // state is 0 and net _29327_ is low, elsewhere _29327_ is high, so the XOR
  // gives the inverse of the new next state.
  sg13g2_xor2_1 idcode_version_gate (.A(_29438_), .B(_29327_), .X(eco_idcode_28_n));
  sg13g2_inv_1 idcode_version_inverter (.A(eco_idcode_28_n), .Y(eco_idcode_28));
  sg13g2_dfrbpq_1 \u_tap.dr_shift[28]$_DFFE_PN0P_ (.D(eco_idcode_28));

endmodule
