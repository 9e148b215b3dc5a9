source eco/load.tcl

set rounds [open $::env(REPORTS)/eco_rounds.txt w]
set period [get_property [get_clocks clk_core] period]

# LONG ROUTES
# A long route under its target gets a path delay of the clock period less the target, which
# takes exactly the target off its slack, so that setup repair buffers and sizes it up to the
# target. The check refuses a route on which the exception would loosen a check instead, such as
# a half-cycle path out of an SRAM.
proc long_route_slack {options} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$options]
    if {![llength $ends]} { error "no timed path on a long route ($options)" }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc tighten_long_routes {} {
    set tightened {}
    foreach {name options} [long_routes] {
        set slack [long_route_slack $options]
        if {$slack >= $::LONG_ROUTE_SLACK} continue
        set_max_delay [expr {$::period - $::LONG_ROUTE_SLACK}] {*}$options
        set tight [long_route_slack $options]
        if {abs($slack - $::LONG_ROUTE_SLACK - $tight) > 0.002} {
            error "the path delay on '$name' moves its slack from $slack to $tight ns"
        }
        lappend tightened $name $options
    }
    return $tightened
}

# ROUNDS
# Each round times the layout on the scaled extraction, repairs what misses, and routes the
# touched nets again. The rounds end at one that finds nothing to mend.
set touched_in_all 0
set violations 0
set antennas 0
set clean 0
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
    read_parasitics eco_repair
    set setup_missed 0
    set hold_missed 0
    foreach {corner setup hold} [corner_slacks] {
        puts $rounds [format "round %d corner %s setup %.3f ns, hold %.3f ns" $round $corner $setup $hold]
        if {$setup < 0} { set setup_missed 1 }
        if {$hold < $ECO_HOLD_MARGIN} { set hold_missed 1 }
    }
    set slews [sta::max_slew_violation_count]
    puts $rounds [format "round %d slew violations %d" $round $slews]
    if {$slews} {
        with_output_to_variable violators { report_check_types -max_slew -violators -digits 3 }
        puts $rounds [string trim $violators]
    }
    write_long_routes $rounds "round $round"
    flush $rounds
    set short [tighten_long_routes]
    if {!$setup_missed && !$hold_missed && !$slews && ![llength $short]} {
        set clean 1
        break
    }

    set snapshot [placement_snapshot]
    set before [net_pins]
    global_route -start_incremental

    repair_design -slew_margin $ECO_SLEW_MARGIN
    if {$setup_missed || [llength $short]} {
        repair_timing -setup -setup_margin $ECO_SETUP_MARGIN {*}[tool_options repair_setup]
    }
    foreach {name options} $short {
        unset_path_exceptions {*}$options
        puts $rounds "round $round long route '$name' repaired up to $LONG_ROUTE_SLACK ns"
    }

    # Hold comes last, since the other edits take hold slack too. Only ends under the margin are
    # padded, so the hold slack of the start is spent first, and the hold buffers are plain
    # buffers, as the delay cells are barred.
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}[tool_options repair_hold]
    legalize_changes $snapshot

    lassign [reroute $before eco_repair] touched violations antennas
    puts $rounds "round $round nets touched $touched, router violations $violations, antenna violations $antennas"
    incr touched_in_all $touched
    if {$violations || $antennas} break
}
puts $rounds "nets touched $touched_in_all"
if {!$clean} { puts $rounds "timing still misses after $ECO_ROUNDS rounds" }
close $rounds

source flow/scripts/save.tcl
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }
