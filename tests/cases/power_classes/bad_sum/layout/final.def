VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 2160 ) N ;
    - _001_ FAx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8000 2160 ) N ;
    - clkbuf_1_0__f_core_clk BUFx8_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 12000 2160 ) N ;
    - core_clk_root BUFx16f_ASAP7_75t_L + PLACED ( 10000 4320 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2000 4320 ) N ;
    - u_gate.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 6480 ) N ;
    - u_gate.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8000 6480 ) N ;
    - u_gate.count\[2\]$_DFF_P_ SDFHx2_ASAP7_75t_SL + PLACED ( 14000 6480 ) N ;
    - u_gate.u_clock_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 12000 4320 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( core_clk_root A ) + USE CLOCK
      + ROUTED M4 ( 10000 60 ) ( 10100 * )
      NEW M3 ( 10100 60 ) ( * 4400 ) ;
    - core_clk_tree ( core_clk_root Y ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M2 ( 10100 4400 ) ( 8100 * ) ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_gate.u_clock_gate.u_icg CLK )
      ( u_gate.count\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 8100 2200 ) ( 12100 * )
      NEW M3 ( 8100 2200 ) ( * 6500 ) ;
    - u_gate.gclk ( u_gate.u_clock_gate.u_icg GCLK ) ( clkbuf_1_0__f_core_clk A ) + USE CLOCK ;
    - clknet_1_0__leaf_core_clk ( clkbuf_1_0__f_core_clk Y ) ( u_gate.count\[1\]$_DFF_P_ CLK ) ( u_gate.count\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_gate.q\[0\] ( u_gate.count\[0\]$_DFF_P_ QN ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( _001_ A ) + USE SIGNAL ;
    - u_gate.q\[1\] ( u_gate.count\[1\]$_DFF_P_ QN ) ( _001_ B ) + USE SIGNAL ;
    - u_gate.q\[2\] ( u_gate.count\[2\]$_DFF_P_ QN ) ( _001_ CI ) ( u_gate.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_gate.carry ( _001_ CON ) ( u_gate.u_clock_gate.u_icg ENA ) ( u_gate.count\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_gate.sum ( _001_ SN ) ( u_gate.count\[2\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
