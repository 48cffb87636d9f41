// Synthesized cells of the added-cells bad case
module fcsa_chip();
  sg13g2_nand2_1 \u_core/_001_  ( );
  sg13g2_nand2_1 \u_core/_002_  ( );
  sg13g2_dfrbpq_1 \u_core/state_q$_DFF_PN0_  ( );
endmodule
