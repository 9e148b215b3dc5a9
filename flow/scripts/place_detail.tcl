source flow/scripts/load.tcl
source flow/settings/place.tcl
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
if {$KEEP_PORT_BUFFERS} {
    # Repair must not take a port's buffer off again, so the buffer and the net to its pin are kept.
    set kept 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {__buf_} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr kept
    }
    puts "port buffers kept: $kept"
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/scripts/report_timing.tcl
source flow/scripts/save.tcl
write_verilog $::env(NETLIST_OUT)
