source eco/load.tcl
source flow/settings/cts.tcl
source flow/settings/repair.tcl
grade_settings
source compact/eco_settings.tcl

set report [open $::env(REPORTS)/compact_eco.txt w]
read_parasitics compact_eco_before
write_slacks $report "before ECO"

proc worst_leaf_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        if {[string match *sram* [get_name [[$pin instance] liberty_cell]]]} continue
        foreach edge {rise fall} {
            set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew $edge max])}]
        }
    }
    return $worst
}

# CLOCK LEAVES
# The tree builder sizes a leaf by its estimate of the wire. A leaf whose routed wire came out
# heavier drives its register clock pins past CLOCK_LEAF_SLEW at ss, which is about 130 ps at tt,
# 20 ps inside sign-off's limit. Its clkbuf_4 or clkbuf_8 becomes a clkbuf_16.
set heavy {}
foreach pin [all_registers -clock_pins] {
    if {[string match *sram* [get_name [[$pin instance] liberty_cell]]]} continue
    set slew 0.0
    foreach edge {rise fall} { set slew [expr {max($slew, [[lindex [$pin vertices] 0] slew $edge max])}] }
    if {$slew <= $CLOCK_LEAF_SLEW * 1e-9} continue
    foreach other [get_pins -of_objects [$pin net]] {
        if {[get_property $other direction] ne "output"} continue
        set driver [$other instance]
        if {[get_name [$driver liberty_cell]] in {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}} {
            dict set heavy [get_full_name $driver] 1
        }
    }
}
puts $report [format "register clock pins at most %.3f ns at ss before ECO: worst %.3f ns" $CLOCK_LEAF_SLEW \
    [expr {[worst_leaf_slew] * 1e9}]]

remove_fillers
set snapshot [placement_snapshot]
set before [net_pins]
global_route -start_incremental
foreach name [dict keys $heavy] {
    replace_cell [get_cells $name] sky130_fd_sc_hd__clkbuf_16
}
puts $report "clock leaves resized to clkbuf_16 [dict size $heavy]: [dict keys $heavy]"

# USEFUL SKEW
# Registers that still miss setup at ss, while the paths that they launch have room, take a later
# clock: their clock pins move behind a clkbuf_4 on their own leaf net. The assigner's stored rows
# are the case, missing by up to 0.3 ns with their own paths out at +0.7 ns and more.
proc escaped {name} { string map {[ \\[ ] \\]} $name }
set late {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$end slack]
    set inst [[$end pin] instance]
    set clock_pin [get_pins -quiet [escaped [get_full_name $inst]]/CLK]
    if {![llength $clock_pin]} continue
    set out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    if {![llength $out]} continue
    if {[[lindex $out 0] slack] < -$slack + $USEFUL_SKEW_ROOM * 1e-9} continue
    dict lappend late [get_full_name [$clock_pin net]] [get_full_name $clock_pin]
}
set moved 0
foreach {net pins} $late {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $pins {
        lassign [[$block findITerm $name] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x / double($dbu)}]
        set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    insert_buffer -buffer_cell $USEFUL_SKEW_BUFFER -load_pins [get_pins [lmap name $pins { escaped $name }]] \
        -location $location -buffer_name useful_skew -net_name useful_skew
    incr moved [llength $pins]
}
puts $report "registers behind a $USEFUL_SKEW_BUFFER for useful skew $moved, on [dict size $late] leaf nets"

# LAST VIOLATIONS
# The repair stage ends within a few ps of setup on the assigner's loop, and with a few slews over
# their limits. One more round of the same repairs runs on the extracted wires.
repair_design -slew_margin $REPAIR_SLEW_MARGIN
repair_timing -setup -setup_margin $REPAIR_SETUP_MARGIN {*}[tool_options repair_setup]
repair_timing -hold -hold_margin $REPAIR_HOLD_MARGIN {*}[tool_options repair_hold]
legalize_changes $snapshot

lassign [reroute $before compact_eco] touched violations antennas
puts $report "nets rerouted $touched, router violations $violations, antenna violations $antennas"

read_parasitics compact_eco
write_slacks $report "after ECO"
puts $report [format "register clock pins after ECO: worst %.3f ns at ss" [expr {[worst_leaf_slew] * 1e9}]]
close $report

source flow/scripts/save.tcl
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }
