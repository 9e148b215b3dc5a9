source flow/scripts/load.tcl
source flow/settings/floorplan.tcl
source flow/pin_order.tcl

proc microns {value} { return [expr {$value / double($::dbu)}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# CELL AREA
# The band is sized for the cells after the scan swap, so the flops count at their scan twins' size.
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName] ([$inst getName])" }
        set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

# OUTLINE
set sram [[ord::get_db] findMaster $SRAM_MASTER]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set columns [expr {1 + [tcl::mathfunc::max {*}[lmap {name column row orient} $MACRO_PLACEMENT {set column}]]}]
set rows [expr {1 + [tcl::mathfunc::max {*}[lmap {name column row orient} $MACRO_PLACEMENT {set row}]]}]
set block_width [expr {2 * $MACRO_MARGIN + $columns * $macro_width + ($columns - 1) * $MACRO_CHANNEL}]
set core_width [expr {ceil($block_width / $site_width - 1e-6) * $site_width}]
set block_height [expr {$rows * $macro_height + ($rows - 1) * $MACRO_CHANNEL + $MACRO_MARGIN}]

# Every macro's top edge must sit within MACRO_TOP_OFFSET above a multiple of the router's grid step,
# since other offsets overflowed the router at the SRAMs' upper pins. The band is the lowest height,
# from 0.5 points of utilization over the target upward, that places both rows so.
proc band_for {height} {
    global macro_height rows MACRO_CHANNEL MACRO_GRID_STEP MACRO_TOP_OFFSET CORE_UTILIZATION
    lassign $MACRO_TOP_OFFSET low high
    set band [expr {round($height * $CORE_UTILIZATION / ($CORE_UTILIZATION + 0.5) * 200) / 200.0}]
    for {set step 0} {$step < 2 * $MACRO_GRID_STEP * 200} {incr step} {
        set fits 1
        for {set row 0} {$row < $rows} {incr row} {
            set top [expr {$band + $row * ($macro_height + $MACRO_CHANNEL) + $macro_height}]
            set offset [expr {$top - floor($top / $MACRO_GRID_STEP) * $MACRO_GRID_STEP}]
            if {$offset < $low + 0.05 || $offset > $high - 0.05} { set fits 0 }
        }
        if {$fits} { return $band }
        set band [expr {$band + 0.005}]
    }
    error "no band height puts the macros' top edges on the grid"
}

proc build_floorplan {band} {
    global block core_width block_height row_height PLACE_SITE TAP_CELL_NAME TAP_DISTANCE MACRO_HALO
    foreach row [$block getRows] { odb::dbRow_destroy $row }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
    }
    set core_height [expr {ceil(($band + $block_height) / $row_height) * $row_height}]
    initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
        -core_area [list 0 0 $core_width $core_height] -site $PLACE_SITE
    source $::env(PLATFORM_DIR)/make_tracks.tcl
    return $core_height
}

set target [expr {$CORE_UTILIZATION / 100.0}]
set band [band_for [expr {($cell_area + $scan_growth) / ($target * $core_width)}]]

