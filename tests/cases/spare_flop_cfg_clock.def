# expect check_spares.py: spare_1_flop CLK is driven by
# args: --distance 50 --share-min 0.5 --share-max 1.0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_flop_cfg_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 51 ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 40020 40800 ) N ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 41400 40800 ) N ;
    - spare_0_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 43240 40800 ) N ;
    - spare_0_nand_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 45080 40800 ) N ;
    - spare_0_nand_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 47380 40800 ) N ;
    - spare_0_nor_0 sky130_fd_sc_hd__nor2_2 + PLACED ( 49680 40800 ) N ;
    - spare_0_nor_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 40020 43520 ) FS ;
    - spare_0_aoi sky130_fd_sc_hd__a21oi_2 + PLACED ( 42320 43520 ) FS ;
    - spare_0_oai sky130_fd_sc_hd__o21ai_2 + PLACED ( 45540 43520 ) FS ;
    - spare_0_mux sky130_fd_sc_hd__mux2_2 + PLACED ( 48760 43520 ) FS ;
    - spare_0_buf sky130_fd_sc_hd__buf_4 + PLACED ( 52900 43520 ) FS ;
    - spare_0_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 46240 ) N ;
    - spare_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 140300 40800 ) N ;
    - spare_1_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 141680 40800 ) N ;
    - spare_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 143520 40800 ) N ;
    - spare_1_nand_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 145360 40800 ) N ;
    - spare_1_nand_1 sky130_fd_sc_hd__nand2_2 + PLACED ( 147660 40800 ) N ;
    - spare_1_nor_0 sky130_fd_sc_hd__nor2_2 + PLACED ( 149960 40800 ) N ;
    - spare_1_nor_1 sky130_fd_sc_hd__nor2_2 + PLACED ( 140300 43520 ) FS ;
    - spare_1_aoi sky130_fd_sc_hd__a21oi_2 + PLACED ( 142600 43520 ) FS ;
    - spare_1_oai sky130_fd_sc_hd__o21ai_2 + PLACED ( 145820 43520 ) FS ;
    - spare_1_mux sky130_fd_sc_hd__mux2_2 + PLACED ( 149040 43520 ) FS ;
    - spare_1_buf sky130_fd_sc_hd__buf_4 + PLACED ( 153180 43520 ) FS ;
    - spare_1_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 140300 46240 ) N ;
    - clkbuf_0_clk_core sky130_fd_sc_hd__clkbuf_4 + PLACED ( 24380 29920 ) N ;
    - u_reg_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 28520 29920 ) N ;
    - u_pipe_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 41400 29920 ) N ;
    - u_pipe_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50140 29920 ) N ;
    - _101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 58880 29920 ) N ;
    - input1 sky130_fd_sc_hd__buf_2 + PLACED ( 24380 54400 ) FS ;
    - max_cap1 sky130_fd_sc_hd__buf_2 + PLACED ( 27600 54400 ) FS ;
    - u_add_0 sky130_fd_sc_hd__fa_2 + PLACED ( 30820 54400 ) FS ;
    - _104_ sky130_fd_sc_hd__conb_1 + PLACED ( 40480 54400 ) FS ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 43240 54400 ) FS ;
    - u_reg_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 124200 24480 ) N ;
    - u_reg_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 137080 24480 ) N ;
    - u_pipe_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 149960 24480 ) N ;
    - _102_ sky130_fd_sc_hd__nor2_1 + PLACED ( 158700 24480 ) N ;
    - _103_ sky130_fd_sc_hd__inv_1 + PLACED ( 161460 24480 ) N ;
    - u_pipe_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 124200 59840 ) FS ;
    - u_add_1 sky130_fd_sc_hd__fa_2 + PLACED ( 132940 59840 ) FS ;
    - u_add_2 sky130_fd_sc_hd__fa_2 + PLACED ( 142600 59840 ) FS ;
    - u_add_3 sky130_fd_sc_hd__fa_2 + PLACED ( 152260 59840 ) FS ;
    - output1 sky130_fd_sc_hd__buf_2 + PLACED ( 161920 59840 ) FS ;
    - scan_out_drive_0 sky130_fd_sc_hd__buf_2 + PLACED ( 165140 59840 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 9200 2720 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 190440 2720 ) N ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 9200 92480 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 190440 92480 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 96600 51680 ) N ;
    - FILLER_1 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 100280 51680 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 104000 2000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 100000 2000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 60000 2000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 40000 2000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 90000 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 80000 2000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 70000 2000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 30000 2000 ) N ;
