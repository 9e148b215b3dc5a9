# CLOCKS
# In scan shift both clock pins carry the 20 MHz scan clock in phase.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]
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
# Shift holds the scan enable and the test mode high, which opens every clock gate and takes each
# reset straight from its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] lpe_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

set core_inputs [get_ports {col_valid col_data[*] scan_in[*]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

set core_outputs [get_ports {prof_valid prof_data[*] scan_out[*]}]
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                           s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$cfg_clock -max 10.0 $axi_inputs
set_input_delay {*}$cfg_clock -min 0.0 $axi_inputs

set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                            s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_output_delay {*}$cfg_clock -max 10.0 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs

# RESETS
# In test mode both resets reach every register's reset pin straight from their pins, asynchronously
# to the scan clock. Their assertion is bounded by a fifth of the shift period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
