set timing_corners 1
set clock_tree_built 1
source flow/scripts/load.tcl
source flow/settings/route.tcl
source flow/scripts/legalize.tcl
source eco/settings.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# WIRES
# corner_wires reads the platform's capacitance from PLATFORM_DIR. Pointing it at the kit folder
# for the call gives the flow's wire model the kit update's scale on each layer.
set platform $::env(PLATFORM_DIR)
set ::env(PLATFORM_DIR) $::env(ECO_KIT)
foreach {corner library rules capacitance} $CORNERS { corner_wires $corner $rules $capacitance }
set ::env(PLATFORM_DIR) $platform

# BANNED CELLS
set banned {}
set channel [open $::env(ECO_KIT)/banned_cells.txt]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set banned [lindex $line 0] [lindex $line 1]
}
close $channel
if {![dict size $banned]} { error "$::env(ECO_KIT)/banned_cells.txt lists no cell" }
set_dont_use [concat $::env(DONT_USE) [dict keys $banned]]

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::banned [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# The functional mode, as sign-off times it, with the test inputs held at 0.
set ::scan_inputs_free 0
read_sdc $::env(SDC)

# PARASITICS
# Each corner is extracted with the rules in RC_RULES, the scaled copies unless told otherwise.
proc read_parasitics {name {rule_base ""}} {
    if {$rule_base eq ""} { set rule_base $::env(RC_RULES) }
    foreach {corner library rules capacitance} $::CORNERS {
        extract_parasitics -ext_model_file $rule_base.$rules.calibre
        write_spef $::env(RESULTS)/${name}_$corner.spef
        read_spef -corner $corner $::env(RESULTS)/${name}_$corner.spef
    }
}

# SLACK
proc corner_slacks {} {
    set found {}
    foreach scene [sta::scenes] {
        lappend found [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $found
}

proc write_slacks {channel label} {
    foreach {corner setup hold} [corner_slacks] {
        puts $channel [format "%-14s corner %s setup %.3f ns, hold %.3f ns" $label $corner $setup $hold]
    }
}

# The long routes cross the channels between the SRAM columns. The calibration data leaves the
# north-east SRAMs for the lanes and the packer, whose profile leaves by the prof_* pins, and the
# column stream enters by the col_* pins for the assigner. Each is timed stage by stage.
proc long_routes {} {
    set read_data [get_pins -of_objects [get_cells -hierarchical *cmem*.u_macro] -filter "direction == output && name =~ dout1*"]
    set read_registers [get_cells {u_cmem*.dout1* g_cmem3.u_cmem3.dout1*}]
    set lanes [get_cells g_cal*]
    return [list \
        "SRAM port 1 to its read registers" [list -from $read_data] \
        "read registers to the lanes" [list -from $read_registers -to $lanes] \
        "lanes to the packer" [list -from $lanes -to [get_cells u_pack.*]] \
        "packer to the prof_* pins" [list -to [get_ports prof_*]] \
        "col_* pins to the input registers" [list -from [get_ports col_*]] \
        "input registers to the assigner" [list -from [get_cells u_input.*] -to [get_cells u_assign.*]]]
}

proc write_long_routes {channel label} {
    foreach {name options} [long_routes] {
        set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$options]
        if {![llength $ends]} { error "no timed path for the long route '$name'" }
        set path [[lindex $ends 0] path]
        puts $channel [format "%-14s %-36s %7.3f ns  %s -> %s" $label $name [sta::time_sta_ui [[lindex $ends 0] slack]] \
            [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }
}

# REROUTE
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

# The wires of every net whose pins changed or moved are taken up, the incremental global route
# opened before the edits is closed, and the router finishes the touched nets. Rerouted long nets
# can break the antenna rules again, so antenna repair and detailed routing alternate until clean.
proc reroute {before name} {
    set block [ord::get_db_block]
    set touched 0
    dict for {net_name pins} [net_pins] {
        if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    global_route -end_incremental
    set antennas 0
    for {set round 0} {$round <= $::ECO_ANTENNA_ROUNDS} {incr round} {
        if {$round} { repair_antennas $::DIODE_CELL -ratio_margin $::ANTENNA_MARGIN }
        detailed_route -output_drc $::env(REPORTS)/${name}_drc.rpt
        set file [open $::env(REPORTS)/${name}_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
        set antennas [check_antennas -report_file $::env(REPORTS)/${name}_antennas.rpt]
        if {!$antennas} break
    }
    global_connect
    return [list $touched $violations $antennas]
}
