# LIBRARIES
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)

# REGISTERS
# Registers keep their names, polarity and count, so that the outline frozen from this netlist
# holds and sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# LANES is left at the RTL's default unless the environment gives it, which the
# lane-count comparison of the first synthesis does.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
# SDC_READ_DIRS names the folders of files that the constraints source, which are read only from
# folders that read_sdc is given.
# Where the stages before the clock tree add the tree's derate to the setup uncertainty, synthesis is
# held to the same budget, so that it maps the critical loops for the period that placement demands.
if {[info exists ::env(TREE_DERATE_ALLOWANCE)] && $::env(TREE_DERATE_ALLOWANCE) ne ""} {
    set ::tree_derate_allowance $::env(TREE_DERATE_ALLOWANCE)
}
set read_dirs [list -read_dir /opt/signoff]
if {[info exists ::env(SDC_READ_DIRS)]} {
    foreach folder $::env(SDC_READ_DIRS) { lappend read_dirs -read_dir $folder }
}
read_sdc {*}$read_dirs $::env(SDC)

# The instantiated clock gates and SRAM address drivers stay as written.
set_dont_touch [get_cells -hierarchical *u_gate]
set_dont_touch [get_cells -hierarchical *u_addr*_drive*]
set_dont_touch [get_cells -hierarchical *u_addr*_predrive*]

# BUILD
set out $::env(RESULTS)
synthesize -stages $out/synth_stages
report_results > $::env(REPORTS)/synth_results.txt
report_estimate -path_count 4 > $::env(REPORTS)/synth_estimate.txt
report_cell_usage > $::env(REPORTS)/synth_cells.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist $out/synth.v
