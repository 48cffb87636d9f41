# Bad case of the added-cells split: a spare gate and a gate of another function
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcsa_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - u_core\/_001_ sg13g2_nand2_1 ;
    - u_core\/_002_ sg13g2_xor2_1 ;
    - u_core\/state_q$_DFF_PN0_ sg13g2_sdfrbpq_1 ;
    - hold101 sg13g2_dlygate4sd3_1 ;
    - u_macro_5 sg13g2_tielo ;
    - spare_gate_0 sg13g2_nor2_1 ;
    - FILLER_0_0 sg13g2_fill_1 ;
END COMPONENTS
END DESIGN
