# CLOCK TRUNK
# clk_core enters at the west edge and reaches registers over the whole band, so a balanced trunk
# of large buffers carries it to TRUNK_TAPS places among its registers, and the tree builder then
# builds only the local trees below the taps. The clock gates and the SRAM clock pins hang from
# buffers of their own at the taps, so that the gated trees start early enough to end with the
# others and the far SRAM pins do not deepen the register trees.

proc term_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} { error "[[$term getInst] getName]/[[$term getMTerm] getName] has no place" }
    return [list $x $y]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    error "[$inst getName] drives no net"
}

proc centroid {terms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach term $terms {
        lassign [term_point $term] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
}

proc microns_of {point} { lmap value $point { expr {$value / double($::dbu)} } }

# Halves of equal count, split across the longer side of the group's span.
proc bisect {terms} {
    set points [lmap term $terms { list $term {*}[term_point $term] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    list [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }] \
        [lmap point [lrange $sorted $half end] { lindex $point 0 }]
}

# Repeaters on the way from a driver's place to a load pin, every TRUNK_SPACING um, the first one
# nearest the load.
proc repeat_wire {from load name} {
    global TRUNK_BUFFER TRUNK_SPACING dbu
    lassign $from from_x from_y
    lassign [term_point $load] to_x to_y
    set spacing [expr {$TRUNK_SPACING * $dbu}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int($length / $spacing)}]
    for {set step 1} {$step <= $count} {incr step} {
        # The path runs vertically at the load's end, then along the band.
        set left [expr {$step * $spacing}]
        set rise [expr {abs($to_y - $from_y)}]
        if {$left <= $rise} {
            set x $to_x
            set y [expr {$to_y + ($from_y > $to_y ? 1 : -1) * $left}]
        } else {
            set x [expr {$to_x + ($from_x > $to_x ? 1 : -1) * ($left - $rise)}]
            set y $from_y
        }
        set repeater [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins [get_pins [term_name $load]] \
            -location [microns_of [list $x $y]] -buffer_name ${name}_repeater_$step -net_name ${name}_repeater_$step]
        set load [[$::block findInst [get_full_name $repeater]] findITerm A]
    }
    return $count
}

proc term_name {term} { return "[[$term getInst] getName]/[[$term getMTerm] getName]" }

# The timer's pin names carry no escapes.
proc timer_name {term} { string map {\\ {}} [term_name $term] }

proc input_term {inst} { [$::block findInst [get_full_name $inst]] findITerm A }

set trunk_net [[$block findBTerm clk_core] getNet]
set registers {}
set gates {}
set macro_pins {}
foreach term [$trunk_net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $term
    } elseif {[string match *sdlclkp* [$master getName]]} {
        lappend gates $term
    } else {
        lappend registers $term
    }
}

# TAPS
# The taps split all registers, gated ones too, into groups of equal count, so that the trunk
# reaches the lanes behind the gates as well.
set gated_members [dict create]
set leaves $registers
foreach gate $gates {
    foreach term [[output_net [$gate getInst]] getITerms] {
        if {[$term isOutputSignal]} continue
        dict set gated_members $term $gate
        lappend leaves $term
    }
}
set groups [list $leaves]
while {[llength $groups] < $TRUNK_TAPS} {
    set groups [concat {*}[lmap group $groups { bisect $group }]]
}

set taps {}
set nodes {}
set gate_votes [dict create]
foreach group $groups {
    set index [llength $nodes]
    set place [centroid $group]
    set own [lmap term $group { expr {[dict exists $gated_members $term] ? [continue] : $term} }]
    foreach term $group {
        if {[dict exists $gated_members $term]} { dict incr gate_votes "[dict get $gated_members $term] $index" }
    }
    set loads {}
    if {[llength $own]} {
        set tap [insert_buffer -buffer_cell $TAP_BUFFER -load_pins [get_pins [lmap term $own { term_name $term }]] \
            -location [microns_of [centroid $own]] -buffer_name clk_tap_$index -net_name clk_tap_$index]
        lappend taps $tap
        lappend loads [input_term $tap]
    }
    lappend nodes [list $loads $place]
}

