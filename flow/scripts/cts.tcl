set timing_corners 1
source flow/scripts/load.tcl
source flow/settings/cts.tcl
grade_settings
source flow/scripts/clock_arrival.tcl
source flow/scripts/legalize.tcl
source flow/scripts/address_inputs.tcl
set_dont_use $::env(DONT_USE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM ADDRESS DRIVERS
# Each address pin keeps its inv_16 as its only driver, so that hold and slew repair put their
# buffers ahead of the inverter and never between it and the pin.
set driven 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $DRIVER_MASTER} {
                set_dont_touch [get_nets [$net getName]]
                incr driven
            }
        }
    }
}
puts "address nets kept as they are: $driven"

# TREES
# Spare flops are kept from repair, but the tree builder stops on a kept register, so they are
# freed while the tree is built.
set spare_flops [lmap inst [$block getInsts] { expr {[string match spare_*_flop [$inst getName]] ? $inst : [continue]} }]
foreach inst $spare_flops { $inst setDoNotTouch 0 }
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER {*}[tool_options clock_tree]
foreach inst $spare_flops { $inst setDoNotTouch 1 }

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# CLOCK BALANCE
# clk_cfg reaches a few dozen registers beside the west edge, so its tree is far shorter than
# clk_core's. The chip aligns the two clocks at the pins, so a chain of buffers behind the clk_cfg
# port delays its tree to clk_core's mean arrival, and paths between the clocks keep their timing.
set slow [lindex $CORNERS 0]
set target [mean [dict values [register_arrivals clk_core $slow]]]
set port [$block findBTerm clk_cfg]
set box [$port getBBox]
set location [list [expr {[$box xMax] / double($dbu) + 5}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set snapshot [placement_snapshot]
set chain 0
while 1 {
    set arrival [mean [dict values [register_arrivals clk_cfg $slow]]]
    if {$chain == 0} { set first $arrival }
    if {$chain == 1} { set step [expr {$arrival - $first}] }
    if {$chain >= 1 && $target - $arrival < $step / 2} break
    if {$chain >= 40} { error "40 buffers leave clk_cfg [format %.3f [expr {$target - $arrival}]] ns early" }
    insert_buffer -buffer_cell $BALANCE_BUFFER -net [[$port getNet] getName] -location $location \
        -buffer_name clk_cfg_delay -net_name clk_cfg_delay
    estimate_parasitics -placement
    incr chain
}
puts [format "clk_cfg delayed by %d buffers from %.3f to %.3f ns, clk_core at %.3f ns" $chain $first $arrival $target]
legalize_changes $snapshot
estimate_parasitics -placement

# REPAIR
set snapshot [placement_snapshot]
repair_timing -setup -setup_margin $TREE_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
puts "address predrivers sharpened: [sharpen_address_inputs $PREDRIVER_INPUT_SLEW $SHARPEN_BUFFER]"
legalize_changes $snapshot
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/scripts/report_timing.tcl
source flow/scripts/save.tcl
