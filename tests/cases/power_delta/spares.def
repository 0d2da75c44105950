VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - clknet_leaf_9_core_clk ( clkbuf_leaf_9_core_clk Y ) ( u_a_reg CLK ) ( spare_000_flop_0 CLK ) + USE CLOCK ;
    - n1 ( _1_ Y ) ( u_a_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
