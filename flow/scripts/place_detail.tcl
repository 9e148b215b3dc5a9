source flow/scripts/load.tcl
source flow/settings/place.tcl
source flow/scripts/legalize.tcl
grade_settings
set_dont_use $::env(DONT_USE)

# The channel and margin blockages have steered global placement. The legalizer and the placement
# check read a density blockage as a hard one, so from here on they stay as soft blockages.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

# REPAIR
# conb_1 beside some cells breaks npc.2, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every port that switches meets a buffer beside its pin, which also keeps the pin's wire short.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring

# PORT BUFFERS
# Setup repair can take the buffer that buffer_ports put at a pin off again. Where KEEP_PORT_BUFFERS
# is set, every signal port whose net meets other logic than buffers gets a buf_2 at its pin, and
# each port's single buffer and the net to its pin are kept from every later repair.
if {$KEEP_PORT_BUFFERS} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set snapshot [placement_snapshot]
    set added 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
        set logic [lmap iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            expr {[regexp {__(buf|clkbuf)_[0-9]+$|__diode} [$master getName]] ? [continue] : [$master getName]}
        }]
        if {![llength $logic]} continue
        set box [$term getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$term getName] _]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] -location $location -buffer_name $name -net_name $name
        incr added
    }
    legalize_changes $snapshot
    set kept 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr kept
    }
    puts "port buffers added $added, kept $kept"
}
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/scripts/report_timing.tcl
source flow/scripts/save.tcl
write_verilog $::env(NETLIST_OUT)
