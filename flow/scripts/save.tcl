# Unconstrained endpoints
# An input port that drives nothing has no path to time. Once its delay names a reference pin behind
# the clock tree the timer lists it all the same, so such ports are left out here.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set listed {}
set count 0
foreach line [split [string trim $unconstrained] \n] {
    if {[regexp {There are ([0-9]+) unconstrained endpoints} $line -> count]} continue
    if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set term [$block findBTerm $name]
    if {$term ne "NULL" && [$term getIoType] eq "INPUT" && ([$term getNet] eq "NULL" || ![llength [[$term getNet] getITerms]])} {
        incr count -1
        continue
    }
    lappend listed $name
}
if {[llength $listed] || $count} {
    puts $unconstrained
    error "the constraints leave endpoints unconstrained: [join $listed {, }] ($count not matched)"
}

# Macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $blocks {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
    foreach other $blocks {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Supply pins, once the grid exists
if {[$block findNet VDD] ne "NULL"} {
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins} { error "$open_pins supply pins are unconnected" }
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
