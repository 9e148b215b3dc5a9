source eco/load.tcl

set report [open $::env(REPORTS)/eco_swap.txt w]
set start_banned [llength [banned_instances]]
puts $report "banned instances at the start $start_banned"

# The fillers go, so that the new cells find room; the finishing step fills again.
remove_fillers

set snapshot [placement_snapshot]
set before [net_pins]
global_route -start_incremental

proc cell {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} { error "no cell sky130_fd_sc_hd__$name" }
    return $master
}

proc drives_clock {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# A new cell starts at the old one's place, shifted to the right by the cells before it in its
# group, and legalizing finds its site.
proc add_cell {master name origin shift orient} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "cannot create instance $name" }
    lassign $origin x y
    $inst setOrient $orient
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "cannot create net $name" }
    return $net
}

# Signal pins of an instance and their nets, before it is taken out.
proc pin_nets {inst} {
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
        dict set pins [[$term getMTerm] getName] [$term getNet]
    }
    return $pins
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $term connect $net
}

# SWAPS
set swapped {}
set added 0
set removed 0
set twin_drive [dict create {*}$TWIN_DRIVE]
foreach inst [banned_instances] {
    set master [[$inst getMaster] getName]
    regexp {^sky130_fd_sc_hd__(\w+?)_(\d+)$} $master -> family drive
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    if {[dict exists $CLOCK_CELL_SWAPS ${family}_$drive]} {
        lassign [dict get $CLOCK_CELL_SWAPS ${family}_$drive] clock_cell plain_cell
        set new [expr {[drives_clock $inst] ? $clock_cell : $plain_cell}]
        replace_cell $name sky130_fd_sc_hd__$new
        dict lappend swapped "$master -> $new" $name
        continue
    }

    if {[regexp $DELAY_FAMILIES $family]} {
        replace_cell $name sky130_fd_sc_hd__buf_$drive
        dict lappend swapped "$master -> buf_$drive" $name
        continue
    }

    set pins [pin_nets $inst]
    if {[dict exists $INVERTING_TWIN $family]} {
        set twin [dict get $INVERTING_TWIN $family]_[dict get $twin_drive $drive]
        odb::dbInst_destroy $inst
        set gate [add_cell [cell $twin] $name $location 0 $orient]
        set middle [add_net ${name}_eco_n]
        dict for {pin net} $pins {
            connect $gate [expr {$pin eq "X" ? "Y" : $pin}] [expr {$pin eq "X" ? $middle : $net}]
        }
        set inverter [add_cell [cell inv_$drive] ${name}_eco_inv $location [[$gate getMaster] getWidth] $orient]
        connect $inverter A $middle
        connect $inverter Y [dict get $pins X]
        dict lappend swapped "$master -> $twin + inv_$drive" $name
        incr added 2
        incr removed
        continue
    }

    # A 4-input mux becomes a tree of three 2-input muxes, S0 in the first rank and S1 in the last.
    if {$family eq "mux4"} {
        odb::dbInst_destroy $inst
        set offset 0
        foreach rank {0 1} {low high} {A0 A1 A2 A3} {
            set leaf [add_cell [cell mux2_1] ${name}_eco_$rank $location $offset $orient]
            connect $leaf A0 [dict get $pins $low]
            connect $leaf A1 [dict get $pins $high]
            connect $leaf S [dict get $pins S0]
            connect $leaf X [add_net ${name}_eco_n$rank]
            incr offset [[$leaf getMaster] getWidth]
        }
        set root [add_cell [cell mux2_$drive] $name $location $offset $orient]
        connect $root A0 [$block findNet ${name}_eco_n0]
        connect $root A1 [$block findNet ${name}_eco_n1]
        connect $root S [dict get $pins S1]
        connect $root X [dict get $pins X]
        dict lappend swapped "$master -> 3 mux2" $name
        incr added 3
        incr removed
        continue
    }

    error "no swap for $name ($master)"
}
global_connect

# LEGALIZE
# Only the new and swapped cells move, every unchanged cell is locked meanwhile.
legalize_changes $snapshot
check_placement -verbose

set left [llength [banned_instances]]
dict for {rule names} $swapped {
    puts $report [format "swap %-50s %6d" $rule [llength $names]]
}
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells swapped in place [expr {$start_banned - $removed}]"
puts $report "banned instances left $left"
if {$left} { error "$left banned instances remain" }

# REROUTE
lassign [reroute $before eco_swap] touched violations antennas
puts $report "nets rerouted $touched"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"

read_parasitics eco_swap
write_slacks $report "after swap"
write_long_routes $report "after swap"
close $report
source flow/scripts/save.tcl
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }
