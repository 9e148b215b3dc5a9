source flow/scripts/load.tcl
source flow/settings/scan.tcl
grade_settings
source flow/scripts/scan_common.tcl

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] is not placed" }
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain eq ""} { error "no clock port found for [$inst getName]" }
    if {[string match *sdfrtn* [[$inst getMaster] getName]]} {
        set domain [string map {:rise :fall :fall :rise} $domain]
    }
    dict set flops $inst $domain
}

# SYNCHRONIZERS
# A synchronizer is stitched as one piece from its first stage to its last, so that no stage but
# the last feeds anything beyond the next stage.
set units [find_synchronizers $SYNCHRONIZERS $flops]
set grouped {}
foreach inst [join $units] { dict set grouped $inst 1 }
foreach inst [dict keys $flops] {
    if {![dict exists $grouped $inst]} { lappend units [list $inst] }
}

# CHAINS BY LOCATION
# Units are cut into bands of equal flop count from south to north. Each chain runs east along the
# lower half of its band and back west along the upper half, so both ends lie at the west edge.
set total [dict size $flops]
set by_height [lsort -integer -index 1 [lmap unit $units { list $unit [lindex [center [lindex $unit 0]] 1] }]]
set chains {}
set chain {}
set count 0
set index 0
foreach entry $by_height {
    set unit [lindex $entry 0]
    lappend chain $unit
    incr count [llength $unit]
    if {$count >= round(($index + 1) * $total / double($SCAN_CHAINS)) && $index < $SCAN_CHAINS - 1} {
        lappend chains $chain
        set chain {}
        incr index
    }
}
lappend chains $chain
if {[llength $chains] != $SCAN_CHAINS} { error "made [llength $chains] chains, not $SCAN_CHAINS" }

