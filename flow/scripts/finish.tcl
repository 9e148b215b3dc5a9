set timing_corners 1
set clock_tree_built 1
source flow/scripts/load.tcl
source flow/settings/finish.tcl
grade_settings

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
source flow/scripts/save.tcl
write_verilog $::env(NETLIST_OUT)

# EXTRACTION
# The report times the functional mode as sign-off does, with the test inputs held at 0. The
# constraints come first, since a load set after the parasitics is timed wrongly.
set ::scan_inputs_free 0
read_sdc $::env(SDC)
foreach {corner library rules capacitance} $CORNERS {
    extract_parasitics -ext_model_file $::env(RC_RULES).$rules.calibre
    write_spef $::env(RESULTS)/finish_$corner.spef
}
foreach {corner library rules capacitance} $CORNERS {
    read_spef -corner $corner $::env(RESULTS)/finish_$corner.spef
}

source flow/scripts/report_timing.tcl
