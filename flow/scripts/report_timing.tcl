set stage $::env(STAGE)
set report [open $::env(REPORTS)/${stage}_timing.txt w]
puts $report "worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $report "total negative slack [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

# Functional mode holds the test inputs at 0, as sign-off times it. Where the flow's own timing leaves
# them free, the figure is read with them held for a moment.
if {[info exists ::scan_inputs_free] && $::scan_inputs_free} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_case_analysis 0 $test_inputs
    puts $report "functional worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
    unset_case_analysis $test_inputs
} else {
    puts $report "functional worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
}
if {$both_corners} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $report [format "corner %s setup %.3f ns, TNS %.2f ns, hold %.3f ns, TNS %.2f ns" [$scene name] {*}$figures]
    }
}
puts $report ""

# The unit is the RTL instance under lpe_top, the part of the instance name before its first dot.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[string first . $inst] < 0} { return top }
    return [string range $inst 0 [expr {[string first . $inst] - 1}]]
}

# PATHS BY UNIT
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 1.0]
set table {}
foreach end $ends {
    set path [$end path]
    set key "[unit_of [[$path start_path] pin]] -> [unit_of [$path pin]]"
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $table $key]} {
        dict set table $key [list 0 $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }
    dict set table $key [lreplace [dict get $table $key] 0 0 [expr {[lindex [dict get $table $key] 0] + 1}]]
}
puts $report [format "%-40s %9s %9s  %s" "from unit -> to unit" endpoints worst "worst path"]
foreach {key row} $table {
    lassign $row count worst from to
    puts $report [format "%-40s %9d %9.3f  %s -> %s" $key $count $worst $from $to]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $::env(REPORTS)/${stage}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/${stage}_timing.txt
