set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)
set views $::env(VIEWS)

# DESIGN
# The flat run reads the routed block as the views give it, the model run the wrapper around the
# model. Both read the corner's cell Liberty, which holds the port drivers.
read_lef $::env(TECH_LEF)
read_liberty $::env(VIEW_LIB)
if {$side eq "flat"} {
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(SRAM_LIB)
    read_verilog $views/lpe.v
    link_design $::env(TOP)
} else {
    read_lef $views/lpe.lef
    read_liberty $::env(CHECK_MODEL)
    read_verilog $work/lpe_wrapper.v
    link_design lpe_wrapper
}

# CONSTRAINTS
read_sdc $work/lpe_${mode}_compare.sdc
if {$side eq "flat"} {
    read_sdc $work/lpe_${mode}_cells.sdc
    read_spef $views/lpe_$corner.spef
}

# PORT SLACKS
# A port's figure is the slack of its worst path that ends at a timing check or at an output port.
# A bound from a port (the resets' set_max_delay) also ends at pins where case analysis stops the
# path, with no check there. A model has no arc to such a pin, so those ends are passed over.
proc figure {value} {
    if {$value eq "INF" || abs($value) > 1e20} { return none }
    format %.4f $value
}

proc port_slack {from_or_to port path_delay} {
    foreach count {1 30 1000 30000} {
        set ends [find_timing_paths $from_or_to $port -path_delay $path_delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            if {![$end is_path_delay] || [$end target_clk] ni {"" NULL} || [get_property [get_property $end endpoint] is_port]} {
                return [figure [get_property $end slack]]
            }
        }
        if {[llength $ends] < $count} break
    }
    return none
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[llength $clock_ports] != 2} { error "expected two clock ports, found: $clock_ports" }

set out $::env(CHECK_OUT)
set report [open $out.new w]
puts $report "corner $corner mode $mode side $side"
set ports {}
foreach port [get_ports *] { lappend ports [list [get_full_name $port] $port] }
foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name port
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $report "$direction $name max [port_slack $from_or_to $port max]"
    puts $report "$direction $name min [port_slack $from_or_to $port min]"
}

# CLOCK LATENCY
# The model's clock tree arcs hold the insertion delay without derates, as its other delay arcs do,
# and the timer puts no derate on them. Both runs therefore take the derates off before they read
# the latencies. The flat run names the sink of each extreme.
unset_timing_derate
set internal [expr {$side eq "model" ? "-include_internal_latency" : ""}]
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
foreach clock $clocks {
    with_output_to_variable text { report_clock_latency -clocks [get_clocks $clock] -digits 4 {*}$internal }
    set edge ""
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
            set sinks {}
        } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)?\s+([-0-9.]+)?\s*network latency (\S+)$} $line -> low high sink]} {
            lappend sinks $sink
        } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
            lassign [concat $sinks {- -}] low_sink high_sink
            if {$side eq "model"} { lassign {"" ""} low_sink high_sink }
            dict set found $edge [list $low $high $low_sink $high_sink]
            set edge ""
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $found $edge]} { error "no $edge latency of $clock in:\n$text" }
        lassign [dict get $found $edge] low high low_sink high_sink
        puts $report [string trimright "clock $clock tree_min_$edge [figure $low] $low_sink"]
        puts $report [string trimright "clock $clock tree_max_$edge [figure $high] $high_sink"]
    }
}
puts $report end
close $report
file rename -force $out.new $out