# Each clock gate takes the group that holds most of its registers, and each SRAM clock pin the
# nearest group.
proc nearest_node {term} {
    global nodes
    lassign [term_point $term] x y
    set nearest 0
    set best Inf
    foreach node $nodes index [lsearch -all $nodes *] {
        lassign [lindex $node 1] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    return $nearest
}

proc voted_node {gate} {
    global gate_votes
    set best -1
    set chosen 0
    dict for {key count} $gate_votes {
        lassign $key voter index
        if {$voter eq $gate && $count > $best} {
            set best $count
            set chosen $index
        }
    }
    return $chosen
}

set feeds {}
set macro_feeds {}
foreach {kind terms buffer} [list gate $gates $GATE_FEED_BUFFER macro $macro_pins $MACRO_FEED_BUFFER] {
    set assigned [dict create]
    foreach term $terms {
        dict lappend assigned [expr {$kind eq "gate" ? [voted_node $term] : [nearest_node $term]}] $term
    }
    dict for {index group} $assigned {
        set place [lindex $nodes $index 1]
        set feed [insert_buffer -buffer_cell $buffer -load_pins [get_pins [lmap term $group { term_name $term }]] \
            -location [microns_of $place] -buffer_name clk_${kind}_feed_$index -net_name clk_${kind}_feed_$index]
        if {$kind eq "gate"} { lappend feeds [get_full_name $feed] } else { lappend macro_feeds [get_full_name $feed] }
        lset nodes $index [list [concat [lindex $nodes $index 0] [list [input_term $feed]]] $place]
    }
}

# Every tap place gets one driver for its tap and gate feed, so that the branches above see one
# load each and all taps the same number of stages.
set drivers 0
foreach node $nodes index [lsearch -all $nodes *] {
    lassign $node loads place
    set driver [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins [get_pins [lmap term $loads { term_name $term }]] \
        -location [microns_of $place] -buffer_name clk_tap_driver_$index -net_name clk_tap_driver_$index]
    lset nodes $index [list [list [input_term $driver]] $place]
    incr drivers
}

# BRANCHES
# Each level joins pairs of the level below at the centroid of their registers, so both halves of
# every branch carry the same number of stages.
set level 0
set repeaters 0
while {[llength $nodes] > 1} {
    set joined {}
    foreach {first second} $nodes {
        set index [llength $joined]
        set loads [concat [lindex $first 0] [lindex $second 0]]
        set place [centroid $loads]
        set branch [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins [get_pins [lmap term $loads { term_name $term }]] \
            -location [microns_of $place] -buffer_name clk_branch_${level}_$index -net_name clk_branch_${level}_$index]
        set branch_inst [$block findInst [get_full_name $branch]]
        set output [lindex [lmap term [$branch_inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        foreach child [list $first $second] side {west east} {
            incr repeaters [repeat_wire $place [lindex $child 0 0] clk_branch_${level}_${index}_$side]
        }
        lappend joined [list [list [input_term $branch]] $place]
    }
    set nodes $joined
    incr level
}

# ROOT
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_place [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
incr repeaters [repeat_wire $port_place [lindex $nodes 0 0 0] clk_root]
puts "clock trunk: [llength $taps] taps, [llength $feeds] gate feeds, [llength $macro_feeds] SRAM feeds, $level levels of branches, $repeaters repeaters"
set trunk_taps [lmap tap $taps { get_full_name $tap }]
set gate_feeds $feeds

# Nets that the tree builder builds on: below each tap, behind each clock gate, and clk_cfg.

proc local_clock_nets {} {
    global block trunk_taps macro_feeds gate_feeds
    set nets [lmap name [concat $trunk_taps $macro_feeds $gate_feeds] { [output_net [$block findInst $name]] getName }]
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend nets [[output_net $inst] getName] }
    }
    lappend nets [[[$block findBTerm clk_cfg] getNet] getName]
    return $nets
}

# BALANCE
# The registers below each tap and behind each gate form a group. Groups that arrive early by more
# than the tolerance get one buffer ahead of their tap or gate a round, until all end together.
proc clock_group_roots {} {
    global block trunk_taps
    set roots {}
    foreach name $trunk_taps { lappend roots [[$block findInst $name] findITerm A] }
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend roots [$inst findITerm CLK] }
    }
    return $roots
}

proc group_pins {root} {
    set pins {}
    set nets [list [output_net [$root getInst]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match *sdlclkp* $master]} continue
            if {[regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} $master]} {
                lappend nets [output_net $inst]
            } else {
                lappend pins [timer_name $term]
            }
        }
    }
    return $pins
}

proc balance_clock_groups {corner tolerance buffer} {
    global block
    set step 0.0
    for {set round 1} {$round <= 20} {incr round} {
        set arrivals [register_arrivals clk_core $corner]
        set means {}
        foreach root [clock_group_roots] {
            set times [lmap pin [group_pins $root] { expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]} }]
            if {[llength $times]} { lappend means $root [mean $times] }
        }
        set target [tcl::mathfunc::max {*}[dict values $means]]
        set early [dict filter $means script {root time} { expr {$target - $time > $tolerance} }]
        set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
        puts [format "balance round %d: %d groups from %.3f to %.3f ns (%s), %d early" $round [dict size $means] \
            [tcl::mathfunc::min {*}[dict values $means]] $target [term_name $latest] [dict size $early]]
        if {![dict size $early]} { return }

        # The first round adds one buffer to learn its delay, later rounds as many as the gap asks.
        dict for {root time} $early {
            set count [expr {$step > 0 ? max(1, int(($target - $time) / $step)) : 1}]
            for {set added 0} {$added < $count} {incr added} {
                insert_buffer -buffer_cell $buffer -load_pins [get_pins [term_name $root]] \
                    -location [microns_of [term_point $root]] -buffer_name clk_balance -net_name clk_balance
            }
        }
        estimate_parasitics -placement
        if {$step == 0} {
            set before [dict get $early [lindex [dict keys $early] 0]]
            set arrivals [register_arrivals clk_core $corner]
            set root [lindex [dict keys $early] 0]
            set times [lmap pin [group_pins $root] { expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]} }]
            set step [expr {[mean $times] - $before}]
            puts [format "balance buffer delay %.3f ns" $step]
        }
    }
    error "the clock groups did not come within $tolerance ns in 20 rounds"
}
