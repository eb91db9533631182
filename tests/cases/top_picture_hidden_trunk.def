VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 160000 ) ;
COMPONENTS 6 ;
    - u_lane0 ssa_lane + FIXED ( 1000 50000 ) N ;
    - u_xbar.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 70000 5000 ) N ;
    - u_tag_table.u_sram.u_macro fakeram_256x64 + FIXED ( 95000 5000 ) FN ;
    - core_clk_port_buffer BUFx12f_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - core_clk_trunk_0 BUFx24_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - core_clk_band BUFx12f_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 200 )
        + PLACED ( 500 0 ) N ;
    - dut_valid + NET dut_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 200 )
        + PLACED ( 119800 30000 ) N ;
END PINS
NETS 3 ;
    - core_clk_port ( core_clk_port_buffer Y ) ( core_clk_trunk_0 A ) + USE CLOCK
      + ROUTED M6 ( 103360 20000 ) ( * 30000 ) ;
    - core_clk_band_out ( core_clk_band Y ) ( u_xbar.g_bank\[0\].u_bank.u_sram.u_macro clk )
      ( u_tag_table.u_sram.u_macro clk ) + USE CLOCK
      + ROUTED M6 ( 60500 1600 ) ( 103000 * )
      NEW M5 ( 78000 1600 ) ( * 5000 )
      NEW M5 ( 103000 1600 ) ( * 5000 ) ;
    - dut_valid ( PIN dut_valid ) ( u_tag_table.u_sram.u_macro ce_in ) + USE SIGNAL
      + ROUTED M5 ( 119800 30000 ) ( 110000 * )
      NEW M4 ( 110000 30000 ) ( * 25000 ) ;
END NETS
END DESIGN
