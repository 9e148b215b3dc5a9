proc register_name {inst} { regsub {\$_.*$} [$inst getName] {} }

# Clock port and edge of a pin
proc clock_root {term} {
    set edge rise
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return "[$bterm getName]:$edge" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {inv} $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} { set term [$inst findITerm A] }
        if {$term eq "NULL"} { return "" }
    }
    return ""
}

# A name is an instance whose flops form one synchronizer, or the first register of one, whose
# single-load outputs lead on to the next stages. Each comes back as its stages in order.
proc find_synchronizers {names flops} {
    set found {}
    set taken {}
    foreach name $names {
        set members {}
        foreach inst [dict keys $flops] {
            set register [register_name $inst]
            if {[string match $name.* $register] || $register eq $name || [string first "$name\[" $register] == 0
                    || [string first "$name\\\[" $register] == 0} {
                lappend members $inst
            }
        }
        if {![llength $members]} { error "synchronizer $name matches no scan flop" }
        set stages {}
        foreach inst $members {
            set driver [[$inst findITerm D] getNet]
            set first 1
            foreach other $members {
                if {$other ne $inst && [[$other findITerm Q] getNet] eq $driver} { set first 0 }
            }
            if {$first} { lappend stages $inst }
        }
        if {[llength $stages] != 1} { error "synchronizer $name has [llength $stages] first stages" }
        set last [lindex $stages 0]
        while 1 {
            set loads {}
            foreach term [[[$last findITerm Q] getNet] getITerms] {
                if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SCD"} { lappend loads $term }
            }
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $flops $next]} break
            if {$next in $stages || $next in $taken || [dict get $flops $next] ne [dict get $flops $last]} break
            lappend stages $next
            set last $next
        }
        if {[llength $stages] < 2} { error "synchronizer $name has one stage" }
        lappend taken {*}$stages
        lappend found $stages
    }
    return $found
}
