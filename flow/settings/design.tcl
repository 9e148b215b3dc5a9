# KIT
set PLACE_SITE unithd
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14
set SRAM_MASTER sky130_sram_2kbyte_1rw1r_32x512_8
set DRIVER_MASTER sky130_fd_sc_hd__clkinv_16
set PREDRIVER_MASTER sky130_fd_sc_hd__inv_16

# ROUTING
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
set PIN_LAYER_HORIZONTAL met3
set PIN_LAYER_VERTICAL met2

# CORNERS
# Name, Liberty from the environment, the kit's extraction rules that give the wire resistance, and
# the scale on the platform's wire capacitance that those rules give over the nominal ones. Stages
# before the clock tree time the first corner alone.
set CORNERS {
    ss_100C_1v60 LIB_SLOW max 1.08
    ff_n40C_1v95 LIB_FAST min 0.91
}