# BAND AND TAPS
for {set pass 0} {$pass < 4} {incr pass} {
    set core_height [build_floorplan $band]

    # MACROS
    set placed {}
    foreach {name column row orient} $MACRO_PLACEMENT {
        # A generate block may stand above the wrapper, so the name is matched at its end.
        set found [lmap macro $macros {
            expr {[$macro getName] eq $name || [string match *.$name [$macro getName]] ? $macro : [continue]}
        }]
        if {[llength $found] != 1} { error "macro $name matches [llength $found] macros of the design" }
        set inst [lindex $found 0]
        set name [$inst getName]
        set x [expr {$MACRO_MARGIN + $column * ($macro_width + $MACRO_CHANNEL)}]
        set y [expr {$band + $row * ($macro_height + $MACRO_CHANNEL)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
    foreach inst $macros {
        if {$inst ni $placed} { error "macro [$inst getName] has no place in MACRO_PLACEMENT" }
    }

    tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
        -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

    set taps_in_band 0.0
    set taps_above 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_WELLTAP"} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[microns [lindex [$inst getLocation] 1]] < $band} {
            set taps_in_band [expr {$taps_in_band + $area}]
        } else {
            set taps_above [expr {$taps_above + $area}]
        }
    }
    set area [expr {$cell_area + $scan_growth + $taps_in_band + $taps_above}]
    set utilization [expr {$area / ($core_width * $band)}]
    puts [format "pass %d: band %.3f um, taps %.0f um2, utilization %.2f%%" $pass $band \
        [expr {$taps_in_band + $taps_above}] [expr {100 * $utilization}]]
    set per_height [expr {$taps_in_band / $band}]
    set next [band_for [expr {($cell_area + $scan_growth + $taps_above) / ($target * $core_width - $per_height)}]]
    if {$next == $band} break
    set band $next
}
if {$next != $band} { error "the band did not settle" }
if {$utilization > $target + 0.005} { error "utilization [format %.2f [expr {100 * $utilization}]]% is over the target" }

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# CHANNELS AND MARGINS
set core [$block getCoreArea]
set block_top [microns [$core yMax]]
set block_bottom $band
set west_edge [expr {$MACRO_MARGIN}]
set east_edge [expr {$MACRO_MARGIN + $columns * $macro_width + ($columns - 1) * $MACRO_CHANNEL}]
set upper_top [expr {$band + $rows * $macro_height + ($rows - 1) * $MACRO_CHANNEL}]
set regions [list \
    [list 0 $block_bottom $west_edge $block_top] \
    [list $east_edge $block_bottom $core_width $block_top] \
    [list $west_edge $upper_top $east_edge $block_top]]
set mouths {}
set column_channels {}
for {set column 1} {$column < $columns} {incr column} {
    set x [expr {$MACRO_MARGIN + $column * $macro_width + ($column - 1) * $MACRO_CHANNEL}]
    lappend column_channels [list $x $block_bottom [expr {$x + $MACRO_CHANNEL}] $upper_top]

    # The port-0 routes of the SRAMs leave each channel at its mouth and fan out over the band,
    # so the band keeps room for them there.
    lassign $CHANNEL_MOUTH depth reach
    lappend mouths [list [expr {$x - $reach}] [expr {$block_bottom - $depth}] [expr {$x + $MACRO_CHANNEL + $reach}] $block_bottom]
}
for {set row 1} {$row < $rows} {incr row} {
    set y [expr {$band + $row * $macro_height + ($row - 1) * $MACRO_CHANNEL}]
    lappend regions [list $west_edge $y $east_edge [expr {$y + $MACRO_CHANNEL}]]
}
foreach region $regions {
    create_blockage -region $region -max_density $CHANNEL_DENSITY
}

# The column channels carry the port-0 wires of the upper SRAMs down to the band, and cells there
# take the tracks that these wires need.
foreach region $column_channels {
    create_blockage -region $region -max_density $COLUMN_DENSITY
}
foreach region $mouths {
    create_blockage -region $region -max_density $MOUTH_DENSITY
}

# PINS
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set place_pin_layer(bottom) $PIN_LAYER_VERTICAL
set place_pin_layer(left) $PIN_LAYER_HORIZONTAL
foreach {edge first last group} $PIN_ORDER {
    set ports {}
    foreach word $group {
        if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $word -> bus low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$bus\[$bit\]" }
        } else {
            lappend ports $word
        }
    }
    set span [expr {$edge eq "bottom" ? $die_width : $band}]
    set step [expr {($last - $first) * $span / [llength $ports]}]
    set position [expr {$first * $span + $step / 2}]
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} { error "pin order names $port, which the design lacks" }
        set location [expr {$edge eq "bottom" ? [list $position 0] : [list 0 $position]}]
        place_pin -pin_name $port -layer $place_pin_layer($edge) -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] is not in the pin order" }
}

