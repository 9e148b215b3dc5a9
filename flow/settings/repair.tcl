# PARASITICS
# A folder of SPEF files named by corner, such as sign-off's parasitics, times the first round in
# place of the flow's own extraction.
set REPAIR_PARASITICS [expr {[info exists ::env(REPAIR_PARASITICS)] ? $::env(REPAIR_PARASITICS) : ""}]

# REPAIR
set REPAIR_ROUNDS 5
set REPAIR_SLEW_MARGIN 20           ;# percent of the slew limits, for the step to sign-off's extraction
set REPAIR_SETUP_MARGIN 0.02        ;# ns
set REPAIR_HOLD_MARGIN 0.05         ;# ns, for the step to sign-off's extraction
