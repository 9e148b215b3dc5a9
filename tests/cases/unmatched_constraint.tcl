# expect layout: port 'col_dat[*]' not found
set ::env(SDC) tests/cases/unmatched.sdc
set ::env(DB_IN) build/flow/results/floorplan.odb
source flow/scripts/load.tcl
