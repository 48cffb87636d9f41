module fcsa_chip (data_out,
    ref_clk);
 output data_out;
 input ref_clk;

 wire clock_root;
 wire count_next;
 wire count_q0;
 wire data_q;
 wire enable;
 wire gated_clock;
 wire gated_leaf;
 wire latched;
 wire next;
 wire ref_core;
 wire reset_n;
 wire tied_low;

 sg13g2_IOPadIn u_pad_ref_clk (.p2c(ref_core),
    .pad(ref_clk));
 sg13g2_IOPadOut16mA u_pad_data_out (.c2p(data_q),
    .pad(data_out));
 sg13g2_buf_16 clock_trunk_01 (.A(ref_core),
    .X(clock_root));
 sg13g2_slgcp_1 \u_core/u_gate/u_cell  (.GATE(enable),
    .SCE(tied_low),
    .CLK(clock_root),
    .GCLK(gated_clock));
 sg13g2_buf_8 clock_gate_buffer5 (.A(gated_clock),
    .X(gated_leaf));
 sg13g2_sdfrbpq_1 \u_core/data_q$_DFFE_PP_  (.Q(data_q),
    .CLK(gated_leaf),
    .RESET_B(reset_n),
    .SCD(tied_low),
    .D(next),
    .SCE(tied_low));
 sg13g2_sdfrbpq_1 \u_core/count_q[0]$_DFF_PN0_  (.Q(count_q0),
    .CLK(clock_root),
    .RESET_B(reset_n),
    .SCD(tied_low),
    .D(count_next),
    .SCE(tied_low));
 sg13g2_inv_1 \u_core/_17_  (.A(count_q0),
    .Y(count_next));
 sg13g2_dlygate4sd3_1 hold3 (.A(count_next),
    .X(next));
 sg13g2_dlhq_1 \u_core/u_spare_latch  (.D(count_q0),
    .GATE(enable),
    .Q(latched));
 sg13g2_and2_1 \u_core/_18_  (.A(latched),
    .B(count_q0),
    .X(enable));
 sg13g2_tielo \u_core/u_tie_low  (.L_LO(tied_low));
 sg13g2_tiehi \u_core/u_tie_high  (.L_HI(reset_n));
endmodule
