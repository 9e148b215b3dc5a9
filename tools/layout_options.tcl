# Options of laypnr beyond OpenROAD's, by step. The flow's scripts add them to OpenROAD's commands,
# and another layout tool takes a file of its own or none.
proc tool_options {step} {
    switch $step {
        clock_tree { return [list -max_skew $::CTS_MAX_SKEW -max_slew $::CTS_MAX_SLEW] }
        repair_setup { return {-few_cells} }
        repair_hold { return {-hold_missed_only} }
        default { return {} }
    }
}
