VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plcrx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 10000 10000 ) N ;
    - clkbuf_1_0_clk sg13g2_buf_8 + PLACED ( 60000 60000 ) N ;
    - u_core.u_fe_cdc.flag_previous sg13g2_sdfrbpq_1 + PLACED ( 61000 60000 ) N ;
    - u_core.u_fe_cdc.u_sync_flag.q sg13g2_sdfrbpq_1 + PLACED ( 63000 60000 ) N ;
END COMPONENTS
NETS 2 ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0_clk A ) + USE CLOCK ;
    - clknet_1_0_clk ( clkbuf_1_0_clk X ) ( u_core.u_fe_cdc.flag_previous CLK )
      ( u_core.u_fe_cdc.u_sync_flag.q CLK ) + USE CLOCK ;
END NETS
END DESIGN
