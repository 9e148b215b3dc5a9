source flow/scripts/load.tcl
source flow/settings/floorplan.tcl
grade_settings
source flow/pin_order.tcl

proc microns {value} { return [expr {$value / double($::dbu)}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# CELL AREA
# The core is sized for the cells after the scan swap, so the flops count at their scan twins' size.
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
# Utilization counts cells with their scan growth, taps and macros over the core, so the core area
# follows from the netlist and the taps, and the core takes the set aspect on the site and row grid.
set sram [[ord::get_db] findMaster $SRAM_MASTER]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

set columns [expr {1 + [tcl::mathfunc::max {*}[lmap {name column row orient} $MACRO_PLACEMENT {set column}]]}]
set rows [expr {1 + [tcl::mathfunc::max {*}[lmap {name column row orient} $MACRO_PLACEMENT {set row}]]}]
if {[llength $MACRO_CHANNEL_SHARES] != $columns - 1} { error "MACRO_CHANNEL_SHARES needs [expr {$columns - 1}] shares" }

# Both rows of macros keep their top edges within MACRO_TOP_OFFSET above a multiple of the router's
# grid step, since other offsets overflowed the router at the SRAMs' upper pins. The row channel
# is the narrowest from MACRO_ROW_CHANNEL up that keeps both rows at one offset within a tenth of
# the span.
lassign $MACRO_TOP_OFFSET low high
set row_channel $MACRO_ROW_CHANNEL
while 1 {
    set step [expr {$macro_height + $row_channel}]
    set drift [expr {$step - round($step / $MACRO_GRID_STEP) * $MACRO_GRID_STEP}]
    if {abs($drift) <= 0.1 * ($high - $low)} break
    set row_channel [expr {$row_channel + 0.005}]
    if {$row_channel > $MACRO_ROW_CHANNEL + $MACRO_GRID_STEP} { error "no row channel keeps the macro rows on the grid" }
}
set block_height [expr {$rows * $macro_height + ($rows - 1) * $row_channel}]

proc build_floorplan {width height} {
    global block PLACE_SITE
    foreach row [$block getRows] { odb::dbRow_destroy $row }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
    }
    lassign $::CORE_INSET inset_x inset_y
    initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $inset_x}] [expr {$height + 2 * $inset_y}]] \
        -core_area [list $inset_x $inset_y [expr {$width + $inset_x}] [expr {$height + $inset_y}]] -site $PLACE_SITE
    source $::env(PLATFORM_DIR)/make_tracks.tcl
}

# The band is the highest that leaves at least MACRO_MARGIN above the macros and puts the lower
# row's top edge on the grid.
proc band_for {core_height} {
    global block_height macro_height MACRO_MARGIN MACRO_GRID_STEP MACRO_TOP_OFFSET CORE_INSET
    lassign $MACRO_TOP_OFFSET low high
    set band [expr {floor(($core_height - $MACRO_MARGIN - $block_height) * 200) / 200.0}]
    for {set step 0} {$step < 2 * $MACRO_GRID_STEP * 200} {incr step} {
        set top [expr {[lindex $CORE_INSET 1] + $band + $macro_height}]
        set offset [expr {$top - floor($top / $MACRO_GRID_STEP) * $MACRO_GRID_STEP}]
        if {$offset >= $low + 0.1 && $offset <= $high - 0.1} { return $band }
        set band [expr {$band - 0.005}]
    }
    error "no band height puts the macros' top edges on the grid"
}

set target [expr {$CORE_UTILIZATION / 100.0}]
lassign $CORE_INSET inset_x inset_y
set taps 0.0
# CORE_SIZE in the environment ("WIDTH HEIGHT" in um) fixes the core, so that a second grade keeps
# the outline of the first whatever its cell area; the utilization then follows from the netlist.
set fixed_core [expr {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""}]
for {set pass 0} {$pass < 6} {incr pass} {
    set area [expr {($cell_area + $scan_growth + $macro_area + $taps) / $target}]
    set core_width [expr {round(sqrt($area * $CORE_ASPECT) / $site_width) * $site_width}]
    set core_height [expr {round($area / $core_width / $row_height) * $row_height}]
    if {$fixed_core} { lassign $::env(CORE_SIZE) core_width core_height }
    build_floorplan $core_width $core_height
    set band [band_for $core_height]

    # MACROS
    # The column channels share the width that the macros and margins leave.
    set spare [expr {$core_width - 2 * $MACRO_MARGIN - $columns * $macro_width}]
    set shares [tcl::mathop::+ {*}$MACRO_CHANNEL_SHARES]
    set column_x [list $MACRO_MARGIN]
    set column_channels {}
    foreach share $MACRO_CHANNEL_SHARES {
        set channel [expr {floor($spare * $share / $shares * 200) / 200.0}]
        lappend column_channels $channel
        lappend column_x [expr {[lindex $column_x end] + $macro_width + $channel}]
    }
    set placed {}
    foreach {name column row orient} $MACRO_PLACEMENT {
        # A generate block may stand above the wrapper, so the name is matched at its end.
        set found [lmap macro $macros {
            expr {[$macro getName] eq $name || [string match *.$name [$macro getName]] ? $macro : [continue]}
        }]
        if {[llength $found] != 1} { error "macro $name matches [llength $found] macros of the design" }
        set inst [lindex $found 0]
        set name [$inst getName]
        set x [expr {$inset_x + [lindex $column_x $column]}]
        set y [expr {$inset_y + $band + $row * ($macro_height + $row_channel)}]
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

    set measured 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_WELLTAP"} continue
        set measured [expr {$measured + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {($cell_area + $scan_growth + $macro_area + $measured) / ($core_width * $core_height)}]
    puts [format "pass %d: core %.2f x %.2f um, taps %.0f um2, utilization %.2f%%" $pass $core_width $core_height \
        $measured [expr {100 * $utilization}]]
    if {abs($measured - $taps) < 0.002 * $taps} break
    set taps $measured
}
if {abs($measured - $taps) >= 0.002 * $taps} { error "the tap area did not settle" }
if {!$fixed_core && abs($utilization - $target) > 0.005} { error "utilization [format %.2f [expr {100 * $utilization}]]% misses the target" }

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# CHANNELS AND MARGINS
set core_left $inset_x
set core_right [expr {$inset_x + $core_width}]
set block_top [expr {$inset_y + $core_height}]
set block_bottom [expr {$inset_y + $band}]
set west_edge [expr {$inset_x + $MACRO_MARGIN}]
set east_edge [expr {$inset_x + [lindex $column_x end] + $macro_width}]
set upper_top [expr {$block_bottom + $block_height}]
set regions [list \
    [list $core_left $block_bottom $west_edge $block_top] \
    [list $east_edge $block_bottom $core_right $block_top] \
    [list $west_edge $upper_top $east_edge $block_top]]
set mouths {}
set channel_regions {}
foreach x [lrange $column_x 1 end] channel $column_channels {
    set x [expr {$inset_x + $x - $channel}]
    lappend channel_regions [list $x $block_bottom [expr {$x + $channel}] $upper_top]

    # The port-0 routes of the SRAMs leave each channel at its mouth and fan out over the band,
    # so the band keeps room for them there.
    lassign $CHANNEL_MOUTH depth reach
    lappend mouths [list [expr {$x - $reach}] [expr {$block_bottom - $depth}] [expr {$x + $channel + $reach}] $block_bottom]
}
for {set row 1} {$row < $rows} {incr row} {
    set y [expr {$block_bottom + $row * $macro_height + ($row - 1) * $row_channel}]
    lappend regions [list $west_edge $y $east_edge [expr {$y + $row_channel}]]
}
foreach region $regions {
    create_blockage -region $region -max_density $CHANNEL_DENSITY
}

# The column channels carry the wires of the upper SRAMs down to the band and hold the address
# drivers, read registers and repair buffers of the macros beside them, at a low density.
foreach region $channel_regions {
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
# Each used SRAM address pin has an inverter pair of its own. The driver takes the free site whose
# output lies nearest the pin, outside the macro's halo, and the predriver the free site nearest
# the driver's input, so that both edges stay sharp and the last wire runs straight to the pin.
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set halo [to_dbu [expr {$MACRO_HALO + 1}]]
set search [to_dbu 30]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set occupied {}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach used $boxes {
        if {$x0 < [lindex $used 2] && [lindex $used 0] < $x1 && $y0 < [lindex $used 3] && [lindex $used 1] < $y1} { return 1 }
    }
    return 0
}

# Free sites for a cell of the given width whose centre lies within the search window of a point,
# nearest first, outside every macro and its halo.
proc nearest_sites {point_x point_y width keepouts} {
    global block search site_dbu halo taps occupied
    set window [list [expr {$point_x - $search}] [expr {$point_y - $search}] [expr {$point_x + $search}] [expr {$point_y + $search}]]
    set near [lmap used [concat $taps $occupied] { expr {[overlaps $used [list $window]] ? $used : [continue]} }]
    set candidates {}
    foreach row [$block getRows] {
        set area [$row getBBox]
        set y [$area yMin]
        if {$y + [$area dy] < [lindex $window 1] || $y > [lindex $window 3]} continue
        set first [expr {max([$area xMin], [lindex $window 0])}]
        set first [expr {$first + ($site_dbu - ($first - [$area xMin]) % $site_dbu) % $site_dbu}]
        for {set x $first} {$x + $width <= min([$area xMax], [lindex $window 2] + $width)} {incr x $site_dbu} {
            set box [list $x $y [expr {$x + $width}] [expr {$y + [$area dy]}]]
            if {[overlaps $box $keepouts] || [overlaps $box $near]} continue
            set cost [expr {abs($x + $width / 2 - $point_x) + abs($y + [$area dy] / 2 - $point_y)}]
            lappend candidates [list $cost $box [$row getOrient]]
        }
    }
    return [lsort -real -index 0 $candidates]
}

set keepouts [lmap macro $placed {
    set outline [$macro getBBox]
    list [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]
}]
set drivers 0
foreach macro $placed {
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

        set sites [nearest_sites $pin_x $pin_y [[$driver getMaster] getWidth] $keepouts]
        if {![llength $sites]} { error "no free site near [$macro getName]/[[$term getMTerm] getName] for [$driver getName]" }
        lassign [lindex $sites 0] cost box orient
        $driver setOrient $orient
        $driver setLocation {*}[lrange $box 0 1]
        $driver setPlacementStatus FIRM
        lappend occupied $box

        set predriver ""
        foreach other [[[$driver findITerm A] getNet] getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $PREDRIVER_MASTER} {
                set predriver [$other getInst]
            }
        }
        if {$predriver eq ""} { error "no $PREDRIVER_MASTER drives [$driver getName]" }
        lassign [[$driver findITerm A] getAvgXY] found input_x input_y
        if {!$found} { error "[$driver getName] has no input shape" }
        set sites [nearest_sites $input_x $input_y [[$predriver getMaster] getWidth] $keepouts]
        if {![llength $sites]} { error "no free site near [$driver getName] for [$predriver getName]" }
        lassign [lindex $sites 0] cost box orient
        $predriver setOrient $orient
        $predriver setLocation {*}[lrange $box 0 1]
        $predriver setPlacementStatus FIRM
        lappend occupied $box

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
puts $report [format "core %.2f x %.2f um, area %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
set die [$block getDieArea]
puts $report [format "die %.2f x %.2f um, aspect %.3f, area %.0f um2" [microns [$die dx]] [microns [$die dy]] \
    [expr {double([$die dx]) / [$die dy]}] [expr {[microns [$die dx]] * [microns [$die dy]]}]]
puts $report [format "cell area %.0f um2, scan growth %.0f um2, taps %.0f um2, macros %.0f um2" $cell_area $scan_growth \
    $measured $macro_area]
puts $report [format "utilization %.2f%%" [expr {100 * $utilization}]]
puts $report [format "band height %.2f um, row channel %.3f um, column channels %s um" $band $row_channel \
    [join [lmap channel $column_channels {format %.2f $channel}] ", "]]
foreach inst $placed {
    set box [$inst getBBox]
    set top [microns [$box yMax]]
    puts $report [format "%-18s %-5s %9.3f %9.3f  top edge %.2f above the grid" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [expr {$top - floor($top / $MACRO_GRID_STEP) * $MACRO_GRID_STEP}]]
}
puts $report "address drivers $drivers"
close $report

source flow/scripts/save.tcl
