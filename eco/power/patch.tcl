source eco/load.tcl
source flow/scripts/scan_common.tcl

set report [open $::env(REPORTS)/power_patch.txt w]

# The constraints' hold uncertainty between the two clocks.
set CROSSING_HOLD_UNCERTAINTY 0.20
set block [ord::get_db_block]

# PATCHED NETLIST
# The gates and closing registers take their names and cells from the synthesized netlist of the
# patched RTL, so that sign-off pairs them with it. Their enables are rebuilt here from the macro
# pins' nets, and equivalence with that netlist is sign-off's to prove.
set patched {}
set channel [open $::env(POWER_SYNTH)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*sky130_fd_sc_hd__(\w+)\s+\\(\S+\.(?:u_port[01]_clock\.u_gate|g_close\.port[01]_closing\$_DFF_PP0_))\s} \
            $line -> cell name]} {
        dict set patched $name $cell
    }
}
close $channel

proc patched_cell {name} {
    if {![dict exists $::patched $name]} { error "the patched netlist has no instance $name" }
    return [dict get $::patched $name]
}

proc cell {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} { error "no cell sky130_fd_sc_hd__$name" }
    return $master
}

# SHARED NETS
# The core reset, its synchronizer's own output and scan_en reach the macros through buffer trees.
# Each new cell takes the net of its tree that already has a pin nearest to it, and repair buffers
# the new loads later.
proc buffer_tree {net through_mux} {
    set found {}
    set queue [list [list $net [expr {!$through_mux}]]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net collect
        if {$collect} { lappend found $net }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set is_mux [string match *__mux2* $master]
            if {$is_mux && (!$through_mux || [[$term getMTerm] getName] ne "A0")} continue
            if {!$is_mux && ![regexp {__(clk)?buf_\d+$} $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$collect || $is_mux}]]
                }
            }
        }
    }
    return $found
}

proc net_distance {net location} {
    lassign $location x y
    set best ""
    foreach term [$net getITerms] {
        lassign [[$term getInst] getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best eq ""} { error "net [$net getName] has no pin" }
    return $best
}

proc nearest_net {nets location} {
    set best ""
    foreach net $nets {
        set distance [net_distance $net $location]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no net to choose from" }
    return $best
}

# The core reset of the registers leaves its synchronizer through the test-mode bypass mux, and
# the gates' reset term is the synchronizer's own output, ahead of that mux.
set synchronizer [$block findInst {u_core_reset.stages[1]$_DFF_PN0_}]
if {$synchronizer eq "NULL"} { error "no core reset synchronizer" }
set synchronized [[$synchronizer findITerm Q] getNet]
set reset_nets [buffer_tree $synchronized 1]
set sync_nets [buffer_tree $synchronized 0]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} { error "no port scan_en" }
set scan_nets [lrange [buffer_tree [$scan_port getNet] 0] 1 end]
if {![llength $reset_nets] || ![llength $sync_nets] || ![llength $scan_nets]} {
    error "no core reset, synchronizer or scan_en tree found"
}
puts $report "core reset tree nets [llength $reset_nets], synchronizer nets [llength $sync_nets], scan_en tree nets [llength $scan_nets]"

# ADDRESS DRIVERS
# Hold repair must pad upstream of the SRAM address driver pairs, since only those cells meet the
# pin slew limit. The nets from each predriver to its macro pin stay as they are.
set held 0
foreach inst [$block getInsts] {
    if {![regexp {\.u_addr[01]_(pre)?drive} [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 1
            incr held
        }
    }
}
puts $report "address driver nets held $held"

# SCAN CHAINS
# Each chain is walked from its scan_in port through buffers, inverters, scan flops and lockup
# latches to its scan_out port, and must come out as long as the flow's chain list says.
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD" || ([string match *__dlxtn* $master] && $pin eq "D")} {
                lappend found [list pin $term]
            } elseif {[regexp {__(clk)?(buf|inv|bufinv)_\d+$} $master -> clock kind]} {
                set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
    }
    return $found
}

