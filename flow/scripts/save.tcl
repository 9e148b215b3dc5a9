# Unconstrained endpoints
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "the constraints leave endpoints unconstrained"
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
