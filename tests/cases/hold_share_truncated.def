# expect hold_share.py: cannot read the layout
VERSION 5.8 ;
DESIGN cut_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 2720 ) ;
COMPONENTS 3 ;
    - u_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 3680 0 ) N ;
    - u_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 0 ) N ;
END COMPONENTS
END DESIGN
