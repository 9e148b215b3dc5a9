# Functional mode of the compact derivative: the speed grade's constraints, to which the flow's
# stages ahead of the clock tree add the tree's derate as setup uncertainty.
source [file join [file dirname [info script]] .. fast lpe_func.sdc]

# PLACEMENT ALLOWANCE
# The derate of 0.95 and 1.05 on the clock paths puts about a tenth of the insertion delay between
# the early and late edges once the tree is built, and the tree's edges reach the registers at about
# 0.2 ns at ss. Ideal clocks lack both, so stages before the tree take the spread as setup
# uncertainty (::tree_derate_allowance, set by the flow) and the slew as clock transition. Sign-off
# and the views never set the allowance.
if {[info exists ::tree_derate_allowance] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_transition 0.20 [all_clocks]
    set_clock_uncertainty -setup [expr {0.40 + $::tree_derate_allowance}] [all_clocks]
    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
        set_clock_uncertainty -setup [expr {0.55 + $::tree_derate_allowance}] -from [get_clocks $from] -to [get_clocks $to]
    }
}
