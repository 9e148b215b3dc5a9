source flow/scripts/load.tcl
source flow/settings/place.tcl
grade_settings
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Long nets that the placer left unbuffered are repaired before timing is judged, as their slews
# would hide the paths that matter.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

source flow/scripts/report_timing.tcl
source flow/scripts/save.tcl
