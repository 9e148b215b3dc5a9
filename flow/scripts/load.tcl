source flow/settings/design.tcl

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)

# DESIGN
if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
    read_db $::env(DB_IN)
} else {
    read_verilog $::env(NETLIST_IN)
    link_design $::env(TOP)
}

# CONSTRAINTS
set ::scan_inputs_free 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}