# Every chain ends on a flop with a reset. A chain that has none takes the one nearest to it from
# the closest chain that has two or more. Spare flops have their reset tied off, so they never end
# a chain.
proc ends_chain {unit} {
    set inst [lindex $unit 0]
    expr {[llength $unit] == 1 && [regexp {__sdf[rs]tp} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}
proc reset_units {chain} {
    lmap unit $chain { expr {[ends_chain $unit] ? $unit : [continue]} }
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[llength [reset_units $chain]]} continue
    set heights [lmap unit $chain { lindex [center [lindex $unit 0]] 1 }]
    set middle [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    set taken 0
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
        set donor [expr {$index + $step}]
        if {$donor < 0 || $donor >= [llength $chains]} continue
        set candidates [reset_units [lindex $chains $donor]]
        if {[llength $candidates] < 2} continue
        set nearest [lindex [lsort -integer -index 1 [lmap unit $candidates {
            list $unit [expr {abs([lindex [center [lindex $unit 0]] 1] - $middle)}]
        }]] 0 0]
        set donor_chain [lindex $chains $donor]
        set position [lsearch -exact $donor_chain $nearest]
        lset chains $donor [lreplace $donor_chain $position $position]
        lset chains $index [concat $chain [list $nearest]]
        set taken 1
        break
    }
    if {!$taken} { error "chain $index has no flop with a reset, and no other chain can spare one" }
}

set ordered_chains {}
foreach chain $chains {
    set heights [lsort -integer [lmap unit $chain { lindex [center [lindex $unit 0]] 1 }]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set lower {}
    set upper {}
    foreach unit $chain {
        lassign [center [lindex $unit 0]] x y
        if {$y < $middle} { lappend lower [list $unit $x] } else { lappend upper [list $unit $x] }
    }
    set route [concat [lsort -integer -index 1 $lower] [lsort -integer -decreasing -index 1 $upper]]

    # Each clock keeps one stretch of the chain, the most common first.
    set domains {}
    foreach entry $route { dict lappend domains [dict get $flops [lindex [lindex $entry 0] 0]] [lindex $entry 0] }
    set order [lsort -decreasing -integer -index 1 [lmap {domain list} $domains { list $domain [llength $list] }]]
    set stretches [lmap pair $order { dict get $domains [lindex $pair 0] }]

    # The chain ends on a flop with a reset, so that scan_out is known from the first reset on in
    # functional mode. The nearest such flop to the end of the last stretch moves to its end. Where
    # the last stretch has none, a stretch that has one goes last, which keeps one change of clock.
    set has_reset {}
    foreach stretch $stretches {
        lappend has_reset [expr {[llength [reset_units $stretch]] > 0}]
    }
    if {![lindex $has_reset end]} {
        set index [lsearch -exact $has_reset 1]
        if {$index >= 0} {
            set stretches [concat [lreplace $stretches $index $index] [list [lindex $stretches $index]]]
        }
    }
    set last [lindex $stretches end]
    set end_unit -1
    for {set position [expr {[llength $last] - 1}]} {$position >= 0} {incr position -1} {
        set unit [lindex $last $position]
        if {[ends_chain $unit]} {
            set end_unit $position
            break
        }
    }
    if {$end_unit < 0} { error "chain [llength $ordered_chains] has no flop with a reset to end on" }
    set last [concat [lreplace $last $end_unit $end_unit] [list [lindex $last $end_unit]]]
    lset stretches end $last
    lappend ordered_chains $stretches
}

set lengths [lmap stretches $ordered_chains { llength [join [join $stretches]] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1 + $SCAN_BALANCE) * $shortest} { error "chains of $shortest to $longest flops are not balanced" }

# STITCH
set lockup [[ord::get_db] findMaster $LOCKUP_CELL]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS)/scan_chains.txt w]
set index 0
foreach stretches $ordered_chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "no scan_in or scan_out port for chain $index" }

    set source [$input getNet]
    set previous ""
    set lockups 0
    foreach stretch $stretches {
        foreach unit $stretch {
            foreach inst $unit {
                if {$previous ne "" && [dict get $flops $previous] ne [dict get $flops $inst]} {
                    # A lockup latch, open while the launching clock is low, holds the data for half
                    # a cycle across the change of clock.
                    set latch [odb::dbInst_create $block $lockup "scan_lockup_${index}_$lockups"]
                    [$latch findITerm D] connect $source
                    [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                    set source [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
                    [$latch findITerm Q] connect $source
                    $latch setLocation {*}[$previous getLocation]
                    $latch setPlacementStatus PLACED
                    incr lockups
                }
                [$inst findITerm SCD] connect $source
                set q [$inst findITerm Q]
                if {[$q getNet] eq "NULL"} {
                    $q connect [odb::dbNet_create $block "[register_name $inst]_scan_q"]
                }
                set source [$q getNet]
                set previous $inst
            }
        }
    }

    # The RTL ties the scan outputs low. The cells that only served that tie go, and a buffer drives
    # the port from the chain.
    set port_net [$output getNet]
    set loose {}
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            lappend loose [$term getInst]
            $term disconnect
        }
    }
    while {[llength $loose]} {
        set inst [lindex $loose 0]
        set loose [lrange $loose 1 end]
        set used 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
            }
        }
        if {$used} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
            $term disconnect
            if {[$term isInputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { lappend loose [$other getInst] }
                }
            } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    set drive [odb::dbInst_create $block $buffer "scan_out_drive_$index"]
    [$drive findITerm A] connect $source
    [$drive findITerm X] connect $port_net
    $drive setLocation {*}[$previous getLocation]
    $drive setPlacementStatus PLACED

    set flops_in_chain [llength [join [join $stretches]]]
    set clocks [lmap stretch $stretches { dict get $flops [lindex [lindex $stretch 0] 0] }]
    puts $report "chain $index flops $flops_in_chain lockups $lockups clocks [join $clocks ,]"
    incr index
}
close $report
global_connect

# Spare flops are kept from repair from here on, as their gates are. The tree builder stops on a
# kept register, so the clock tree stage frees them while it builds the tree.
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} { $inst setDoNotTouch 1 }
}

source flow/scripts/save.tcl
