source flow/scripts/load.tcl
source flow/settings/place.tcl
grade_settings

# The trial route is not saved.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTE_ADJUSTMENT
global_route -congestion_report_file $::env(REPORTS)/$::env(STAGE)_congestion.rpt -allow_congestion

# Where GUIDES_OUT names a file, the route's guides go there for counting the channel crossings.
if {[info exists ::env(GUIDES_OUT)] && $::env(GUIDES_OUT) ne ""} { write_guides $::env(GUIDES_OUT) }
