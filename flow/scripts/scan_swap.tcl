source flow/scripts/load.tcl

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name. The twin's select goes to scan_en now.
# Its scan data pin takes the flop's own output until the chains are stitched, so that no pin is left
# open and untimed.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "the design has no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} continue
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName] ([$inst getName])" }

    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "$name: [$twin getName] has no pin $pin" }
        $term connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "${name}_scan_q"] }
    [$inst findITerm SCD] connect [$q getNet]
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    incr swapped
}
global_connect
puts "scan flops: $swapped"

set report [open $::env(REPORTS)/scan_swap.txt w]
puts $report "scan flops $swapped"
close $report

source flow/scripts/save.tcl
