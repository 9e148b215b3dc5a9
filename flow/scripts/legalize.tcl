# The legalizer moves cells far when a few new ones need room, so every cell that is unchanged
# since the snapshot is locked while the new and resized ones find their places.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set snapshot $inst [[$inst getMaster] getName] }
    }
    return $snapshot
}

proc legalize_changes {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $inst]
            && [dict get $snapshot $inst] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
