source eco/load.tcl
source flow/settings/finish.tcl

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

source flow/scripts/save.tcl
write_verilog $::env(NETLIST_OUT)

# TIMING
# The finished layout on the scaled extraction, with the flow's report and the ECO's own figures.
read_parasitics eco
source flow/scripts/report_timing.tcl
set report [open $::env(REPORTS)/eco_finish.txt w]
puts $report "banned instances [llength [banned_instances]]"
write_slacks $report "after ECO"
puts $report "slew violations [sta::max_slew_violation_count]"
write_long_routes $report "after ECO"
close $report
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS)/eco_finish_limits.txt
