# expect layout: overlap
set ::env(DB_IN) build/flow/results/floorplan.odb
set ::env(DB_OUT) build/flow/tests/macro_overlap.odb
set ::env(DEF_OUT) build/flow/tests/macro_overlap.def
source flow/scripts/load.tcl
set moved [$block findInst u_pmem2.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[$block findInst u_pmem0.u_macro] getLocation]
$moved setPlacementStatus FIRM
source flow/scripts/save.tcl
