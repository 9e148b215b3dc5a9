set timing_corners 1
set clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/clock_arrival.tcl

# PARASITICS
# A finished layout has its extracted wires at each corner, and earlier stages are estimated.
set stage $::env(STAGE)
set extracted 1
foreach {corner library rules capacitance} $CORNERS {
    if {![file exists $::env(RESULTS)/${stage}_$corner.spef]} { set extracted 0 }
}
if {$extracted} {
    foreach {corner library rules capacitance} $CORNERS {
        read_spef -corner $corner $::env(RESULTS)/${stage}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that launch to or capture from a data port. The test inputs and resets are held or
# bounded apart from the clocks, so they are left out.
set port_cells {}
foreach port [get_ports {col_* s_axil_* scan_in*}] {
    if {[get_property $port direction] ne "input"} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
}
foreach port [get_ports {prof_* s_axil_* scan_out*}] {
    if {[get_property $port direction] ne "output"} continue
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
}

# Clock pins of the SRAMs, by the clock use of their Liberty pins.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        if {[llength $pin] && [get_property $pin is_clock]} { lappend macro_clock_pins $pin }
    }
}
if {![llength $macro_clock_pins]} { error "no macro clock pin found" }

proc span {values mean} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {max($high - $mean, $mean - $low)}]
}

# REPORT
set report [open $::env(REPORTS)/${stage}_clocks.txt w]
puts $report "stage $stage, parasitics [expr {$extracted ? "extracted" : "estimated from the placement"}]"
foreach {corner library rules capacitance} $CORNERS {
    set means {}
    foreach clock {clk_core clk_cfg} {
        set arrivals [register_arrivals $clock $corner]
        set values [dict values $arrivals]
        set mean [mean $values]
        dict set means $clock $mean
        lassign [span $values $mean] low high
        puts $report "clock $clock corner $corner"
        puts $report [format "  registers %d" [llength $values]]
        puts $report [format "  insertion min %.3f mean %.3f max %.3f ns" $low $mean $high]
        puts $report [format "  skew %.3f ns" [expr {$high - $low}]]

        set ports {}
        dict for {pin time} $arrivals {
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects [get_pins $pin]]]]} { lappend ports $time }
        }
        if {[llength $ports]} {
            lassign [span $ports $mean] low high furthest
            puts $report [format "  port registers %d, arrival %.3f to %.3f ns, furthest %.3f ns from the mean" \
                [llength $ports] $low $high $furthest]
        } else {
            puts $report "  port registers 0"
        }

        set macros {}
        foreach pin $macro_clock_pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                lappend macros [expr {($early + $late) / 2}]
            }
        }
        if {[llength $macros]} {
            lassign [span $macros $mean] low high furthest
            puts $report [format "  macro clock pins %d, arrival %.3f to %.3f ns, furthest %.3f ns from the register mean" \
                [llength $macros] $low $high $furthest]
        } else {
            puts $report "  macro clock pins 0"
        }
    }
    puts $report [format "balance corner %s clk_cfg minus clk_core %.3f ns" $corner \
        [expr {[dict get $means clk_cfg] - [dict get $means clk_core]}]]
}
puts $report "end"
close $report
