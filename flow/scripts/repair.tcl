set timing_corners 1
set clock_tree_built 1
source flow/scripts/load.tcl
source flow/settings/repair.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
grade_settings
source flow/scripts/legalize.tcl
source flow/scripts/clock_arrival.tcl
source flow/scripts/address_inputs.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc read_parasitics {stage} {
    global CORNERS REPAIR_PARASITICS
    foreach {corner library rules capacitance} $CORNERS {
        if {$REPAIR_PARASITICS ne "" && $stage eq "1"} {
            set spef $REPAIR_PARASITICS/$corner.spef
        } else {
            extract_parasitics -ext_model_file $::env(RC_RULES).$rules.calibre
            set spef $::env(RESULTS)/repair_${stage}_$corner.spef
            write_spef $spef
        }
        read_spef -corner $corner $spef
    }
}

# Pins and places of each signal net, to find the nets that an edit touched.
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach term [$net getBTerms] { lappend pins [$term getName] }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# The repair times the functional mode as sign-off does, with the test inputs held at 0.
set ::scan_inputs_free 0
read_sdc $::env(SDC)

# ROUNDS
# Each round times the layout on extracted wires, repairs what misses, and routes the touched nets
# again. The rounds end at one that changes nothing.
set rounds [open $::env(REPORTS)/repair_rounds.txt w]
set touched_in_all 0
set violations 0
set antennas 0
for {set round 1} {$round <= $REPAIR_ROUNDS} {incr round} {
    read_parasitics $round
    set setup_missed 0
    set hold_missed 0
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $rounds [format "round %d corner %s setup %.3f ns, hold %.3f ns" $round [$scene name] $setup $hold]
        if {$setup < 0} { set setup_missed 1 }
        if {$hold < $REPAIR_HOLD_MARGIN} { set hold_missed 1 }
    }
    set slews [sta::max_slew_violation_count]
    set blunt [llength [blunt_address_inputs $PREDRIVER_INPUT_SLEW]]
    puts $rounds [format "round %d slew violations %d, address predrivers over %.2f ns %d" $round $slews $PREDRIVER_INPUT_SLEW $blunt]

    # CLOCK BALANCE
    # The chain behind the clk_cfg port was sized on estimated wires. It takes more buffers where
    # the extracted clk_cfg tree still comes early against clk_core, and gives some up where it
    # comes late.
    set slow [lindex $CORNERS 0]
    set gap [expr {[mean [dict values [register_arrivals clk_core $slow]]] - [mean [dict values [register_arrivals clk_cfg $slow]]]}]
    set delays {}
    set chain {}
    foreach inst [$block getInsts] {
        if {![string match clk_cfg_delay* [$inst getName]]} continue
        lappend chain [$inst getName]
        set times {}
        foreach pin {A X} {
            with_output_to_variable text { report_arrival -scene $slow -digits 4 [get_pins [$inst getName]/$pin] }
            if {![regexp {\(clk_cfg \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no clk_cfg arrival at [$inst getName]/$pin"
            }
            lappend times [expr {($early + $late) / 2}]
        }
        lappend delays [expr {[lindex $times 1] - [lindex $times 0]}]
    }
    if {![llength $delays]} { error "no buffer of the clk_cfg chain found" }
    set step [mean $delays]

    # A round that finds nothing to mend ends the stage, so that the last edits are always judged.
    if {!$setup_missed && !$hold_missed && !$slews && !$blunt && abs($gap) <= $step / 2} {
        set touched 0
        break
    }

    set before [net_pins]
    set snapshot [placement_snapshot]
    global_route -start_incremental
    repair_design -slew_margin $REPAIR_SLEW_MARGIN

    set added [expr {$gap > $step / 2 ? round($gap / $step) : 0}]
    set port [$block findBTerm clk_cfg]
    set box [$port getBBox]
    set location [list [expr {[$box xMax] / double($dbu) + 5}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set index 0} {$index < $added} {incr index} {
        insert_buffer -buffer_cell $BALANCE_BUFFER -net [[$port getNet] getName] -location $location \
            -buffer_name clk_cfg_delay -net_name clk_cfg_delay
    }
    set removed [expr {$gap < -$step / 2 ? min(round(-$gap / $step), [llength $chain] - 1) : 0}]
    if {$removed} { remove_buffers {*}[lrange $chain end-[expr {$removed - 1}] end] }
    puts $rounds [format "round %d clk_cfg %.3f ns early at %.3f ns a buffer, %d buffers added, %d removed" \
        $round $gap $step $added $removed]

    # Only the failing paths are repaired, so that few nets are routed again. Hold comes last,
    # since the other edits take hold slack too.
    if {$setup_missed} {
        repair_timing -setup -setup_margin $REPAIR_SETUP_MARGIN {*}[tool_options repair_setup]
    }
    repair_timing -hold -hold_margin $REPAIR_HOLD_MARGIN {*}[tool_options repair_hold]
    sharpen_address_inputs $PREDRIVER_INPUT_SLEW $SHARPEN_BUFFER
    legalize_changes $snapshot

    # The wires of every net whose pins changed or moved are taken up and routed again.
    set after [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    global_route -end_incremental
    puts $rounds "round $round nets touched $touched"
    if {!$touched} break
    incr touched_in_all $touched

    detailed_route -output_drc $::env(REPORTS)/repair_drc.rpt
    set file [open $::env(REPORTS)/repair_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    set antennas [check_antennas -report_file $::env(REPORTS)/repair_antennas.rpt]
    global_connect
    if {$violations || $antennas} break
}
close $rounds

source flow/scripts/save.tcl
if {$touched} { read_parasitics final }
source flow/scripts/report_timing.tcl
set report [open $::env(REPORTS)/repair_timing.txt a]
puts $report "nets touched $touched_in_all"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }
