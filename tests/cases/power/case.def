VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
COMPONENTS 15 ;
    - clk_root sky130_fd_sc_hd__clkbuf_16 ;
    - clk_load sky130_fd_sc_hd__clkinv_2 ;
    - u_gate sky130_fd_sc_hd__sdlclkp_1 ;
    - r_free sky130_fd_sc_hd__dfxtp_1 ;
    - r_gated sky130_fd_sc_hd__dfxtp_1 ;
    - u_data sky130_fd_sc_hd__buf_1 ;
    - u_logic sky130_fd_sc_hd__nand2_1 ;
    - hclk_root sky130_fd_sc_hd__clkinv_1 ;
    - r_bus sky130_fd_sc_hd__dfxtp_1 ;
    - u_tie sky130_fd_sc_hd__conb_1 ;
    - spare_tie sky130_fd_sc_hd__conb_1 ;
    - spare_nand sky130_fd_sc_hd__nand2_1 ;
    - spare_flop sky130_fd_sc_hd__sdfxtp_1 ;
    - u_ram sky130_sram_1kbyte_1rw1r_32x256_8 ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clk_root A ) + USE CLOCK ;
    - clk_tree ( clk_root X ) ( clk_load A ) ( u_gate CLK ) ( r_free CLK ) ( u_ram clk0 ) ( u_ram clk1 ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( r_gated CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( hclk_root A ) + USE CLOCK ;
    - hclk_tree ( hclk_root Y ) ( r_bus CLK ) + USE CLOCK ;
    - tie_high ( u_tie HI ) ( u_gate GATE ) ( u_ram csb1 ) ;
    - tie_low ( u_tie LO ) ( u_gate SCE ) ;
    - free_q ( r_free Q ) ( u_data A ) ( u_logic B ) ( u_ram csb0 ) ;
    - data ( u_data X ) ( r_gated D ) ;
    - gated_q ( r_gated Q ) ( u_logic A ) ;
    - logic_y ( u_logic Y ) ( r_free D ) ;
    - bus_q ( r_bus Q ) ( r_bus D ) ( u_ram web0 ) ;
    - spare_low ( spare_tie LO ) ( spare_nand A ) ( spare_nand B ) ( spare_flop D ) ( spare_flop SCD ) ( spare_flop SCE ) ( spare_flop CLK ) ;
END NETS
END DESIGN