# ADDRESS DRIVERS
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo [to_dbu [expr {$MACRO_HALO + 1}]]
set drivers 0
foreach macro $placed {
    set outline [$macro getBBox]
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getIoType] ne "INPUT"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $DRIVER_MASTER} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} continue
        set pin [$term getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$driver getMaster] getWidth]
        set faces [list \
            left [expr {$pin_x - [$outline xMin]}] right [expr {[$outline xMax] - $pin_x}] \
            bottom [expr {$pin_y - [$outline yMin]}] top [expr {[$outline yMax] - $pin_y}]]
        set face [lindex [lsort -stride 2 -index 1 -integer $faces] 0]
        set found 0
        for {set step 0} {$step < 40 && !$found} {incr step} {
            switch $face {
                left {
                    set x [expr {[$outline xMin] - $halo - $width - $step * $site_dbu}]
                    set y [expr {$pin_y - ($pin_y % $row_dbu)}]
                }
                right {
                    set x [expr {[$outline xMax] + $halo + $step * $site_dbu}]
                    set y [expr {$pin_y - ($pin_y % $row_dbu)}]
                }
                bottom {
                    set x [expr {$pin_x - $width / 2 + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $width}]
                    set y [expr {([$outline yMin] - $halo) - (([$outline yMin] - $halo) % $row_dbu) - $row_dbu * (1 + $step / 8)}]
                }
                top {
                    set x [expr {$pin_x - $width / 2 + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $width}]
                    set y [expr {([$outline yMax] + $halo) + ($row_dbu - ([$outline yMax] + $halo) % $row_dbu) % $row_dbu + $row_dbu * ($step / 8)}]
                }
            }
            set x [expr {$x - ($x % $site_dbu)}]
            set box [list $x $y [expr {$x + $width}] [expr {$y + $row_dbu}]]
            set free 1
            foreach used $occupied {
                if {[lindex $box 0] < [lindex $used 2] && [lindex $used 0] < [lindex $box 2] &&
                    [lindex $box 1] < [lindex $used 3] && [lindex $used 1] < [lindex $box 3]} {
                    set free 0
                    break
                }
            }
            set row [lsearch -inline -all [lmap row [$block getRows] {
                set area [$row getBBox]
                expr {[$area yMin] == $y && [$area xMin] <= $x && [$area xMax] >= $x + $width ? $row : ""}
            }] ?*]
            if {$free && [llength $row] == 1} { set found 1 }
        }
        if {!$found} { error "no free site beside [$macro getName]/[[$term getMTerm] getName] for [$driver getName]" }
        $driver setOrient [[lindex $row 0] getOrient]
        $driver setLocation $x $y
        $driver setPlacementStatus FIRM
        lappend occupied $box

        # The buffer ahead of each driver stands next to it, on the side away from the macro, so that
        # the driver's input edge stays sharp.
        set predriver ""
        foreach other [[[$driver findITerm A] getNet] getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $PREDRIVER_MASTER} {
                set predriver [$other getInst]
            }
        }
        if {$predriver eq ""} { error "no $PREDRIVER_MASTER drives [$driver getName]" }
        set pre_width [[$predriver getMaster] getWidth]
        set before [expr {-$pre_width}]
        set after $width
        set offsets {}
        foreach rows {0 -1 1 -2 2} {
            for {set sites 0} {$sites < 24} {incr sites} {
                set away [list [expr {$before - $sites * $site_dbu}] [expr {$rows * $row_dbu}]]
                set toward [list [expr {$after + $sites * $site_dbu}] [expr {$rows * $row_dbu}]]
                lappend offsets {*}[expr {$face eq "right" ? [concat $toward $away] : [concat $away $toward]}]
            }
        }
        set found 0
        foreach {dx dy} $offsets {
            set pre_x [expr {$x + $dx}]
            set pre_y [expr {$y + $dy}]
            set pre_box [list $pre_x $pre_y [expr {$pre_x + $pre_width}] [expr {$pre_y + $row_dbu}]]
            set free 1
            foreach used $occupied {
                if {[lindex $pre_box 0] < [lindex $used 2] && [lindex $used 0] < [lindex $pre_box 2] &&
                    [lindex $pre_box 1] < [lindex $used 3] && [lindex $used 1] < [lindex $pre_box 3]} {
                    set free 0
                    break
                }
            }
            if {$free && [lindex $pre_box 0] >= [$outline xMax] || $free && [lindex $pre_box 2] <= [$outline xMin] ||
                $free && [lindex $pre_box 3] <= [$outline yMin] || $free && [lindex $pre_box 1] >= [$outline yMax]} {
                set pre_row [lsearch -inline -all [lmap row [$block getRows] {
                    set area [$row getBBox]
                    expr {[$area yMin] == $pre_y && [$area xMin] <= $pre_x && [$area xMax] >= $pre_x + $pre_width ? $row : ""}
                }] ?*]
                if {[llength $pre_row] == 1} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} { error "no free site beside [$driver getName] for [$predriver getName]" }
        $predriver setOrient [[lindex $pre_row 0] getOrient]
        $predriver setLocation $pre_x $pre_y
        $predriver setPlacementStatus FIRM
        lappend occupied $pre_box

        set out [lindex [lmap other [$driver getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
        set reach [expr {abs([lindex [$out getAvgXY] 1] - $pin_x) + abs([lindex [$out getAvgXY] 2] - $pin_y)}]
        if {[microns $reach] > $DRIVER_REACH} {
            error "[$driver getName] lies [format %.1f [microns $reach]] um from its pin"
        }
        incr drivers
    }
}
puts "address drivers placed: $drivers"

# REPORT
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "core %.2f x %.2f um" $core_width $core_height]
puts $report [format "band height %.2f um" $band]
puts $report [format "cell area %.0f um2, scan growth %.0f um2, taps %.0f um2" $cell_area $scan_growth [expr {$taps_in_band + $taps_above}]]
puts $report [format "utilization of the band %.2f%%" [expr {100 * $utilization}]]
foreach inst $placed {
    set box [$inst getBBox]
    set top [microns [$box yMax]]
    puts $report [format "%-18s %-5s %9.3f %9.3f  top edge %.2f above the grid" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [expr {$top - floor($top / $MACRO_GRID_STEP) * $MACRO_GRID_STEP}]]
}
puts $report "address drivers $drivers"
close $report

source flow/scripts/save.tcl
