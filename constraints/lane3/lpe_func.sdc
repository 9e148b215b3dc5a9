# Functional mode of the three-lane derivative: the 76.8 MHz grade's constraints, to which the flow's
# stages ahead of the clock tree add the tree's derate as setup uncertainty.
source [file join [file dirname [info script]] .. lpe_func.sdc]

# PLACEMENT ALLOWANCE
# Ideal clocks lack the spread that the derate of 0.95 and 1.05 puts between the tree's early and
# late edges, and the slew of its leaves. Stages before the tree take both, as the compact's do
# (::tree_derate_allowance, set by the flow). Sign-off and the views never set the allowance.
if {[info exists ::tree_derate_allowance] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_transition 0.20 [all_clocks]
    set_clock_uncertainty -setup [expr {0.40 + $::tree_derate_allowance}] [all_clocks]
    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
        set_clock_uncertainty -setup [expr {0.55 + $::tree_derate_allowance}] -from [get_clocks $from] -to [get_clocks $to]
    }
}
