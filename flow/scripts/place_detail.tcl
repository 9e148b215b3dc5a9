source flow/scripts/load.tcl
source flow/settings/place.tcl
set_dont_use $::env(DONT_USE)

# The channel and margin blockages have steered global placement. The legalizer and the placement
# check read a density blockage as a hard one, so from here on they stay as soft blockages.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

# REPAIR
# conb_1 beside some cells breaks npc.2, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every port that switches meets a buffer beside its pin, which also keeps the pin's wire short.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/scripts/report_timing.tcl
source flow/scripts/save.tcl
write_verilog $::env(NETLIST_OUT)