set chain_list {}
set channel [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    if {![regexp {^chain (\d+) flops (\d+) lockups (\d+) clocks (\S+)$} $line -> index flops lockups clocks]} {
        error "unreadable line in $::env(SCAN_CHAINS_IN): $line"
    }
    dict set chain_list $index [list $flops $lockups $clocks]
}
close $channel

# Links that a new register may join: both ends clk_core flops on the rising edge, with no lockup
# latch between them.
set links {}
foreach index [dict keys $chain_list] {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set flops 0
    set previous ""
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set loads [lmap term [$net getITerms] { expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"} }]
            error "chain $index splits or ends after $flops flops ([llength $next] successors) at net [$net getName]: $loads"
        }
        lassign [lindex $next 0] kind term
        if {$kind eq "port"} break
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
            incr flops
            if {$previous ne "" && [clock_root [$previous findITerm CLK]] eq "clk_core:rise"
                && [clock_root [$inst findITerm CLK]] eq "clk_core:rise"} {
                lappend links [list $index $term $net]
            }
            set previous $inst
        } else {
            set previous ""
        }
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "chain $index: [$inst getName] ([[$inst getMaster] getName]) has no output net"
        }
        set net [$output getNet]
    }
    if {$flops != [lindex [dict get $chain_list $index] 0]} {
        error "chain $index has $flops flops, the chain list says [lindex [dict get $chain_list $index] 0]"
    }
}
puts $report "scan chains [dict size $chain_list], links open to a new register [llength $links]"

# EDITS
remove_fillers
set snapshot [placement_snapshot]
set before [net_pins]
global_route -start_incremental

proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "cannot create instance $name" }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr ::added
    return $inst
}

proc add_net {name {type SIGNAL}} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "cannot create net $name" }
    $net setSigType $type
    return $net
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $term connect $net
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$term getNet]
}

# Macro pins lie on the macro's edge. The new cells start there and the legalizer takes them to
# the nearest free sites outside it.
proc pin_location {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [$box xMin] [$box yMin]]
}

