foreach file [glob flow/settings/*.tcl] { source $file }
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
source flow/pin_order.tcl
source flow/scripts/scan_common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(DB_IN)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set facts_file [open $::env(FACTS_OUT) w]

proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }
proc fact {args} { puts $::facts_file [join $args " "] }

fact stage $::env(STAGE)
fact die [box [$block getDieArea]]
fact core [box [$block getCoreArea]]
foreach row [$block getRows] {
    set site [$row getSite]
    fact site [um [$site getWidth]] [um [$site getHeight]]
    break
}

# SETTINGS
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CORE_UTILIZATION CORE_ASPECT MACRO_MARGIN
              MACRO_ROW_CHANNEL CHANNEL_DENSITY DRIVER_REACH SCAN_CHAINS SCAN_BALANCE OUTLINE MACRO_CHANNEL_SHARES SPARE_SHARE} {
    fact setting $name [set $name]
}

# CELLS
set area(std) 0.0
set area(taps) 0.0
set area(fill) 0.0
set area(decap) 0.0
set area(macros) 0.0
set area(pending_scan) 0.0
set area(spares) 0.0
set scan_flops {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set area(macros) [expr {$area(macros) + $size}]
        fact macro [$inst getName] $name [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER" || [string match *__fill* $name]} {
        set kind fill
    } elseif {[string match *decap* $name]} {
        set kind decap
    } else {
        set kind std
    }
    set area($kind) [expr {$area($kind) + $size}]
    if {[string match spare_* [$inst getName]]} { set area(spares) [expr {$area(spares) + $size}] }
    if {[$inst getPlacementStatus] ne "NONE" && $kind ni {fill decap}} { lappend cells [list $inst $size] }
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> flop]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
        set area(pending_scan) [expr {$area(pending_scan) + [$twin getWidth] * [$twin getHeight] / $dbu / $dbu - $size}]
    }
    if {[string match sky130_fd_sc_hd__sdf* $name]} { lappend scan_flops $inst }
}
fact area std [format %.1f $area(std)] taps [format %.1f $area(taps)] fill [format %.1f $area(fill)] \
    decap [format %.1f $area(decap)] macros [format %.1f $area(macros)] pending_scan [format %.1f $area(pending_scan)] \
    spares [format %.1f $area(spares)]

# KEEP-OUTS
foreach blockage [$block getBlockages] {
    fact blockage [box [$blockage getBBox]] [$blockage getMaxDensity] [$blockage isSoft]
}

# Cell area in channels and margins
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros]} {
    set core [$block getCoreArea]
    set xs {}
    set ys {}
    foreach inst $macros {
        set outline [$inst getBBox]
        lappend xs [$outline xMin] [$outline xMax]
        lappend ys [$outline yMin] [$outline yMax]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set regions [list \
        west [list [$core xMin] [lindex $ys 0] [lindex $xs 0] [$core yMax]] \
        east [list [lindex $xs end] [lindex $ys 0] [$core xMax] [$core yMax]] \
        north [list [lindex $xs 0] [lindex $ys end] [lindex $xs end] [$core yMax]]]
    for {set i 1} {$i + 1 < [llength $xs]} {incr i 2} {
        lappend regions column_channel_[expr {($i + 1) / 2}] [list [lindex $xs $i] [lindex $ys 0] [lindex $xs [expr {$i + 1}]] [lindex $ys end]]
    }
    for {set i 1} {$i + 1 < [llength $ys]} {incr i 2} {
        lappend regions row_channel_[expr {($i + 1) / 2}] [list [lindex $xs 0] [lindex $ys $i] [lindex $xs end] [lindex $ys [expr {$i + 1}]]]
    }
    foreach {name region} $regions {
        lassign $region x0 y0 x1 y1
        set inside 0.0
        foreach cell $cells {
            lassign $cell inst size
            lassign [$inst getLocation] x y
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside [expr {$inside + $size}] }
        }
        fact region $name [um $x0] [um $y0] [um $x1] [um $y1] [format %.1f $inside]
    }
}

# PINS
foreach term [$block getBTerms] {
    set pins [$term getBPins]
    if {![llength $pins]} {
        fact pin [$term getName] [$term getSigType] none
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            fact pin [$term getName] [$term getSigType] [[$shape getTechLayer] getName] [box $shape]
        }
    }
}

# ADDRESS PINS
foreach macro $macros {
    foreach term [$macro getITerms] {
        set pin_name [[$term getMTerm] getName]
        if {![string match addr* $pin_name]} continue
        set net [$term getNet]
        set kind constant
        set reach 0
        set status -
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                set master [[$driver getMaster] getName]
                if {$master eq $DRIVER_MASTER} {
                    set kind driver
                    lassign [$other getAvgXY] found x y
                    set pin [$term getBBox]
                    set reach [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
                    set status [$driver getPlacementStatus]
                } elseif {![string match *conb* $master]} {
                    set kind other
                }
            }
        }
        fact address_pin [$macro getName]/$pin_name $kind [um $reach] $status
    }
}

# SCAN
# Repair can put buffers and inverter pairs into a chain, so each step follows them.
proc chain_targets {net} {
    set targets {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net parity
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend targets [list port [$bterm getName] $parity] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend targets [list flop $inst $parity]
            } elseif {[string match *dlxtn* $master] && $pin eq "D"} {
                lappend targets [list lockup $inst $parity]
            } elseif {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv|bufinv)_[0-9]+$} $master -> kind]} {
                set flip [expr {$kind in {inv clkinv bufinv} ? !$parity : $parity}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [list [$out getNet] $flip] }
                }
            }
        }
    }
    return $targets
}

set clocks {}
foreach inst $scan_flops { dict set clocks $inst [clock_root [$inst findITerm CLK]] }
set stitched [expr {[$block findBTerm "scan_in\[0\]"] ne "NULL" && [[$block findBTerm "scan_in\[0\]"] getNet] ne "NULL"
                    && [llength [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms]] > 0}]
fact scan flops [llength $scan_flops] stitched $stitched
if {$stitched} {
    set successor {}
    set first_stages {}
    foreach stages [find_synchronizers $SYNCHRONIZERS $clocks] {
        dict set first_stages [lindex $stages 0] 1
        for {set i 0} {$i + 1 < [llength $stages]} {incr i} {
            dict set successor [lindex $stages $i] [lindex $stages [expr {$i + 1}]]
        }
    }
    set on_chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops 0
        set lockups 0
        set changes 0
        set unlatched 0
        set broken_syncs 0
        set previous ""
        set latched 0
        set end none
        for {set step 0} {$step < [llength $scan_flops] + 100} {incr step} {
            set targets [chain_targets $net]
            if {[llength $targets] != 1} {
                set end "broken_after_[expr {$previous eq "" ? "scan_in" : [$previous getName]}]_[llength $targets]_targets"
                break
            }
            lassign [lindex $targets 0] kind target parity
            if {$parity} {
                set end "inverted_before_[expr {$kind eq "port" ? $target : [$target getName]}]"
                break
            }
            if {$kind eq "port"} {
                set end $target
                break
            }
            if {$kind eq "lockup"} {
                incr lockups
                set latched 1
                set net [[$target findITerm Q] getNet]
                continue
            }
            if {$previous ne ""} {
                if {[dict get $clocks $previous] ne [dict get $clocks $target]} {
                    incr changes
                    if {!$latched} { incr unlatched }
                }
                if {[dict exists $successor $previous] && [dict get $successor $previous] ne $target} { incr broken_syncs }
            }
            if {[dict exists $on_chains $target]} {
                set end "loop_at_[$target getName]"
                break
            }
            dict set on_chains $target $index
            incr flops
            set latched 0
            set previous $target
            set net [[$target findITerm Q] getNet]
        }
        set last_first [expr {$previous ne "" && [dict exists $first_stages $previous]}]
        fact chain $index flops $flops lockups $lockups changes $changes unlatched $unlatched \
            broken_synchronizers $broken_syncs ends_on_first_stage $last_first end $end
    }
    fact scan on_chains [dict size $on_chains]
}

# Scan enable tree
set enable [[$block findBTerm scan_en] getNet]
set nets [list [list $enable 0]]
set buffers 0
set reached 0
set inverted 0
while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[[$term getMTerm] getName] eq "SCE"} {
            if {$parity} { incr inverted } else { incr reached }
        } elseif {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv|bufinv)_[0-9]+$} $master -> kind]} {
            incr buffers
            set flip [expr {$kind in {inv clkinv bufinv} ? !$parity : $parity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [list [$out getNet] $flip] }
            }
        }
    }
}
set select_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} { incr select_pins }
}
fact scan_enable port_loads [llength [lmap term [$enable getITerms] { expr {[$term isInputSignal] ? 1 : [continue]} }]] \
    buffers $buffers reached $reached inverted $inverted select_pins $select_pins

fact end
close $facts_file
