# expect layout: the constraints leave endpoints unconstrained
set ::env(SDC) tests/cases/clocks_only.sdc
set ::env(DB_IN) build/flow/results/floorplan.odb
set ::env(DB_OUT) build/flow/tests/unconstrained_endpoint.odb
set ::env(DEF_OUT) build/flow/tests/unconstrained_endpoint.def
source flow/scripts/load.tcl
source flow/scripts/save.tcl
