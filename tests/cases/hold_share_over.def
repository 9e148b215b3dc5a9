# expect hold_share.py: FAIL  hold buffers take
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 2720 ) ;
COMPONENTS 5 ;
    - hold12 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 0 0 ) N ;
    - u_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 3680 0 ) N ;
    - u_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 0 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 23460 0 ) N ;
    - FILLER_1 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 23920 0 ) N ;
END COMPONENTS
END DESIGN