set added 0
set gates 0
set closing_registers {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $SRAM_MASTER} continue
    set prefix [regsub {\.u_macro$} [$macro getName] ""]
    set in_use [dict exists $patched $prefix.g_close.port0_closing\$_DFF_PP0_]

    foreach port {0 1} {
        set location [pin_location $macro clk$port]
        set clock [pin_net $macro clk$port]
        set reset [nearest_net $reset_nets $location]
        set sync [nearest_net $sync_nets $location]
        set scan_en [nearest_net $scan_nets $location]
        set enable [add_net $prefix.port${port}_enable]

        # ENABLE
        if {$in_use} {
            set closing_name $prefix.g_close.port${port}_closing\$_DFF_PP0_
            set closing [add_cell [cell s[patched_cell $closing_name]] $closing_name $location]
            set closing_q [add_net $prefix.g_close.port${port}_closing]
            set closing_d [add_net $prefix.port${port}_closing_next]
            connect $closing CLK $clock
            connect $closing RESET_B $reset
            connect $closing D $closing_d
            connect $closing Q $closing_q
            connect $closing SCE $scan_en
            lappend closing_registers $closing

            # The port closes after a write on port 0 and after a read on port 1.
            if {$port == 0} {
                set next [add_cell [cell nor2_1] $prefix.u_port0_closing_next $location]
                connect $next A [pin_net $macro csb0]
                connect $next B [pin_net $macro web0]
                connect $next Y $closing_d
            } else {
                set next [add_cell [cell inv_1] $prefix.u_port1_closing_next $location]
                connect $next A [pin_net $macro csb1]
                connect $next Y $closing_d
            }

            set logic [add_cell [cell nand3b_1] $prefix.u_port${port}_enable $location]
            connect $logic A_N $closing_q
            connect $logic B [pin_net $macro csb$port]
            connect $logic C $sync
            connect $logic Y $enable
        } elseif {$port == 0} {
            set logic [add_cell [cell nand2_1] $prefix.u_port0_enable $location]
            connect $logic A [pin_net $macro csb0]
            connect $logic B $sync
            connect $logic Y $enable
        } else {
            set logic [add_cell [cell inv_1] $prefix.u_port1_enable $location]
            connect $logic A $sync
            connect $logic Y $enable
        }

        # GATE
        set gate_name $prefix.u_port${port}_clock.u_gate
        set gate [add_cell [cell [patched_cell $gate_name]] $gate_name $location]
        set gated [add_net $prefix.port${port}_clk CLOCK]
        connect $gate CLK $clock
        connect $gate GATE $enable
        connect $gate SCE $scan_en
        connect $gate GCLK $gated
        [$macro findITerm clk$port] disconnect
        connect $macro clk$port $gated
        incr gates
        puts $report [format "%-36s CLK %s, reset %s, synchronizer %s, scan_en %s" $gate_name [$clock getName] \
            [$reset getName] [$sync getName] [$scan_en getName]]
    }
}
# Each closing register joins a chain of its own, at the open link whose next flop lies nearest,
# so that every chain grows by one flop at most.
set used {}
foreach closing $closing_registers {
    lassign [$closing getLocation] x y
    set best ""
    foreach link $links {
        lassign $link index term net
        if {$index in $used} continue
        lassign [[$term getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $link
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no chain left for [$closing getName]" }
    lassign $best index term net
    lappend used $index
    [$closing findITerm SCD] connect $net
    $term disconnect
    $term connect [[$closing findITerm Q] getNet]
    dict set chain_list $index [lreplace [dict get $chain_list $index] 0 0 [expr {[lindex [dict get $chain_list $index] 0] + 1}]]
    puts $report [format "%-48s chain %d, before %s, %.1f um from it" [$closing getName] $index \
        [[$term getInst] getName] [expr {$best_distance / 1000.0}]]
}
set channel [open $::env(REPORTS)/scan_chains.txt w]
dict for {index entry} $chain_list {
    lassign $entry flops lockups clocks
    puts $channel "chain $index flops $flops lockups $lockups clocks $clocks"
}
close $channel

set expected [llength [dict keys $patched *.u_gate]]
if {$gates != $expected || $gates != 16} { error "$gates port gates added, the patched netlist has $expected" }
puts $report "port gates added $gates"
puts $report "cells added $added"
global_connect

# The new loads hang on nets that the functional mode holds constant (scan_en) or that were sized
# for their old loads, so design repair runs here with the test inputs free.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $ECO_SLEW_MARGIN
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalize_changes $snapshot
check_placement -verbose

lassign [reroute $before power_patch] touched violations antennas
puts $report "nets rerouted $touched"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"

read_parasitics power_patch

# SCAN LINKS AND CROSSINGS
# The functional mode holds scan_en low, so the kit-update ECO's repair that follows does not time
# the new scan links. Hold is repaired here with the test inputs free, as the flow repaired it.
# Sign-off's extraction puts the capture trunk of clk_core up to 0.094 ns later than this one does,
# which left the clk_cfg to clk_core transfers of the kit-update ECO at +0.021 ns at ff. Their hold
# uncertainty is raised by 0.10 ns for this repair alone, so that they reach the margin there too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_uncertainty -hold [expr {$CROSSING_HOLD_UNCERTAINTY + 0.10}] -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set snapshot [placement_snapshot]
set before [net_pins]
global_route -start_incremental
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}[tool_options repair_hold]
legalize_changes $snapshot
lassign [reroute $before power_patch_hold] touched violations antennas
puts $report "scan hold repair: nets rerouted $touched, router violations $violations, antenna violations $antennas"
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_clock_uncertainty -hold $CROSSING_HOLD_UNCERTAINTY -from [get_clocks clk_cfg] -to [get_clocks clk_core]
read_parasitics power_patch

write_slacks $report "after patch"
write_long_routes $report "after patch"
close $report
source flow/scripts/save.tcl
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }
