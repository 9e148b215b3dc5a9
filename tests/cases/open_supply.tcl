# expect layout: supply pins are unconnected
set ::env(DB_IN) build/flow/results/pdn.odb
set ::env(DB_OUT) build/flow/tests/open_supply.odb
set ::env(DEF_OUT) build/flow/tests/open_supply.def
source flow/scripts/load.tcl
foreach inst [$block getInsts] {
    set supply [$inst findITerm VPWR]
    if {$supply ne "NULL"} {
        $supply disconnect
        break
    }
}
source flow/scripts/save.tcl
