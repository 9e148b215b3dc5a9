source eco/load.tcl

# The signed-off layout as it stands, timed on the installed rules and then on the scaled ones.
set report [open $::env(REPORTS)/eco_scale.txt w]
puts $report "banned instances [llength [banned_instances]]"
foreach {label rules} [list "kit rules" $::env(KIT_RULES) "scaled rules" $::env(RC_RULES)] {
    read_parasitics eco_scale $rules
    write_slacks $report $label
    write_long_routes $report $label
}
close $report
