# Functional mode of the 84.48 MHz speed grade: the 76.8 MHz grade's constraints at an 11.837 ns
# core period. The port budgets stay the 76.8 MHz grade's, since the neighbors' paths keep their speed.
# CLOCKS
create_clock -name clk_core -period 11.837 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip keeps the two clock pins within 0.15 ns of each other, which is added between the clocks.
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -setup 0.55 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0.20 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
if {![info exists ::scan_inputs_free] || !$::scan_inputs_free} {
    # Functional mode holds the test inputs low. The implementation flow sets scan_inputs_free, so
    # that shift paths get hold repair and scan_en gets a buffer tree.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] .. lpe_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

set column_inputs [get_ports {col_valid col_data[*]}]
set_input_delay {*}$core_clock -max 5.9 $column_inputs
set_input_delay {*}$core_clock -min 0.0 $column_inputs

set profile_outputs [get_ports {prof_valid prof_data[*]}]
set_output_delay {*}$core_clock -max 5.2 $profile_outputs
set_output_delay {*}$core_clock -min 0.0 $profile_outputs

set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                           s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$cfg_clock -max 13.0 $axi_inputs
set_input_delay {*}$cfg_clock -min 0.0 $axi_inputs

set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                            s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_output_delay {*}$cfg_clock -max 13.0 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs

# The scan ports and resets keep half a period, as at 76.8 MHz.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 5.9 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 5.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous and reach only the reset synchronizers and, in test mode, their
# bypass. Their assertion is bounded by half a core period and has no hold check.
set_max_delay 5.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
