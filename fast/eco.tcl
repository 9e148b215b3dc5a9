source eco/load.tcl

set report [open $::env(REPORTS)/fast_eco.txt w]
read_parasitics fast_eco_before
write_slacks $report "before ECO"

remove_fillers
set snapshot [placement_snapshot]
set before [net_pins]
global_route -start_incremental

# PORT BUFFERS
# Setup repair in detailed placement can take the buffer that buffer_ports put at a pin off again
# (s_axil_awaddr[8] and [11] in the first routed layout). Every signal port whose net meets other
# logic than a buffer or an antenna diode gets a buf_2 at its pin again.
proc port_needs_buffer {term} {
    set net [$term getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_ANTENNACELL" || [string match *diode* $name]} continue
        if {![regexp {__(buf|clkbuf)_[0-9]+$} $name]} { return 1 }
    }
    return 0
}

set PORT_BUFFER sky130_fd_sc_hd__buf_2   ;# as buffer_ports chose
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set added {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
    if {![port_needs_buffer $term]} continue
    set box [$term getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$term getName] _]
    insert_buffer -buffer_cell $PORT_BUFFER -net [[$term getNet] getName] -location $location \
        -buffer_name $name -net_name $name
    lappend added [$term getName]
}
puts $report "port buffers added [llength $added]: $added"
legalize_changes $snapshot

lassign [reroute $before fast_eco] touched violations antennas
puts $report "nets rerouted $touched, router violations $violations, antenna violations $antennas"

read_parasitics fast_eco
write_slacks $report "after ECO"
close $report

source flow/scripts/save.tcl
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations remain" }
