source eco/load.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS)/metal_apply.txt w]
read_parasitics metal_before
write_slacks $report "before ECO"

# CHANGE LIST
# Every row names the net that the pin is on before it acts, so a list written for another layout
# stops here.
set rows {}
set channel [open $::env(METAL_TABLE)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 4 || [lindex $fields 0] ni {untie cut connect}} {
        error "unparsed change list line: $line"
    }
    lappend rows $fields
}
close $channel
if {![llength $rows]} { error "the change list $::env(METAL_TABLE) is empty" }

proc pin_of {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "no instance $instance" }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "no pin $instance/$pin" }
    return $term
}

# The database keeps the brackets of bus bits escaped in net names, and the list does not.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc plain {name} { return [string map {\\ ""} $name] }

# Every instance, whatever its placement status, with its cell, place and orientation.
proc instance_places {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $found
}

set before [net_pins]
set places [instance_places]
global_route -start_incremental

# Spare cells and their ties are kept from the flow's repairs, and each one that the list names is
# let go for its edit and kept again after it.
set listed {}
set created 0
set released {}
set released_nets {}
foreach row $rows {
    lassign $row action instance pin name
    set term [pin_of $instance $pin]
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set released $instance $inst
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set released_nets [$net getName] $net
    }
    if {$action in {untie cut}} {
        if {$net eq "NULL" || [plain [$net getName]] ne $name} {
            error "$instance/$pin is not on $name"
        }
        $term disconnect
    } else {
        if {$net ne "NULL"} { error "$instance/$pin is still on [$net getName]" }
        set target [find_net $name]
        if {$target eq "NULL"} {
            if {![string match eco_* $name]} { error "no net $name" }
            set target [odb::dbNet_create $block $name]
            incr created
        }
        $term connect $target
    }
    dict set listed [plain $name] 1
}
dict for {name inst} $released { $inst setDoNotTouch 1 }
dict for {name net} $released_nets { $net setDoNotTouch 1 }
puts $report "change list rows [llength $rows], nets created $created, kept instances edited [dict size $released]"

# The edit must touch the listed nets and no other.
set after [net_pins]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed [plain $name] }
}
foreach name $changed {
    if {![dict exists $listed $name]} { error "net $name changed but the change list does not name it" }
}
foreach name [dict keys $listed] {
    if {$name ni $changed} { error "the change list names $name, whose pins did not change" }
}
if {[instance_places] ne $places} { error "an instance was added, removed, moved or resized" }
puts $report "nets whose pins changed [llength $changed]"

# ROUTING
# Only the nets whose pins changed lose their wires. Antenna repair stays off, since a diode is a
# new cell, and the global router mends an antenna by a jump to a higher layer. The router may
# still move other nets, which the wire comparison counts.
foreach name $changed {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/metal_drc.rpt
set file [open $::env(REPORTS)/metal_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(REPORTS)/metal_antennas.rpt]
global_connect
if {[instance_places] ne $places} { error "routing added, removed or moved an instance" }
puts $report "router violations $violations, antenna violations $antennas"

source flow/scripts/save.tcl
write_verilog $::env(NETLIST_OUT)

# TIMING
read_parasitics metal
write_slacks $report "after ECO"
puts $report "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count],\
    fanout violations [sta::max_fanout_violation_count]"
close $report

# The timing of each changed net: its driver, each load, and the worst path through it.
set nets [open $::env(REPORTS)/metal_nets.txt w]
foreach name [lsort $changed] {
    if {[regexp {^spare_\d+_(lo|hi)$} $name]} continue
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    puts $nets "NET $name"
    with_output_to_variable text { report_net -digits 3 $net }
    puts $nets [string trim $text]
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -through $net -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $nets "  $delay: no timed path"
            continue
        }
        set path [lindex $ends 0]
        puts $nets [format "  %s slack %.3f ns  %s -> %s" $delay [sta::time_sta_ui [$path slack]] \
            [get_full_name [[[$path path] start_path] pin]] [get_full_name [[$path path] pin]]]
    }
}
close $nets
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS)/metal_limits.txt
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }
foreach {corner setup hold} [corner_slacks] {
    if {$setup < 0 || $hold < 0} { error "corner $corner misses timing after the ECO: setup $setup ns, hold $hold ns" }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
    error "slew, capacitance or fanout limits are broken after the ECO"
}
