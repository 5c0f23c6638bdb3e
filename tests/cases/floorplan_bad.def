VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 1500000 ) ;
COMPONENTS 4 ;
    - u_acc0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1000000 1000000 ) S + HALO 10000 10000 10000 10000 ;
    - ring_flag_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1200000 600000 ) N ;
    - u_sync.stage_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1210000 600000 ) N ;
    - halo_buffer sky130_fd_sc_hd__nand2_1 + PLACED ( 995000 1100000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER met2 ( -140 0 ) ( 140 1000 ) + FIXED ( 950000 1500000 ) S ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER met2 ( -140 0 ) ( 140 1000 ) + FIXED ( 951000 1500000 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER met2 ( -140 0 ) ( 140 1000 ) + FIXED ( 952000 1500000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER met2 ( -140 0 ) ( 140 1000 ) + FIXED ( 953000 1500000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER met2 ( -140 0 ) ( 140 1000 ) + FIXED ( 954000 1500000 ) S ;
    - chan_valid + NET chan_valid + DIRECTION INPUT + USE SIGNAL + LAYER met3 ( -140 0 ) ( 140 1000 ) + FIXED ( 2400000 700000 ) W ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_sync.stage_0 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_flag_q CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_sync.stage_0 RESET_B ) ( ring_flag_q RESET_B ) + USE SIGNAL ;
    - ring_flag ( ring_flag_q Q ) ( u_sync.stage_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.stage_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage_0 Q ) + USE SIGNAL ;
END NETS
END DESIGN
