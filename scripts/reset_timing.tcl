set timing_corners 1
set clock_tree_built 1
source flow/scripts/load.tcl

# PARASITICS
set stage $::env(STAGE)
foreach {corner library rules capacitance} $CORNERS {
    set spef $::env(RESULTS)/${stage}_$corner.spef
    if {![file exists $spef]} { error "no extracted wires $spef" }
    read_spef -corner $corner $spef
}

# CLEAR ARCS
# The core reset is asserted at a clk_core edge by the last register of its synchronizer, and then
# reaches the clear pins through the reset tree. Paths through those clear pins are timed here like
# any data path, because the timer leaves them out by default and checks the tree at its release
# alone.
set sta_preset_clear_arcs_enabled 1
set margin [expr {[info exists ::env(RESET_MARGIN)] ? $::env(RESET_MARGIN) : 0.0}]
set report [open $::env(RESET_REPORT) w]
set failed 0

proc register_pins {pattern pin} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        if {![string match *_DFF* [get_full_name $cell]]} continue
        set found [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin"]
        if {[llength $found]} { lappend pins {*}$found }
    }
    return $pins
}

# ENDPOINTS
# Held to the check: the registers of the configuration unit's link domain, which the core reset
# does not clear, and port 0 of every calibration macro, which carries coefficient writes. Reported
# only: the prediction macros' pins, the calibration macros' port 1 and the clock gate enables. The
# prediction words are written again before a frame uses them after a core reset, port 1 only
# reads, and each gate's enable is held high through the reset by the synchronizer's own output, so
# a late clear there changes no stored word.
set link_registers {core_sync core_up command_seen command_held table_reading acknowledge result_data* result_error
    run thresh_level* gate_rows* line_row* xmap* predict_nominal}
set groups {}
foreach name $link_registers { dict lappend groups "link registers" {*}[register_pins "u_cfg.$name" D] }
set link_count [llength [dict get $groups "link registers"]]
set macro_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    incr macro_count
    set name [get_full_name $cell]
    if {[string match *pmem* $name]} {
        foreach pin {csb0 web0 addr0* din0*} { dict lappend groups "prediction macro pins" {*}[get_pins -quiet $name/$pin] }
    } else {
        foreach pin {csb0 web0 addr0* din0*} { dict lappend groups "calibration macro port 0" {*}[get_pins -quiet $name/$pin] }
        foreach pin {csb1 addr1*} { dict lappend groups "calibration macro port 1" {*}[get_pins -quiet $name/$pin] }
    }
}
set gate_count 0
foreach cell [get_cells -hierarchical *] {
    if {![string match *sdlclkp* [get_property $cell ref_name]]} continue
    incr gate_count
    dict lappend groups "clock gate enables" {*}[get_pins [get_full_name $cell]/GATE]
}
set held {"link registers" "calibration macro port 0"}
puts $report "endpoints: $link_count link registers, $macro_count macros, $gate_count clock gates"
if {$link_count < 300 || $macro_count != $::env(RESET_MACROS) || $gate_count == 0} {
    puts $report "FAIL  endpoints missing"
    incr failed
}

# PATHS
# A group that no path reaches through a clear pin passes, since the reset reaches it through data
# inputs alone, which sign-off times.
set start [get_cells -quiet {u_core_reset.g_edge.assert_stages[1]*}]
if {[llength $start] != 1} { error "no single last stage of u_core_reset's assertion" }
set clear_pins [concat [get_pins -quiet -of_objects [get_cells -hierarchical *] -filter "lib_pin_name == RESET_B"] \
    [get_pins -quiet -of_objects [get_cells -hierarchical *] -filter "lib_pin_name == SET_B"]]
foreach {group ends} $groups {
    set enforced [expr {$group in $held}]
    foreach {side corner} {max ss_100C_1v60 min ff_n40C_1v95} {
        set paths [find_timing_paths -from $start -through $clear_pins -to $ends -path_delay $side -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            set verdict [expr {$enforced ? "PASS" : "INFO"}]
            puts $report "$verdict  $group, $side $corner: no path through a clear pin, [llength $ends] pins"
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack] - $margin}]
        if {!$enforced} {
            set verdict INFO
        } elseif {$slack >= 0} {
            set verdict PASS
        } else {
            set verdict FAIL
            incr failed
        }
        puts $report [format "%s  %s, %s %s: slack %.3f ns to %s" $verdict $group $side $corner $slack \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $report
if {$failed} { error "$failed of the reset's assertion checks failed" }
