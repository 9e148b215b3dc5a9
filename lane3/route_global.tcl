set timing_corners 1
set clock_tree_built 1
source flow/scripts/load.tcl
source flow/settings/route.tcl
grade_settings
source flow/scripts/legalize.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/route_global_congestion.rpt
estimate_parasitics -global_routing

# REPAIR AT GLOBAL ROUTE
set snapshot [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin $SLEW_MARGIN
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN
legalize_changes $snapshot
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_MARGIN
check_placement -verbose
set antennas [check_antennas]
global_connect

# The trial stops here, so the guides are kept for counting the channel crossings.
write_guides $::env(GUIDES_OUT)
source flow/scripts/report_timing.tcl
set report [open $::env(REPORTS)/route_global_timing.txt a]
puts $report "antenna violations on global routes $antennas"
close $report
source flow/scripts/save.tcl
