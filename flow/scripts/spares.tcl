source flow/scripts/load.tcl
source flow/settings/spares.tcl
source flow/settings/floorplan.tcl
grade_settings

proc microns {value} { return [expr {$value / double($::dbu)}] }

# LOGIC
# Global placement leaves some cells on top of the macros, where legalization will later move them
# off. Those count for the area but not for the islands' places.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    }
}
proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

set cells {}
set bins {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] is not placed" }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[on_macro $centre_x $centre_y]} continue
    lappend cells [list $centre_x $centre_y]
    set x [expr {int([lindex $cells end 0] / $SPARE_BIN)}]
    set y [expr {int([lindex $cells end 1] / $SPARE_BIN)}]
    dict update bins "$x $y" bin {
        if {![info exists bin]} { set bin {0.0 0.0 0.0} }
        lassign $bin weight sum_x sum_y
        set bin [list [expr {$weight + $area}] [expr {$sum_x + $area * [lindex $cells end 0]}] [expr {$sum_y + $area * [lindex $cells end 1]}]]
    }
}
set points [lmap {key bin} $bins {
    lassign $bin weight sum_x sum_y
    list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight
}]

# ISLAND COUNT
set island_area 0.0
foreach {kind name} $SPARE_ISLAND {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name for the spare $kind" }
    dict set masters $kind $master
    set island_area [expr {$island_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set count [expr {max(1, round($SPARE_SHARE * $cell_area / $island_area))}]

proc nearest {x y centres} {
    set best 1e30
    set index -1
    set position 0
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$distance < $best} {
            set best $distance
            set index $position
        }
        incr position
    }
    return [list $index $best]
}

# FIRST CENTRES
# The heaviest bin first, then each time the bin farthest from every centre so far, so that the
# islands start spread over all of the logic.
set heaviest [lindex [lsort -real -decreasing -index 2 $points] 0]
set centres [list [lrange $heaviest 0 1]]
set reach [lmap point $points { expr {hypot([lindex $point 0] - [lindex $heaviest 0], [lindex $point 1] - [lindex $heaviest 1])} }]
while {[llength $centres] < $count} {
    set far 0
    set index 0
    foreach distance $reach {
        if {$distance > [lindex $reach $far]} { set far $index }
        incr index
    }
    set point [lindex $points $far]
    lappend centres [lrange $point 0 1]
    set reach [lmap distance $reach other $points {
        expr {min($distance, hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]))}
    }]
}

# CENTRES OF AREA
# Each island moves to the centre of area of the bins nearest to it, so that the islands follow
# the logic's density.
for {set round 0} {$round < $SPARE_ROUNDS} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach point $points {
        lassign $point x y weight
        set index [lindex [nearest $x $y $centres] 0]
        lassign [lindex $sums $index] total sum_x sum_y
        lset sums $index [list [expr {$total + $weight}] [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}]]
    }
    set centres [lmap centre $centres sum $sums {
        lassign $sum total sum_x sum_y
        expr {$total > 0 ? [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] : $centre}
    }]
}

# Each centre moves onto the nearest logic cell, which lies in a row and never on a macro.
set centres [lmap centre $centres {
    lassign $centre x y
    lrange [lindex $cells [lindex [nearest $x $y $cells] 0]] 0 1
}]

# FREE SITES
# Islands go to legal sites at once and stay FIRM, so that legalization of the logic around them
# cannot carry them off. Taps, address drivers, macros with their halo and earlier islands hold
# their sites.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($MACRO_HALO * $dbu)}]
# Rows at macro heights come in several pieces, one between each pair of macros.
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    dict set taken [$box yMin] {}
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
proc row_of {y} { expr {$::first_row + (($y - $::first_row) / $::row_height) * $::row_height} }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$master isBlock]} continue
    set box [$inst getBBox]
    set grow [expr {[$master isBlock] ? $halo : 0}]
    for {set y [row_of [expr {max($first_row, [$box yMin] - $grow)}]]} {$y < [$box yMax] + $grow} {incr y $row_height} {
        if {![dict exists $rows $y] || $y + $row_height <= [$box yMin] - $grow} continue
        dict lappend taken $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
    }
}

# The free site for a cell of the given width nearest to a point, in the rows within SPARE_REACH of it.
proc free_site {x y width} {
    global rows taken site_width row_height dbu
    set best {}
    set reach [expr {$::SPARE_REACH * $dbu}]
    for {set row_y [row_of [expr {max($::first_row, $y - $reach)}]]} {$row_y <= $y + $reach} {incr row_y $row_height} {
        if {![dict exists $rows $row_y]} continue
        set rise [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$rise > $reach} continue
        set spans [lsort -integer -index 0 [dict get $taken $row_y]]
        foreach piece [dict get $rows $row_y] {
            lassign $piece row_x0 row_x1 orient
            set start $row_x0
            foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
                lassign $span used_x0 used_x1
                if {$used_x1 <= $row_x0} continue
                set gap_x0 [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                set gap_x1 [expr {min($used_x0, $row_x1)}]
                if {$gap_x1 - $gap_x0 >= $width} {
                    set want [expr {$x - $width / 2}]
                    set want [expr {$row_x0 + round(($want - $row_x0) / double($site_width)) * $site_width}]
                    set place [expr {min(max($want, $gap_x0), $gap_x1 - $width)}]
                    set place [expr {$row_x0 + (($place - $row_x0) / $site_width) * $site_width}]
                    if {$place >= $gap_x0 && $place + $width <= $gap_x1} {
                        set cost [expr {hypot($place + $width / 2 - $x, $rise)}]
                        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $place $row_y $orient] }
                    }
                }
                set start [expr {max($start, $used_x1)}]
                if {$start >= $row_x1} break
            }
        }
    }
    if {![llength $best]} { error "no free site within $::SPARE_REACH um of ([expr {$x / $dbu}], [expr {$y / $dbu}])" }
    lassign $best cost place row_y orient
    dict lappend taken $row_y [list $place [expr {$place + $width}]]
    return [list $place $row_y $orient]
}

# ISLANDS
# Gates and tie cells are kept from repair, and their inputs tied low. The flop is kept from repair
# once the scan chains are stitched. An island goes to the free sites nearest its centre and
# returns the centre of its cells.
set scan_enable [$block findNet scan_en]
set clock [[$block findBTerm clk_core] getNet]
if {$scan_enable eq "NULL" || $clock eq "NULL"} { error "no scan_en or clk_core net" }

proc make_island {index x y} {
    global block masters scan_enable clock site_width dbu
    set tie [odb::dbInst_create $block [dict get $masters tie] spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_lo]
    set high [odb::dbNet_create $block spare_${index}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set sum_x 0.0
    set sum_y 0.0
    foreach {kind master} $masters {
        if {$kind eq "tie"} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create $block $master spare_${index}_$kind]
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            switch -- $kind/[[$term getMTerm] getName] {
                flop/CLK { $term connect $clock }
                flop/SCE { $term connect $scan_enable }
                flop/RESET_B { $term connect $high }
                flop/SCD {}
                default { $term connect $low }
            }
        }
        if {$kind eq "flop"} {
            set q [odb::dbNet_create $block spare_${index}_flop_scan_q]
            [$inst findITerm Q] connect $q
            [$inst findITerm SCD] connect $q
        } else {
            $inst setDoNotTouch 1
        }

        # conb_1 keeps a free site either side, which the placement padding of every stage asks.
        set pad [expr {$kind eq "tie" ? $site_width : 0}]
        lassign [free_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [expr {[$master getWidth] + 2 * $pad}]] place row_y orient
        $inst setOrient $orient
        $inst setLocation [expr {$place + $pad}] $row_y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    set count [expr {[llength $masters] / 2}]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
set index 0
foreach centre $centres {
    lappend placed [make_island $index {*}$centre]
    incr index
}

# DISTANCE
# Where a cell still lies beyond SPARE_DISTANCE less SPARE_MARGIN from every placed island, an island
# is added on the farthest such cell. The margin is left for buffers that repair adds later.
set reach [lmap cell $cells { lindex [nearest {*}$cell $placed] 1 }]
set added 0
while 1 {
    set far 0
    set position 0
    foreach distance $reach {
        if {$distance > [lindex $reach $far]} { set far $position }
        incr position
    }
    if {[lindex $reach $far] <= $SPARE_DISTANCE - $SPARE_MARGIN} break
    if {$added >= 60} { error "60 added islands leave a cell [format %.0f [lindex $reach $far]] um from the nearest" }
    set point [make_island $index {*}[lindex $cells $far]]
    lappend placed $point
    set reach [lmap distance $reach cell $cells {
        expr {min($distance, hypot([lindex $cell 0] - [lindex $point 0], [lindex $cell 1] - [lindex $point 1]))}
    }]
    incr index
    incr added
}
set worst [tcl::mathfunc::max {*}$reach]
set centres $placed

# CONFIGURATION CLOCK
# Where SPARE_CFG_REACH is set, the flop of each island within that distance of a clk_cfg register
# takes clk_cfg, so that a fix in the configuration slave finds a register on its own clock. Scan
# stitching puts such a flop into its chain's clk_cfg stretch, or behind a lockup latch.
if {$SPARE_CFG_REACH > 0} {
    source flow/scripts/scan_common.tcl
    set cfg_clock [[$block findBTerm clk_cfg] getNet]
    set cfg_registers {}
    foreach inst [$block getInsts] {
        set term [$inst findITerm CLK]
        if {$term eq "NULL" || [string match spare_* [$inst getName]] || [clock_root $term] ne "clk_cfg:rise"} continue
        set box [$inst getBBox]
        lappend cfg_registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {![llength $cfg_registers]} { error "no register is clocked by clk_cfg" }
    set cfg_centres {}
    set index 0
    foreach centre $centres {
        if {[lindex [nearest {*}$centre $cfg_registers] 1] <= $SPARE_CFG_REACH} {
            set flop [$block findInst spare_${index}_flop]
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $cfg_clock
            lappend cfg_centres $centre
        }
        incr index
    }
    if {[llength $cfg_centres] < $SPARE_CFG_LEAST} {
        error "[llength $cfg_centres] islands lie within $SPARE_CFG_REACH um of a clk_cfg register, $SPARE_CFG_LEAST wanted"
    }
    set cfg_worst [tcl::mathfunc::max {*}[lmap register $cfg_registers { lindex [nearest {*}$register $cfg_centres] 1 }]]
}
global_connect

# REPORT
set spare_area [expr {[llength $centres] * $island_area}]
set report [open $::env(REPORTS)/spares.txt w]
puts $report [format "islands %d (%d for the share, %d added for the distance)" [llength $centres] $count $added]
puts $report [format "island %.1f um2, spares %.0f um2, standard cells %.0f um2, share %.2f%%" $island_area $spare_area \
    $cell_area [expr {100 * $spare_area / $cell_area}]]
puts $report [format "farthest logic cell %.1f um from an island centre (at most %s um less %s um)" $worst $SPARE_DISTANCE $SPARE_MARGIN]
if {$SPARE_CFG_REACH > 0} {
    puts $report [format "clk_cfg spare flops %d, farthest of %d clk_cfg registers %.1f um from one" \
        [llength $cfg_centres] [llength $cfg_registers] $cfg_worst]
}
set index 0
foreach centre $centres {
    puts $report [format "spare_%d %.1f %.1f" $index {*}$centre]
    incr index
}
close $report
puts [format "spare islands %d, share %.2f%%, farthest cell %.1f um" [llength $centres] [expr {100 * $spare_area / $cell_area}] $worst]

source flow/scripts/save.tcl
