# Hand-off views of the finished block. Each timing model is written in a session with its corner
# alone, because with several corners loaded the fast model takes the slow clock-to-output.
source flow/settings/design.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(DB_IN)

# ABSTRACT, NETLIST AND CONSTRAINTS
# These come once, from the session of the slow corner, before the constraints are read for a model.
if {$::env(VIEW_MAIN)} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_abstract_lef -bloat_occupied_layers $out/lpe.lef
    write_verilog $out/lpe.v
    write_sdc $out/lpe.sdc
    exit
}

# The model must not carry the driving cells of the block's own constraints, which would count the
# chip's port drivers into every arc, so every input is driven ideally here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_drive 0 [all_inputs]

# PARASITICS
set spef $::env(RESULTS)/finish_$corner.spef
if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RC_RULES).$::env(VIEW_RULES).calibre
    write_spef $spef
}
read_spef $spef
file copy -force $spef $out/lpe_$corner.spef

# TIMING MODEL
write_timing_model -library_name lpe_$corner -cell_name $::env(TOP) $out/lpe_$corner.lib
