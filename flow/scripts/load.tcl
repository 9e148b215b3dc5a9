source flow/settings/design.tcl

# A derivative's settings file, named by GRADE_SETTINGS, is read after each stage's own settings.
proc grade_settings {} {
    if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { uplevel #0 [list source $::env(GRADE_SETTINGS)] }
}
grade_settings

# Options that the layout tool adds to OpenROAD's commands, none unless its file names them.
proc tool_options {step} { return {} }
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} { source $::env(LAYOUT_OPTIONS) }

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# Stages from the clock tree on time both corners. The SRAM has a typical view alone, which
# serves at each of them under its own derate.
set both_corners [expr {[info exists ::timing_corners] && $::timing_corners}]
if {$both_corners} {
    define_corners {*}[lmap {corner library rules capacitance} $CORNERS { set corner }]
    foreach {corner library rules capacitance} $CORNERS {
        read_liberty -corner $corner $::env($library)
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
} else {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB)
}

# DESIGN
if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
    read_db $::env(DB_IN)
} else {
    read_verilog $::env(NETLIST_IN)
    link_design $::env(TOP)
}

# CONSTRAINTS
# Stages ahead of the clock tree time one corner with ideal clocks. Where TREE_DERATE_ALLOWANCE is
# given, their setup uncertainty takes the spread that the derate will put between the tree's early
# and late edges, which the constraints add while the tree is not built.
set ::scan_inputs_free 1
if {!$both_corners && [info exists ::env(TREE_DERATE_ALLOWANCE)] && $::env(TREE_DERATE_ALLOWANCE) ne ""} {
    set ::tree_derate_allowance $::env(TREE_DERATE_ALLOWANCE)
}
read_sdc $::env(SDC)

# The wire model's capacitance comes from WIRE_RC_DIR's setRC.tcl when the environment names that
# folder (the kit update's scaled copy for the speed grade), else from the platform's.
proc wire_rc_file {} {
    if {[info exists ::env(WIRE_RC_DIR)] && $::env(WIRE_RC_DIR) ne ""} { return $::env(WIRE_RC_DIR)/setRC.tcl }
    return $::env(PLATFORM_DIR)/setRC.tcl
}
source [wire_rc_file]

# WIRES
# The platform's wire resistance lies near the kit's minimum rules, so each corner takes the
# resistance of a minimum-width wire from its own rules and scales the platform's capacitance.
proc rule_resistance {rules} {
    set channel [open $rules]
    set lines [split [read $channel] \n]
    close $channel
    set layers {li1 met1 met2 met3 met4 met5}
    set found {}
    foreach index [lsearch -all -regexp $lines {^Metal [0-9]+ RESOVER 0$}] {
        regexp {^Metal ([0-9]+)} [lindex $lines $index] -> number
        set values [lindex $lines [expr {$index + 2}]]
        if {![regexp {^DIST count [0-9]+ width} [lindex $lines [expr {$index + 1}]]] || [llength $values] != 4} {
            error "$rules: no resistance after line [expr {$index + 1}]"
        }
        dict set found [lindex $layers [expr {$number - 1}]] [lindex $values 3]
    }
    if {[dict size $found] != [llength $layers]} { error "$rules gives the resistance of [dict size $found] layers" }
    return $found
}

proc corner_wires {corner rules capacitance} {
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set resistance [rule_resistance $::env(RC_RULES).$rules.calibre]
    set channel [open [wire_rc_file]]
    set layers 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) } $line -> layer value]} {
            set_layer_rc {*}$options -layer $layer -capacitance [expr {$value * $capacitance}] \
                -resistance [dict get $resistance $layer]
            incr layers
        }
    }
    close $channel
    if {$layers != 6} { error "setRC.tcl gives the capacitance of $layers layers" }
    set_wire_rc {*}$options -signal -layer $::MIN_ROUTING_LAYER
    set_wire_rc {*}$options -clock -layer $::MIN_CLK_ROUTING_LAYER
}

if {$both_corners} {
    foreach {corner library rules capacitance} $CORNERS { corner_wires $corner $rules $capacitance }
} else {
    lassign $CORNERS corner library rules capacitance
    corner_wires "" $rules $capacitance
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}