END PINS
NETS 34 ;
    - _001_ ( _101_ Y ) ( u_pipe_0 D ) + USE SIGNAL ;
    - _002_ ( _102_ Y ) ( u_pipe_1 D ) + USE SIGNAL ;
    - _003_ ( _103_ Y ) ( u_reg_0 D ) + USE SIGNAL ;
    - _104_ ( _104_ LO ) ( u_add_0 CIN ) + USE SIGNAL ;
    - carry_0 ( u_add_0 COUT ) ( u_add_1 CIN ) + USE SIGNAL ;
    - carry_1 ( u_add_1 COUT ) ( u_add_2 CIN ) + USE SIGNAL ;
    - carry_2 ( u_add_2 COUT ) ( u_add_3 CIN ) + USE SIGNAL ;
    - clk_cfg ( PIN clk_cfg ) ( spare_1_flop CLK ) + USE CLOCK ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( u_reg_0 CLK ) ( u_reg_1 CLK ) ( u_reg_2 CLK ) ( spare_0_flop CLK ) ( u_pipe_0 CLK )
      ( u_pipe_1 CLK ) ( u_pipe_2 CLK ) ( u_pipe_3 CLK ) + USE CLOCK ;
    - din ( PIN din ) ( input1 A ) ( ANTENNA_1 DIODE ) + USE SIGNAL ;
    - dout ( output1 X ) ( PIN dout ) + USE SIGNAL ;
    - net1 ( input1 X ) ( _101_ B ) ( _102_ B ) ( u_add_0 A ) + USE SIGNAL ;
    - net2 ( max_cap1 X ) ( u_reg_0 SCE ) ( u_reg_1 SCE ) ( u_reg_2 SCE ) ( spare_0_flop SCE ) ( spare_1_flop SCE ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( u_reg_0 RESET_B ) ( u_reg_1 RESET_B ) ( u_reg_2 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( max_cap1 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reg_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_drive_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_0_flop_scan_q ( spare_0_flop Q ) ( u_reg_1 SCD ) + USE SIGNAL ;
    - spare_0_hi ( spare_0_tie HI ) ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) ( spare_0_nand_1 A ) ( spare_0_nand_1 B ) ( spare_0_aoi A1 ) ( spare_0_aoi A2 )
      ( spare_0_aoi B1 ) ( spare_0_flop RESET_B ) + USE SIGNAL ;
    - spare_0_lo ( spare_0_tie LO ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_nor_0 A ) ( spare_0_nor_0 B ) ( spare_0_nor_1 A ) ( spare_0_nor_1 B )
      ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 ) ( spare_0_mux A0 ) ( spare_0_mux A1 ) ( spare_0_mux S ) ( spare_0_buf A )
      ( spare_0_flop D ) + USE SIGNAL ;
    - spare_1_flop_scan_q ( spare_1_flop Q ) ( u_reg_2 SCD ) + USE SIGNAL ;
    - spare_1_hi ( spare_1_tie HI ) ( spare_1_nand_0 A ) ( spare_1_nand_0 B ) ( spare_1_nand_1 A ) ( spare_1_nand_1 B ) ( spare_1_aoi A1 ) ( spare_1_aoi A2 )
      ( spare_1_aoi B1 ) ( spare_1_flop RESET_B ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tie LO ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_nor_0 A ) ( spare_1_nor_0 B ) ( spare_1_nor_1 A ) ( spare_1_nor_1 B )
      ( spare_1_oai A1 ) ( spare_1_oai A2 ) ( spare_1_oai B1 ) ( spare_1_mux A0 ) ( spare_1_mux A1 ) ( spare_1_mux S ) ( spare_1_buf A )
      ( spare_1_flop D ) + USE SIGNAL ;
    - sum_0 ( u_add_0 SUM ) ( u_pipe_2 D ) + USE SIGNAL ;
    - sum_1 ( u_add_1 SUM ) ( u_pipe_3 D ) + USE SIGNAL ;
    - sum_3 ( u_add_3 SUM ) ( output1 A ) + USE SIGNAL ;
    - u_pipe_0_q ( u_pipe_0 Q ) ( u_add_1 B ) ( u_reg_1 D ) + USE SIGNAL ;
    - u_pipe_1_q ( u_pipe_1 Q ) ( u_add_2 A ) ( u_reg_2 D ) + USE SIGNAL ;
    - u_pipe_2_q ( u_pipe_2 Q ) ( u_add_2 B ) ( u_add_3 A ) + USE SIGNAL ;
    - u_pipe_3_q ( u_pipe_3 Q ) ( u_add_3 B ) + USE SIGNAL ;
    - u_reg_0_q ( u_reg_0 Q ) ( _101_ A ) ( u_add_0 B ) ( spare_0_flop SCD ) + USE SIGNAL ;
    - u_reg_1_q ( u_reg_1 Q ) ( _102_ A ) ( u_add_1 A ) ( spare_1_flop SCD ) + USE SIGNAL ;
    - u_reg_2_q ( u_reg_2 Q ) ( _103_ A ) ( scan_out_drive_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
